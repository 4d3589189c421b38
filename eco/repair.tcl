source flow/common.tcl
source flow/extract.tcl

set ::clock_tree_built 1
# pass 1 starts from the release database and its sign-off extraction, a
# later pass from the previous pass's routes, extracted by eco_extract.tcl
set pass $::env(ECO_PASS)
if {$pass == 1} {
  flow_load $::env(ECO_START)/6_final.odb
  flow_read_extracted $::env(ECO_START)/6_final
} else {
  flow_load $flow_dir/5_eco.odb
  flow_read_extracted $flow_dir/5_eco.input
}
flow_report_timing 5_eco_before_$pass
set block [flow_block]

# judged at the flow's repair margins
set slew_room [expr {100 * [sta::max_slew_check_slack_limit]}]
set cap_room [expr {100 * [sta::max_capacitance_check_slack_limit]}]
set setup [flow_slack slow max]
set hold [expr {min([flow_slack slow min], [flow_slack fast min])}]
set antennas [check_antennas]
utl::info FLW 111 [format "pass %d input: %.1f%% of the slew limit and %.1f%% of the capacitance limit free, setup %.3f ns, hold %.3f ns, %d antenna nets." \
  $pass $slew_room $cap_room $setup $hold $antennas]
if {$setup < 0} { utl::error FLW 112 [format "setup slack %.3f ns; the ECO repairs no setup." $setup] }
if {$antennas > 0} { utl::error FLW 113 "$antennas nets break the antenna rule after the router's rounds." }

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# input diodes
# Each input net gets a diode beside its pin, so that a top wire of any
# length into the pin meets the kit's antenna rule by the diode's 2.0 um2 of
# diffusion. The pin's own wire is short, so the diode adds about its pin
# capacitance to the net
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set protected 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master} { set protected 1 }
  }
  if {$protected} continue
  set name input_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set diode [odb::dbInst_create $block $diode_master [string trimright $name _]]
  if {$diode eq "NULL"} { utl::error FLW 105 "[string trimright $name _] exists already." }
  [$diode findITerm A] connect $net
  set box [$bterm getBBox]
  lassign [lmap value [flow_core] {flow_micron $value}] core_x0 core_y0 core_x1 core_y1
  set x [expr {min(max([$box xMin], $core_x0), $core_x1 - [$diode_master getWidth])}]
  set y [expr {min(max([$box yMin], $core_y0), $core_y1 - [$diode_master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
utl::info FLW 114 "pass $pass: $diodes input diodes."

# hold by extraction
set delay_master [[ord::get_db] findMaster $eco_hold_cell]
set hold_cells 0
set short_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes {slow fast} -slack_max $repair_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set name [get_full_name [[$path_end path] pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $short_ends $name] || $slack < [dict get $short_ends $name]} { dict set short_ends $name $slack }
}
dict for {name slack} $short_ends {
  if {[string first / $name] < 0} { utl::error FLW 119 [format "output %s has %.3f ns of hold." $name $slack] }
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < $eco_hold_setup_room} {
    utl::error FLW 120 [format "%s has %.3f ns of hold and too little setup for a delay cell." $name $slack]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $delay_master hold_delay_$pass\_$hold_cells]
  set hold_net [odb::dbNet_create $block net_hold_delay_$pass\_$hold_cells]
  if {$cell eq "NULL" || $hold_net eq "NULL"} { utl::error FLW 104 "hold_delay_$pass\_$hold_cells exists already." }
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $hold_net
  $iterm connect $hold_net
  set box [$iterm getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  utl::info FLW 121 [format "pass %d: %s at %.3f ns of hold gets %s." $pass $name $slack [$cell getName]]
  incr hold_cells
}

# slew and capacitance by extraction
# The resizer judges the nets it repairs by their placement estimate, which
# read release-1's _033186_ at 29.9 fF against 80.7 fF extracted, so each net
# with a pin inside the slew margin at either corner gets a buffer at its
# driver. No limit is above 1.5 ns, so a pin inside the margin has less than
# 0.15 ns of slack, and the timer's list of the pins with the least slack
# must reach past that
set eco_slew_buffer sg13g2_buf_4
set slew_list_length 400
if {$cap_room < $repair_cap_margin} {
  utl::error FLW 116 [format "%.1f%% of the capacitance limit free at worst; the ECO buffers by slew only." $cap_room]
}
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
set buffers 0
dict for {net_name worst} $slow_nets {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { utl::error FLW 124 "net $net_name is inside the slew margin and has no cell driver." }
  set buffer slew_buffer_$pass\_$buffers
  # a driver inside the margin gets a buffer beside it, which takes the net's
  # load off it. Loads inside the margin behind a driver outside it get a
  # buffer beside them, which takes the wire to them off their pins: a buffer
  # at the driver left tip bank 2's A_BM[31] at 0.427 ns against its 0.38 ns
  # limit at the fast corner, a slew made by 130 um of wire to the pin, which
  # a stronger driver does not cut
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
    utl::info FLW 126 "pass $pass: [llength $loads] loads of net $net_name get $buffer beside them at $location (pin $worst)."
  } else {
    insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets $net_name] \
      -location [lmap value [[$driver getInst] getLocation] {flow_um $value}] -buffer_name $buffer -net_name net_$buffer
    utl::info FLW 118 "pass $pass: net $net_name from [[$driver getInst] getName] gets $buffer (pin $worst)."
  }
  incr buffers
}

set changed [expr {$diodes + $buffers + $hold_cells > 0}]
if {$changed} {
  # only new cells move, into the room of the fillers
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # nets on new cells, or whose pins changed, lose their wires
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  # the nets routed again, and the clock nets, for eco/held_markers.py
  set stream [open $flow_dir/5_eco.changed_nets [expr {$pass == 1 ? "w" : "a"}]]
  puts $stream [join [dict keys $nets] \n]
  close $stream
  set stream [open $flow_dir/5_eco.clock_nets w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { puts $stream [$net getName] }
  }
  close $stream
  utl::info FLW 122 "pass $pass: $diodes diodes, $buffers slew buffers, $hold_cells delay cells; [dict size $nets] nets routed again."
} else {
  utl::info FLW 123 "pass $pass: the routes keep every margin, nothing changed."
}

# the routes are made in sessions of their own
set stream [open $flow_dir/5_eco_repaired.changed w]
puts $stream $changed
close $stream
flow_save 5_eco_repaired
