source flow/common.tcl

set ::clock_tree_built 1

# ECO_RIP set: a later round, from the routed ECO database, in which the nets
# named by the detailed router's markers lose their wires and are routed again.
# Route-6's ECO kept 143 markers, nearly all shorts and spacing between a new
# cell or route and an older net that ran on Metal1 or Metal2 over the fillers
# that the new cells replaced; the router keeps such older wires as they are
set rip [expr {[info exists ::env(ECO_RIP)] && $::env(ECO_RIP) ne ""}]
if {$rip} {
  flow_load $flow_dir/5_eco.odb
} else {
  flow_load $flow_dir/5_eco_repaired.odb
}

if {[string trim [exec cat $flow_dir/5_eco_repaired.changed]]} {
  set block [flow_block]
  # the layers and adjustments of every global route, set before the antenna
  # repair too, since it routes the nets of its diodes again: on the default
  # layers it stopped at GRT-0183 (heap underflow during 3D maze routing)
  set_routing_layers -signal $route_layer_signal_min-$route_layer_max -clock $route_layer_signal_min-$route_layer_max
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {$rip} {
    # nets above the antenna ratio get diodes, which alone move, and are routed
    # again in full: in the router's session they would have no guides. This
    # waits for a round whose routes are clean and complete, since
    # repair_antennas gave one diode to each net without wires
    lassign [string trim [exec cat $flow_dir/5_eco.state]] last_markers last_antennas last_unrouted
    if {$last_markers == 0 && $last_unrouted == 0 && $last_antennas > 0} {
      set before {}
      foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
      remove_fillers
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
      }
      repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
      set_placement_padding -global -left 0 -right 0
      detailed_placement
      foreach inst $locked { $inst setPlacementStatus PLACED }
      set diodes 0
      foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr diodes
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
      }
      utl::info FLW 52 "ECO round $::env(ECO_RIP): $diodes diodes; their nets are routed again."
      filler_placement $kit_fill_cells
      global_connect
      check_placement -verbose
    }

    set report $reports/5_eco.drc.rpt
    if {![file exists $report]} { utl::error FLW 43 "ECO: no router report $report to take markers from." }
    set names {}
    set markers 0
    foreach line [split [exec cat $report] "\n"] {
      if {[regexp {^\s*violation type:} $line]} { incr markers }
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} { dict set names $name 1 }
      }
    }
    set ripped 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net eq "NULL"} { utl::error FLW 44 "ECO: the router's report names $name, which is no net." }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr ripped }
    }
    utl::info FLW 45 "ECO round $::env(ECO_RIP): $markers markers name [dict size $names] nets, $ripped of them lose their wires."

  } else {
    filler_placement $kit_fill_cells
    global_connect
    check_placement -verbose
  }

  # a whole global route: an incremental one in a fresh session routes only
  # the nets changed in it, and left the 171 nets that the ECO or a round had
  # taken the wires from without guides and so unrouted (parasitics check on
  # route-6's database)
  global_route -congestion_iterations 100 -allow_congestion

  # the detailed router runs in a session of its own and routes the nets
  # that keep guides, which are those without wires
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      if {![llength [$net getGuides]]} { utl::error FLW 48 "ECO: net [$net getName] has neither wires nor guides." }
      incr unrouted
    }
  }
  utl::info FLW 49 "ECO: $unrouted nets without wires go to the detailed router."
}

flow_save 5_eco_guides
