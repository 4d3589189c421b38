source flow/common.tcl

set ::clock_tree_built 1
flow_load $flow_dir/5_eco_guides.odb

proc eco_markers {} {
  set report $::reports/5_eco.drc.rpt
  if {![file exists $report]} { utl::error FLW 46 "ECO: the router wrote no report $report." }
  return [regexp -all -line {^\s*violation type:} [exec cat $report]]
}

if {[string trim [exec cat $flow_dir/5_eco_repaired.changed]]} {
  set block [flow_block]

  # the router stops early: markers that it leaves send their nets back
  # through eco_guides.tcl for another round
  set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
  detailed_route -output_drc $reports/5_eco.drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
  set markers [eco_markers]

  # once the routes are clean, nets above the antenna ratio get diodes; only
  # the diodes move
  for {set round 1} {$markers == 0 && $round <= $antenna_route_rounds && [check_antennas] > 0} {incr round} {
    utl::info FLW 50 "Antenna repair after the ECO route, round $round."
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    filler_placement $kit_fill_cells
    global_connect
    detailed_route -output_drc $reports/5_eco.drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
    set markers [eco_markers]
  }
  utl::info FLW 47 "ECO route: $markers markers."
  check_antennas -report_file $reports/5_eco.antennas.txt
}

flow_save 5_eco
