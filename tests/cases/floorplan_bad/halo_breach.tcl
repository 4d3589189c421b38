# expect: enters the halo of macro
lassign [flow_find_insts {*u_prev_row* *u_merge_table*}] west east
lassign [$west getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + [[$west getMaster] getWidth] + [flow_micron 5.0]}] $y
$east setPlacementStatus LOCKED
