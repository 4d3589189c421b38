# scan insertion by odb: flops are swapped for their scan twins at the floorplan,
# and chained by placement after global placement

proc scan_masters {} {
  return [lsort -unique [dict values $::kit_scan_twins]]
}

proc scan_is_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [scan_masters]}]
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [flow_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $::kit_scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::kit_scan_twins [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set swapped [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$swapped findITerm $pin] connect $net }
    [$swapped findITerm SCE] connect $scan_enable
  }
  utl::info FLW 10 "Scan: [llength $flops] flops swapped for their scan twins."
  return [llength $flops]
}

# the clock port that reaches a pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::kit_clock_gate} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# a synchronizer's first stage takes its D from another clock, a port or a tie
proc scan_is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [scan_driver_inst $net]
  if {$driver eq ""} { return 1 }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $master]} { return 1 }
  if {[scan_is_flop $driver] && [scan_clock_root [$driver findITerm CLK]] ne $domain} { return 1 }
  return 0
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# an output net for a flop's Q, made if Q drives nothing yet
proc scan_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [flow_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# brackets stay out of the names of new cells and nets, since the sign-off's
# power analysis does not find escaped names from the SPEF
proc scan_name {text} {
  return [string map {[ _ ] ""} $text]
}

proc scan_buffer {name x y} {
  set name [scan_name $name]
  set buffer [odb::dbInst_create [flow_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# an input buffer beside scan_in, whose output starts the chain
proc scan_input_net {port} {
  set block [flow_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  lassign [scan_pin_location $bterm] x y
  set buffer [scan_buffer "scan_input_$port" $x $y]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block [scan_name "${port}_buffered"]]
  [$buffer findITerm X] connect $out
  return $out
}

# an output buffer beside scan_out, fed by the chain's last flop; the port's tie goes
proc scan_output_connect {port net} {
  set block [flow_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver [scan_driver_inst $old]
  if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
    scan_drop_tie $tie_net
    return
  }
  $bterm disconnect
  scan_drop_tie $old
  lassign [scan_pin_location $bterm] x y
  set buffer [scan_buffer "scan_output_$port" $x $y]
  set out [odb::dbNet_create $block [scan_name "${port}_buffered"]]
  $bterm connect $out
  [$buffer findITerm X] connect $out
  [$buffer findITerm A] connect $net
}

proc scan_drop_tie {net} {
  if {$net eq "NULL"} return
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [scan_driver_inst $net]
  if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# serpentine order inside a strip: up its east half, back down its west half.
# Both ends of a chain count among the port registers, and they sit at the
# strip's south end, where the tree's branches are short: the route-9 trial
# clocked the registers there 2.6 to 2.8 ns after the clock edge at the slow
# corner, and those between and beside the tip banks, where the chains of the
# north-first order ended, 3.0 to 3.8 ns after it
proc scan_order {flops} {
  if {![llength $flops]} { return {} }
  set xs [lmap inst $flops {lindex [scan_location $inst] 0}]
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops x $xs {
    set y [lindex [scan_location $inst] 1]
    if {$x < $middle} { lappend west [list $y $inst] } else { lappend east [list $y $inst] }
  }
  set order [lmap entry [lsort -integer -index 0 $east] {lindex $entry 1}]
  lappend order {*}[lmap entry [lsort -integer -decreasing -index 0 $west] {lindex $entry 1}]
  return $order
}

# a register behind a clock gate, found through buffers and inverters
proc scan_is_gated {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver_inst [$iterm getNet]]
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {$master eq $::kit_clock_gate} { return 1 }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return 0 }
    set iterm [$driver findITerm A]
  }
  return 0
}

# a register that takes its D straight from a macro's output
proc scan_captures_macro {inst} {
  set driver [scan_driver_inst [[$inst findITerm D] getNet]]
  return [expr {$driver ne "" && [flow_is_macro $driver]}]
}

# the last register of a chain drives scan_out, so it counts among the port
# registers whose clock arrivals must stay near their mean. It is no
# synchronizer's first stage, and if the chain allows, neither behind a clock
# gate nor capturing an SRAM: route-6 ended three chains on the tip store's
# capture registers, in the channels between the banks at the far end of the
# tree, and clocked them 0.675 ns after the port registers' mean
proc scan_fix_tail {chain domain} {
  set index -1
  foreach strict {1 0} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $chain $index]
      if {[scan_is_first_stage $inst $domain]} continue
      if {$strict && ([scan_is_gated $inst] || [scan_captures_macro $inst])} continue
      break
    }
    if {$index >= 0} break
  }
  if {$index < 0} { utl::error FLW 11 "Scan: a chain on $domain holds only first stages." }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# the first register of a chain takes scan_in, so it counts among the port
# registers too. Route-8 started a chain on the tip store's capture register
# u_tipstore.tip_rd_data[26], clocked 0.765 ns after the port registers' mean at
# the slow corner; the head is the first register of the chain's order that is
# neither behind a clock gate nor capturing an SRAM, where the chain has one
proc scan_fix_head {chain} {
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    if {![scan_is_gated $inst] && ![scan_captures_macro $inst]} break
  }
  if {$index >= [llength $chain]} { return $chain }
  set first [lindex $chain $index]
  return [concat [list $first] [lreplace $chain $index $index]]
}

proc scan_link {chain input_net output_port} {
  set previous $input_net
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [scan_q_net $inst]
  }
  scan_output_connect $output_port $previous
}

proc scan_stitch {chains} {
  set domains {}
  foreach inst [[flow_block] getInsts] {
    if {![scan_is_flop $inst]} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} { utl::error FLW 12 "Scan: no clock port found for [$inst getName]." }
    dict lappend domains $root $inst
  }
  set report [open $::reports/scan_chains.txt w]
  puts $report [format "%-10s %-16s %-16s %8s  %s  %s" clock scan_in scan_out flops first last]
  dict for {clock spec} $chains {
    set inputs [dict get $spec inputs]
    set outputs [dict get $spec outputs]
    set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
    set count [llength $inputs]
    set sorted [lmap entry [lsort -integer -index 0 [lmap inst $flops {list [lindex [scan_location $inst] 0] $inst}]] {lindex $entry 1}]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set chain [scan_fix_tail [scan_fix_head [scan_order [lrange $sorted $first $last]]] $clock]
      scan_link $chain [scan_input_net [lindex $inputs $index]] [lindex $outputs $index]
      puts $report [format "%-10s %-16s %-16s %8d  %s  %s" $clock [lindex $inputs $index] [lindex $outputs $index] \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    dict unset domains $clock
  }
  close $report
  if {[dict size $domains]} { utl::error FLW 13 "Scan: flops on clocks without a chain: [dict keys $domains]" }
  utl::info FLW 14 "Scan: chains stitched, see $::reports/scan_chains.txt."
}
