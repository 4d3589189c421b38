source flow/common.tcl

set ::clock_tree_built 1
flow_load $flow_dir/4_cts.odb
source flow/macro_diodes.tcl
macro_diodes_insert groute

set_routing_layers -signal $route_layer_signal_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/5_groute.congestion.rpt -verbose

estimate_parasitics -global_routing
flow_report_timing 5_groute_before_repair

# long nets read worse with routed parasitics than with placement's estimate.
# The resizer judges its new buffers by its own estimate, and route-6 kept 250
# pins over the slew limit after one round that reported none remaining: a
# second round judges them on the routes that the first round's changes got,
# and both keep a margin for detailed routing
for {set round 1} {$round <= $repair_groute_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilisation
  repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilisation
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_groute.congestion_repaired_$round.rpt
  estimate_parasitics -global_routing
  flow_report_timing 5_groute_repair_$round
}

# the repair rounds may split a macro input's net from its diode
global_route -start_incremental
macro_diodes_insert groute_repaired
global_route -end_incremental

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
check_antennas -report_file $reports/5_groute.antennas.txt
global_connect

estimate_parasitics -global_routing
flow_report_timing 5_groute
flow_save 5_groute
