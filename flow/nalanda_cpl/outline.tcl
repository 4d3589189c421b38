# the macro plan sets a floor on both sides
proc macro_size {pattern} {
  set inst [lindex [flow_find_insts $pattern] 0]
  set master [$inst getMaster]
  return [list [flow_um [$master getWidth]] [flow_um [$master getHeight]]]
}
lassign [macro_size *u_prev_row*] table_width table_height
lassign [macro_size *u_stats_lo*] stats_width stats_height
lassign [macro_size *u_tip_bank0*] bank_width bank_height
set stack_height [expr {4 * ($bank_height + $bank_channel) + $macro_halo}]
set min_height [expr {$stack_height + $stats_height + 2 * $macro_halo}]
set min_width [expr {2 * $table_width + 4 * $macro_halo + 100.0 + $bank_width + $macro_halo + $bank_east_gap}]

