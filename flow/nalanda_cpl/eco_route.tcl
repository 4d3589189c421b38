source flow/common.tcl

set ::clock_tree_built 1
flow_load $flow_dir/5_eco_guides.odb

# the state that decides whether another round follows: router markers, nets
# above the antenna ratio and nets left unrouted
set markers 0
set antennas 0
set unrouted 0
if {[string trim [exec cat $flow_dir/5_eco_repaired.changed]]} {
  set block [flow_block]

  # the router stops early: the nets that its markers name, and nets that
  # break the antenna rule, go back through eco_guides.tcl for another round
  set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
  detailed_route -output_drc $reports/5_eco.drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
  if {![file exists $reports/5_eco.drc.rpt]} { utl::error FLW 46 "ECO: the router wrote no report." }
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/5_eco.drc.rpt]]
  set antennas [check_antennas -report_file $reports/5_eco.antennas.txt]

  # nets left without wires go to the next round's global route
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
}
utl::info FLW 47 "ECO route: $markers markers, $antennas antenna nets, $unrouted nets with pins and no wires."
set stream [open $flow_dir/5_eco.state w]
puts $stream "$markers $antennas $unrouted"
close $stream

flow_save 5_eco
