source flow/common.tcl

set ::clock_tree_built 1
flow_load $flow_dir/5_groute.odb

# fill before the router, so that it sees the cells; no decap cells (IHP M1.b)
set_routing_layers -signal $route_layer_signal_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# the router may use Metal1 too
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
detailed_route -output_drc $reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1

# nets that the detailed routes leave above the antenna ratio get diodes, in
# room made by taking the fillers out, and are routed again
for {set round 1} {$round <= $antenna_route_rounds && [check_antennas] > 0} {incr round} {
  utl::info FLW 50 "Antenna repair after detailed routing, round $round."
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  filler_placement $kit_fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_route.antennas.txt

flow_save 5_route
