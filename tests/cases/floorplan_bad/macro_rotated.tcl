# expect: in the south_west band is R0, not MX
set inst [lindex [flow_find_insts *u_stats_lo*] 0]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus LOCKED
