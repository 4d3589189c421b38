source flow/common.tcl

set ::clock_tree_built 1
flow_load $flow_dir/5_eco_repaired.odb

if {[string trim [exec cat $flow_dir/5_eco_repaired.changed]]} {
  set block [flow_block]
  filler_placement $kit_fill_cells
  global_connect
  check_placement -verbose

  set_routing_layers -signal $route_layer_signal_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  global_route -end_incremental

  # the detailed router runs in a session of its own and routes the nets
  # that keep guides, which are those without wires
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { $net clearGuides }
  }
}

flow_save 5_eco_guides
