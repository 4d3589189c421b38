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
  if {[flow_slack $corner max] < $eco_setup_margin || [flow_slack $corner min] < $repair_hold_margin} { set failing 1 }
}

# a pass is judged at the margins that repair keeps: route-11's last pass
# rerouted a scan net from 149 to 226 fF and left 1.467 ns of slew against
# 1.5, with no pass after it to see the route
set antennas [check_antennas]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set slew_room [expr {[sta::max_slew_check_slack] / [sta::max_slew_check_limit]}]
set cap_room [expr {[sta::max_capacitance_check_slack] / [sta::max_capacitance_check_limit]}]
utl::info FLW 42 [format "ECO: %d slew and capacitance violations, %d antenna nets, %.0f%% of the slew limit and %.0f%% of the capacitance limit free at worst." \
  $electrical $antennas [expr {100 * $slew_room}] [expr {100 * $cap_room}]]
if {100 * $slew_room < $repair_slew_margin || 100 * $cap_room < $repair_cap_margin} { set failing 1 }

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
  # the resizer's pin swaps crashed it (signal 11 in SwapPinsMove) in the second
  # pass of the build with diodes beside the SRAM inputs
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilisation -skip_pin_swap
  repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilisation

  # repair_timing -hold estimates every net by placement while it works, even
  # with nothing to change, and at the fast corner read route-11's row SRAM
  # input 0.20 ns later than its extraction (0.22 ns of hold against 0.021).
  # With the extraction read again, each endpoint still under the margin gets
  # a delay cell beside it, where its setup slack can take one
  flow_read_extracted $flow_dir/5_eco.input
  set delay_master [[ord::get_db] findMaster $eco_hold_cell]
  set hold_cells 0
  # the paths go with the next timing update, so only their names are kept
  set short_ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $repair_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend short_ends [list [get_full_name [[$path_end path] pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  foreach short_end $short_ends {
    lassign $short_end name hold
    if {[string first / $name] < 0} {
      utl::warn FLW 50 [format "ECO: output %s has %.3f ns of hold and gets no delay cell." $name $hold]
      continue
    }
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $eco_hold_setup_room} {
      utl::warn FLW 48 [format "ECO: %s has %.3f ns of hold and %.3f ns of setup, too little for a delay cell." $name $hold $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $delay_master hold_eco_$pass\_$hold_cells]
    set hold_net [odb::dbNet_create $block net_hold_eco_$pass\_$hold_cells]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $hold_net
    $iterm connect $hold_net
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    utl::info FLW 49 [format "ECO: %s at %.3f ns of hold gets %s." $name $hold [$cell getName]]
    incr hold_cells
  }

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
