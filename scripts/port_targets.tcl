# usage: PORT_DATABASE=build/flow/6_final.odb PORT_SPEF=build/flow/6_final.spef openroad -exit scripts/port_targets.tcl
# An empty PORT_SPEF times with placement parasitics. PORT_APPLY names a Tcl file that
# alters the loaded design first (tests/cases/port_targets_bad).
set database $::env(PORT_DATABASE)
set spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]
set synth_netlist [expr {[info exists ::env(PORT_SYNTH_NETLIST)] ? $::env(PORT_SYNTH_NETLIST) : ""}]
set pin_order_file $::env(PORT_PIN_ORDER)
set ::env(FLOW_DIR) $::env(PORT_OUT)
source flow/common.tcl

set skew_limit 0.30
set insertion_limit 3.0
set aspect_tolerance 0.02

set results {}
proc target {name passed text} {
  lappend ::results [list $name $passed $text]
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
}

# design and parasitics
set ::clock_tree_built 1
flow_read_libs
read_db $database
set block [flow_block]
set timing_ready 1
if {[catch {flow_read_sdc func} message]} {
  set timing_ready 0
  target "clock constraints" 0 "constraints/$design_top.func.sdc: $message"
}
if {$spef eq ""} {
  flow_set_rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {![file exists $spef]} {
  set timing_ready 0
  target "clock parasitics" 0 "no parasitics file $spef"
} elseif {[catch {read_spef $spef} message]} {
  set timing_ready 0
  target "clock parasitics" 0 "$spef: $message"
} else {
  set parasitics $spef
}
if {[info exists ::env(PORT_APPLY)] && $::env(PORT_APPLY) ne ""} { source $::env(PORT_APPLY) }

# utilisation
lassign [flow_areas] cell_area macro_area
lassign [flow_core] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]
set routed [expr {($cell_area + $macro_area) / $core_area}]
puts [format "routed: cells %.0f um2, macros %.0f um2, utilisation %.1f%% of the core" $cell_area $macro_area [expr {100 * $routed}]]

# the floorplan sized the core on the synthesized cells with their flops taken as
# scan twins and ABC's buffers removed, so that figure is the one held to the plan
set db [ord::get_db]
if {$synth_netlist eq "" || ![file exists $synth_netlist]} {
  target utilisation 0 "no synthesized netlist '$synth_netlist' to measure the floorplan figure on"
} else {
  set synth_area 0.0
  set sizing_area 0.0
  set synth_macros 0.0
  set unknown {}
  set stream [open $synth_netlist]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $line -> master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { lappend unknown $master_name; continue }
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set synth_macros [expr {$synth_macros + $area}]
      continue
    }
    set synth_area [expr {$synth_area + $area}]
    if {[string match sg13g2_buf_* $master_name]} continue
    if {[dict exists $kit_scan_twins $master_name]} {
      set twin [$db findMaster [dict get $kit_scan_twins $master_name]]
      set area [expr {[flow_um [$twin getWidth]] * [flow_um [$twin getHeight]]}]
    }
    set sizing_area [expr {$sizing_area + $area}]
  }
  close $stream
  set synthesized [expr {($synth_area + $synth_macros) / $core_area}]
  set sized [expr {($sizing_area + $synth_macros) / $core_area}]
  puts [format "synthesized netlist: cells %.0f um2, macros %.0f um2, utilisation %.1f%%" $synth_area $synth_macros [expr {100 * $synthesized}]]
  puts [format "as the floorplan sizes it (scan flops, no buffers): cells %.0f um2, utilisation %.1f%%" $sizing_area [expr {100 * $sized}]]
  if {[llength $unknown]} {
    target utilisation 0 "[llength [lsort -unique $unknown]] masters of $synth_netlist are not in the database, first [lindex $unknown 0]"
  } else {
    target utilisation [expr {abs($sized - $floorplan_utilisation) <= $floorplan_utilisation_tolerance}] \
      [format "%.1f%% at the floorplan against %.0f%% +- %.0f%%; %.1f%% as synthesized, %.1f%% routed" [expr {100 * $sized}] \
        [expr {100 * $floorplan_utilisation}] [expr {100 * $floorplan_utilisation_tolerance}] \
        [expr {100 * $synthesized}] [expr {100 * $routed}]]
  }
}

# outline
set die [$block getDieArea]
set die_width [flow_um [$die dx]]
set die_height [flow_um [$die dy]]
puts [format "die  %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
  set ratio [expr {$width / $height}]
  set text [format "%s %.3f:1 west to east, target %.1f:1 +- %.2f" $name $ratio $floorplan_aspect $aspect_tolerance]
  if {$width < $height} { set text [format "%s is %.3f:1 with its long axis south to north" $name [expr {$height / $width}]] }
  target "outline $name" [expr {$width >= $height && abs($ratio - $floorplan_aspect) <= $aspect_tolerance}] $text
}
target "outline shape" [[$block getDieAreaPolygon] isRect] "die is [expr {[[$block getDieAreaPolygon] isRect] ? "" : "not "}]a rectangle"

# clock arrival at the port registers
proc registers_at {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} { dict set found "port [get_full_name $pin]" {}; continue }
    set inst [get_cells -of_objects $pin]
    set clocks [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    if {![llength $clocks]} continue
    dict set found [get_full_name $inst] [lmap clock $clocks {get_full_name $clock}]
  }
  return $found
}

proc clock_arrival {pin scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 4 [get_pins $pin]
  set text [utl::redirectStringEnd]
  foreach line [split $text \n] {
    if {[regexp {\((\S+) [\^v]\) r (\S+):(\S+)} $line -> clock early late] && $early ne "---"} {
      return [list $clock $early $late]
    }
  }
  return {}
}

proc centre_of {box} {
  return [list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc location_of {name} {
  set inst [[flow_block] findInst $name]
  if {$inst ne "NULL"} { return [centre_of [$inst getBBox]] }
  set bterm [[flow_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach pin [$bterm getBPins] { return [centre_of [$pin getBBox]] }
  return {}
}

set groups {
  "west inputs"   {in  {west_*}}
  "east outputs"  {out {east_*}}
  "report outputs" {out {rpt_valid rpt_last rpt_data[*]}}
  "report input"  {in  {rpt_ready}}
}
if {$timing_ready} {
  puts "clock arrival at the port registers, late rise from core_clk, parasitics: $parasitics"
  dict for {group spec} $groups {
    lassign $spec direction patterns
    set ports [get_ports $patterns]
    set members {}
    set nearest {}
    foreach port $ports {
      if {$direction eq "in"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
      } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
      }
      dict for {name clock_pins} [registers_at $pins] {
        dict set members $name $clock_pins
        set here [location_of $name]
        set pin [location_of [get_full_name $port]]
        if {[llength $here] && [llength $pin]} {
          set distance [expr {abs([lindex $here 0] - [lindex $pin 0]) + abs([lindex $here 1] - [lindex $pin 1])}]
          if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
            dict set nearest $name [list $distance [get_full_name $port]]
          }
        }
      }
    }
    set through_ports [lmap name [dict keys $members] {expr {[string match "port *" $name] ? $name : [continue]}}]
    foreach name $through_ports { dict unset members $name }
    if {[llength $through_ports]} {
      target "clock $group" 0 "ports reach the block's outputs without a register: [join $through_ports {, }]"
    }
    if {![dict size $members]} {
      target "clock $group" 0 "no register found from [llength $ports] ports"
      continue
    }
    puts [format "  %s: %d registers from %d ports" $group [dict size $members] [llength $ports]]
    if {[dict size $nearest]} {
      set farthest [lindex [lsort -real -decreasing -index 1 [lmap {name entry} $nearest {list $name {*}$entry}]] 0]
      puts [format "    farthest from its nearest pin: %s, %.0f um from %s" {*}$farthest]
    }
    foreach scene {slow fast} {
      set arrivals {}
      set missing {}
      dict for {name clock_pins} $members {
        foreach pin $clock_pins {
          set arrival [clock_arrival $pin $scene]
          if {![llength $arrival]} { lappend missing $pin; continue }
          lassign $arrival clock early late
          if {$clock ne "core_clk"} { lappend missing "$pin on $clock"; continue }
          lappend arrivals [list $name $early $late]
        }
      }
      if {[llength $missing]} {
        target "clock $group $scene" 0 "no core_clk arrival at [llength $missing] clock pins, first [lindex $missing 0]"
        continue
      }
      set sorted [lsort -real -index 2 $arrivals]
      lassign [lindex $sorted 0] first_name first_early first_late
      lassign [lindex $sorted end] last_name last_early last_late
      set early [lsort -real -index 1 $arrivals]
      set skew [expr {$last_late - $first_late}]
      puts [format "    %-5s late %.3f to %.3f ns, early %.3f to %.3f ns; earliest %s, latest %s" $scene \
        $first_late $last_late [lindex $early 0 1] [lindex $early end 1] $first_name $last_name]
      target "clock skew $group $scene" [expr {$skew <= $skew_limit}] \
        [format "%.3f ns from %s to %s, limit %.2f ns" $skew $first_name $last_name $skew_limit]
      target "clock insertion $group $scene" [expr {$last_late <= $insertion_limit}] \
        [format "%.3f ns at %s, limit %.1f ns" $last_late $last_name $insertion_limit]
    }
  }
}

# pin sides and order
proc edge_of {box} {
  lassign $::die_box x0 y0 x1 y1
  if {[$box xMin] <= $x0} { return west }
  if {[$box xMax] >= $x1} { return east }
  if {[$box yMax] >= $y1} { return north }
  if {[$box yMin] <= $y0} { return south }
  return inside
}

proc summary {failures} {
  set shown [join [lrange $failures 0 4] "; "]
  if {[llength $failures] > 5} { append shown "; and [expr {[llength $failures] - 5}] more" }
  return $shown
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set placed {}
set pin_failures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {![llength $boxes]} { lappend pin_failures "pin $name is not placed"; continue }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  set wanted ""
  dict for {side patterns} $pin_groups {
    foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $side } }
  }
  if {$edge eq "inside"} {
    lappend pin_failures "pin $name is not on the die boundary"
    continue
  }
  if {$wanted eq ""} {
    lappend pin_failures "pin $name belongs to no edge"
  } elseif {$edge ne $wanted} {
    lappend pin_failures "pin $name is on the $edge edge, not the $wanted edge"
  }
  lassign [centre_of $box] x y
  dict lappend placed $edge [list $name [expr {$edge in {west east} ? $y : $x}]]
}
target "pin sides" [expr {![llength $pin_failures]}] [expr {[llength $pin_failures] ? [summary $pin_failures] : \
  "every pin on its edge, none south"}]

# the file runs south to north on the side edges and west to east on the others; a
# pin on the wrong edge is left to the side check, and the rest keep their order
set order_failures {}
set order {}
if {![file exists $pin_order_file]} {
  lappend order_failures "no pin order file $pin_order_file"
} else {
  set stream [open $pin_order_file]
  set listed {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || [lindex $line 0] ni {west east north south}} {
      lappend order_failures "$pin_order_file:$number is not 'edge pin': $line"
      continue
    }
    lassign $line edge name
    if {[dict exists $listed $name]} { lappend order_failures "$pin_order_file names $name twice" }
    if {[$block findBTerm $name] eq "NULL"} { lappend order_failures "$pin_order_file names $name, which is no port" }
    dict set listed $name $edge
    dict lappend order $edge $name
  }
  close $stream
  set on_edge {}
  dict for {edge entries} $placed {
    foreach entry $entries {
      set name [lindex $entry 0]
      dict set on_edge $name $edge
      if {![dict exists $listed $name]} {
        lappend order_failures "pin $name is not in $pin_order_file"
      } elseif {[dict get $listed $name] ne $edge} {
        lappend order_failures "pin $name is on the $edge edge, $pin_order_file puts it on the [dict get $listed $name] edge"
      }
    }
  }
  foreach edge {west east north south} {
    set actual {}
    if {[dict exists $placed $edge]} { set actual [lmap entry [lsort -real -index 1 [dict get $placed $edge]] {lindex $entry 0}] }
    set actual [lmap name $actual {expr {[dict exists $listed $name] && [dict get $listed $name] eq $edge ? $name : [continue]}}]
    set wanted {}
    if {[dict exists $order $edge]} { set wanted [dict get $order $edge] }
    set wanted [lmap name $wanted {expr {[dict exists $on_edge $name] && [dict get $on_edge $name] eq $edge ? $name : [continue]}}]
    if {$actual eq $wanted} continue
    set differ [lmap have $actual want $wanted {expr {$have ne $want ? $have : [continue]}}]
    set first [lsearch -exact [lmap have $actual want $wanted {expr {$have eq $want}}] 0]
    set direction [expr {$edge in {west east} ? "from the south" : "from the west"}]
    lappend order_failures [format "%s edge: %d of %d pins out of order, pin %d %s is %s, where the file has %s" \
      $edge [llength $differ] [llength $actual] [expr {$first + 1}] $direction [lindex $actual $first] [lindex $wanted $first]]
  }
}
target "pin order" [expr {![llength $order_failures]}] [expr {[llength $order_failures] ? [summary $order_failures] : \
  "[join [lmap {edge names} $order {format "%s %d" $edge [llength $names]}] {, }] pins as in $pin_order_file"}]

set failed [lmap result $results {expr {[lindex $result 1] ? [continue] : [lindex $result 0]}}]
if {[llength $failed]} { utl::error FLW 50 "port_targets: [llength $failed] of [llength $results] targets fail in $database: [join $failed {, }]." }
utl::info FLW 51 "port_targets: [llength $results] targets met in $database."
