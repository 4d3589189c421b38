# The derivative's ECO stage: release 1.0's repair on the extracted database
# (flow/nalanda_cpl/eco.tcl), with release 1.1's work added (L8-2): a diode on
# every input beside its pin, and a buffer at the driver of each net with a
# pin inside the slew margin by extraction, found pin by pin at each corner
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

# inputs without their diode
set block [flow_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set bare_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set protected 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master} { set protected 1 }
  }
  if {!$protected} { lappend bare_inputs $bterm }
}
if {[llength $bare_inputs]} { set failing 1 }

# nets with a pin inside the slew margin by extraction, listed before any
# change: the resizer judges the nets it repairs by their placement estimate
# (release-1's _033186_ read 29.9 fF against 80.7 fF extracted), and
# insert_buffer leaves the extracted parasitics on the driver net. No limit is
# above 1.5 ns, so a pin inside the margin has less than 0.15 ns of slack, and
# the timer's list of the pins with the least slack must reach past that
set eco_slew_buffer sg13g2_buf_4
set slew_list_length 400
set slow_nets {}
set slow_loads {}
set slow_drivers {}
foreach scene {slow fast} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_count $slew_list_length -scenes $scene -digits 4 -no_line_splits
  set listing [utl::redirectStringEnd]
  set listed 0
  set last_slack 0.0
  foreach line [split $listing \n] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> name limit slew slack]} continue
    incr listed
    set last_slack $slack
    if {100 * $slack / $limit >= $repair_slew_margin} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} { utl::error FLW 115 "pin $name of [$net getSigType] net [$net getName] is inside the slew margin." }
    dict set slow_nets [$net getName] [format "%s %.3f/%.2f ns %s" $name $slew $limit $scene]
    if {[$iterm isInputSignal]} { dict lappend slow_loads [$net getName] $name } else { dict set slow_drivers [$net getName] 1 }
  }
  if {!$listed || ($listed == $slew_list_length && $last_slack < 0.15)} {
    utl::error FLW 117 "the $scene slew list of $listed pins ends at $last_slack ns of slack."
  }
}
if {[dict size $slow_nets]} { set failing 1 }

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

  # nets above the antenna ratio get diodes here, on the routed database, as
  # release 1.0's rounds give them once a round's routes are clean: in the
  # derivative's first pass one marker that no round cleared (ring_clk beside
  # its input diode) kept that repair from running, and 21 nets stayed over
  # the ratio
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
  }

  foreach bterm $bare_inputs {
    set net [$bterm getNet]
    set name [string trimright input_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    set diode [odb::dbInst_create $block $diode_master $name]
    if {$diode eq "NULL"} { utl::error FLW 105 "$name exists already." }
    [$diode findITerm A] connect $net
    set box [$bterm getBBox]
    lassign [lmap value [flow_core] {flow_micron $value}] core_x0 core_y0 core_x1 core_y1
    $diode setLocation [expr {min(max([$box xMin], $core_x0), $core_x1 - [$diode_master getWidth])}] \
      [expr {min(max([$box yMin], $core_y0), $core_y1 - [$diode_master getHeight])}]
    $diode setPlacementStatus PLACED
  }
  utl::info FLW 114 "ECO pass $pass: [llength $bare_inputs] input diodes."

  set buffers 0
  dict for {net_name worst} $slow_nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { utl::error FLW 124 "net $net_name is inside the slew margin and has no cell driver." }
    set buffer slew_buffer_$pass\_$buffers
    # a driver inside the margin gets a buffer beside it, which takes the
    # net's load off it. Loads inside the margin behind a driver within it get
    # a buffer beside them, which takes the wire to them off their pins: in
    # the derivative's first ECO attempts a buffer at the driver left tip bank
    # 3's A_DIN[3] at 0.694 ns against its 0.6 ns limit, a slew made by the
    # wire across the core, which a stronger driver does not cut
    set loads [expr {[dict exists $slow_loads $net_name] ? [lsort -unique [dict get $slow_loads $net_name]] : {}}]
    if {[llength $loads] && ![dict exists $slow_drivers $net_name]} {
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        set box [[sta::sta_to_db_pin [get_pins $load]] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set location [list [flow_um [expr {$sum_x / [llength $loads]}]] [flow_um [expr {$sum_y / [llength $loads]}]]]
      insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets $net_name] -load_pins [get_pins $loads] \
        -location $location -buffer_name $buffer -net_name net_$buffer
      utl::info FLW 126 "ECO pass $pass: [llength $loads] loads of net $net_name get $buffer beside them at $location (pin $worst)."
    } else {
      insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets $net_name] \
        -location [lmap value [[$driver getInst] getLocation] {flow_um $value}] -buffer_name $buffer -net_name net_$buffer
      utl::info FLW 118 "ECO pass $pass: net $net_name from [[$driver getInst] getName] gets $buffer (pin $worst)."
    }
    incr buffers
  }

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

  # older wires on Metal1 and Metal2 over a signal pin of a new, resized or
  # moved cell go too.
  # In the derivative's first pass a slew buffer's input via landed on a clock
  # net's Metal2 wire (clknet_leaf_345_core_clk_regs over
  # slew_buffer_1_525035/A), and the router named the short by the new net
  # alone, so each round routed that net again into the same short
  set bucket [flow_micron 10]
  set cell_grid {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          dict lappend cell_grid $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$iterm getNet] getName]]
        }
      }
    }
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]] || [set wire [$net getWire]] eq "NULL"} continue
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    set hit 0
    while {!$hit && [$shapes getNextPath $path]} {
      while {!$hit && [$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} continue
        } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
        set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bucket}]} {!$hit && $bx <= $x1 / $bucket} {incr bx} {
          for {set by [expr {$y0 / $bucket}]} {!$hit && $by <= $y1 / $bucket} {incr by} {
            if {![dict exists $cell_grid $bx,$by]} continue
            foreach box [dict get $cell_grid $bx,$by] {
              lassign $box cx0 cy0 cx1 cy1 pin_net
              if {$pin_net ne [$net getName] && $x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} { set hit 1; break }
            }
          }
        }
      }
    }
    if {$hit} { dict set nets [$net getName] $net; incr crossing }
  }
  utl::info FLW 125 "ECO pass $pass: $crossing older nets with Metal1 or Metal2 over a pin of a new or moved cell."

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 40 "ECO: [dict size $nets] nets routed again."

  # the nets routed again, and the clock nets, for eco/held_markers.py
  set stream [open $flow_dir/5_eco.changed_nets [expr {$pass == 1 ? "w" : "a"}]]
  puts $stream [join [dict keys $nets] \n]
  close $stream
  set stream [open $flow_dir/5_eco.clock_nets w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { puts $stream [$net getName] }
  }
  close $stream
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
