source flow/common.tcl

set ::clock_tree_built 1
flow_load $flow_dir/5_route.odb
file delete -force $reports/5_eco.drc.rpt

# extracted parasitics, as in the final stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_dir/5_eco.input.spef
read_spef $flow_dir/5_eco.input.spef
flow_report_timing 5_eco_before

set failing 0
foreach corner {slow fast} {
  foreach side {max min} {
    if {[flow_slack $corner $side] < 0} { set failing 1 }
  }
}

set antennas [check_antennas]

if {$failing || $antennas > 0} {
  set block [flow_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  set_routing_layers -signal $route_layer_signal_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # a fresh session has no global routes, and the resizer needs them to estimate
  # the nets it changes; untouched nets keep their extracted parasitics
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  read_spef $flow_dir/5_eco.input.spef
  global_route -start_incremental
  repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilisation
  repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilisation
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement

  # every net on a new, resized or moved cell is routed again
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 40 "ECO: [dict size $nets] nets routed again."
  global_route -end_incremental

  # nets that the router left above the antenna ratio get diodes
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
  detailed_placement

  filler_placement $kit_fill_cells
  global_connect
  check_placement -verbose
  set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
  detailed_route -output_drc $reports/5_eco.drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/5_eco.antennas.txt
} else {
  utl::info FLW 41 "ECO: timing met on the routed database, nothing changed."
}

flow_save 5_eco
