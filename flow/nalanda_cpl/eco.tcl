source flow/common.tcl
source flow/extract.tcl

set ::clock_tree_built 1
# ECO_PASS 1 repairs the routed database, a later pass the previous pass's
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
flow_load $flow_dir/[expr {$pass == 1 ? "5_route" : "5_eco"}].odb

# parasitics extracted in a session of their own, since extraction leaves
# the router's patches out of the wires it reads
flow_read_extracted $flow_dir/5_eco.input
flow_report_timing 5_eco_before_$pass

# routing the repaired nets again took 0.05 to 0.11 ns of setup slack in each
# of route-9's two passes and left -0.049 ns, so setup is repaired to a margin
set eco_setup_margin 0.15
set failing 0
foreach corner {slow fast} {
  foreach side {max min} {
    if {[flow_slack $corner $side] < ($side eq "max" ? $eco_setup_margin : 0)} { set failing 1 }
  }
}

set antennas [check_antennas]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 42 "ECO: $electrical slew and capacitance violations, $antennas antenna nets on the routed database."

if {$failing || $antennas > 0 || $electrical > 0} {
  # the router's report of an earlier pass goes, since this pass routes again
  file delete -force $reports/5_eco.drc.rpt
  set block [flow_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  remove_fillers
  set_routing_layers -signal $route_layer_signal_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # the resizer estimates the nets it changes by placement; untouched nets keep
  # their extracted parasitics. Estimates from a global route made in this
  # session stopped repair_design on route-6's database (RSZ-0074: a route
  # that reaches 7 of a net's 8 pins)
  estimate_parasitics -placement
  flow_read_extracted $flow_dir/5_eco.input
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilisation
  repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilisation

  # only new and resized cells move
  proc eco_legalise {} {
    set locked {}
    foreach inst [[flow_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
  }
  eco_legalise

  # every net on a new, resized or moved cell, or whose pins changed, is routed
  # again
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $before $name]
                       || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set nets $name $net }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 40 "ECO: [dict size $nets] nets routed again."
  set changed 1
} else {
  utl::info FLW 41 "ECO: timing met on the routed database, nothing changed."
  set changed 0
}

# the routes are made in a session of their own: this one's global route has
# guides on every net, and the detailed router would route all of them again
set stream [open $flow_dir/5_eco_repaired.changed w]
puts $stream $changed
close $stream
flow_save 5_eco_repaired
