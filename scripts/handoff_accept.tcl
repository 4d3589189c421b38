# Builds a top around the block from its hand-off views alone, as an
# integration team would, and prints one PASS or FAIL line for each item.
# usage: HANDOFF_DIR=DIR HANDOFF_TOP=NAME ACCEPT_DIR=WORK ACCEPT_STEP=route openroad -exit scripts/handoff_accept.tcl
#        ... ACCEPT_STEP=time ACCEPT_MODE=func|shift ACCEPT_CORNER=slow|fast ...
set dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set work $::env(ACCEPT_DIR)
set step $::env(ACCEPT_STEP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $work
set failed 0

proc verdict {ok item detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] accept $item: $detail"
  if {!$ok} { set ::failed 1 }
}

# runs a script and fails on a warning in its log; the kit's tech LEF gives
# DRT-0349 on every cut layer, as in the block's own route
proc logged {item script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message options]
  set log [utl::teeStringEnd]
  if {$status} {
    set errors [regexp -all -inline -line {^\[ERROR .*$} $log]
    return -code error [expr {[llength $errors] ? [lindex $errors end] : $message}]
  }
  set warnings [regexp -all -inline -line {^.*\[(WARNING|ERROR) (?!DRT-0349)[A-Z]+-\d+\].*$} $log]
  verdict [expr {![llength $warnings]}] "$item log" [expr {[llength $warnings] ? \
    "[llength $warnings] warnings, first: [lindex $warnings 0]" : "no warning"}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# metal and cut area of a net on each layer, in um2
proc wire_areas {net} {
  set areas {}
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend boxes $shape
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend boxes {*}[$via getBoxes]
      }
    }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    dict set areas $layer [expr {$area + ([dict exists $areas $layer] ? [dict get $areas $layer] : 0.0)}]
  }
  return $areas
}

# a tech LEF ratio, one value or a PWL of diffusion area and ratio, as a list
# of points
proc ratio_points {keyword value} {
  set number {(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?}
  if {[regexp "^$number\$" $value]} { return [list [list 0.0 $value]] }
  if {![regexp {^PWL \((.*)\)$} $value -> pairs]} { error "tech LEF $keyword $value not understood" }
  set points {}
  while {[regexp "^ *\\( *($number) +($number) *\\)(.*)\$" $pairs -> area ratio pairs]} {
    if {[llength $points] && $area <= [lindex $points end 0]} {
      error "tech LEF $keyword $value has its diffusion areas out of order"
    }
    lappend points [list $area $ratio]
  }
  if {[string trim $pairs] ne "" || ![llength $points]} { error "tech LEF $keyword $value not understood" }
  return $points
}

# linear between points and flat beyond the ends
proc ratio_at {points area} {
  lassign [lindex $points 0] x0 y0
  if {$area <= $x0} { return $y0 }
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    if {$area <= $x1} { return [expr {$y0 + ($y1 - $y0) * ($area - $x0) / ($x1 - $x0)}] }
    lassign $point x0 y0
  }
  return $y0
}

proc add_area {areas key area} {
  return [expr {$area + ([dict exists $areas $key] ? [dict get $areas $key] : 0.0)}]
}

proc judge_antennas {block} {
  global dir top platform
  set pairs {ANTENNAAREARATIO ANTENNADIFFAREARATIO ANTENNACUMAREARATIO ANTENNACUMDIFFAREARATIO}

  # kit rules
  set types {}
  set rules {}
  set layer ""
  set statement ""
  set stream [open $platform/lef/sg13g2_tech.lef]
  foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$statement eq "" && ![string match ANTENNA* $line]} {
      if {[regexp {^LAYER\s+(\S+)$} $line -> layer]} { continue }
      if {$layer ne "" && [regexp {^TYPE\s+(\w+)\s*;$} $line -> type]} { dict set types $layer $type }
      if {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} { set layer "" }
      continue
    }
    append statement " $line"
    if {![string match {*;} $line]} { continue }
    set statement [regsub -all {\s+} [string trim $statement] " "]
    if {$layer eq ""} { error "tech LEF antenna statement outside a layer: $statement" }
    if {[regexp {^ANTENNAMODEL (\S+) ;$} $statement -> model]} {
      if {$model ne "OXIDE1"} { error "tech LEF layer $layer has ANTENNAMODEL $model, only OXIDE1 is judged" }
    } elseif {[regexp {^(ANTENNA(?:CUM)?(?:DIFF)?AREARATIO) (.+) ;$} $statement -> keyword value]} {
      dict set rules $layer $keyword [ratio_points $keyword $value]
    } else {
      error "tech LEF statement in layer $layer not understood: $statement"
    }
    set statement ""
  }
  close $stream
  if {$statement ne ""} { error "tech LEF ends inside a statement: $statement" }

  # A layer must give each ratio both without and with diffusion, because a
  # net without a diode is held to the first and a net with one to the second.
  dict for {layer type} $types {
    if {$type ni {ROUTING CUT}} { continue }
    set given 0
    foreach {plain diffused} $pairs {
      set count [expr {[dict exists $rules $layer $plain] + [dict exists $rules $layer $diffused]}]
      if {$count == 1} { error "tech LEF layer $layer has only one of $plain and $diffused" }
      incr given $count
    }
    if {!$given} { error "tech LEF layer $layer has no antenna ratio" }
  }

  # block pins
  set directions {}
  set gates {}
  set diffusion {}
  set partial {}
  set name ""
  set number {(?:\d+\.?\d*|\.\d+)}
  set stream [open $dir/$top.lef]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {[regexp {^PIN\s+(\S+)$} $line -> name]} { continue }
    if {[regexp {^END\s+(\S+)$} $line -> closed] && $closed eq $name} { set name "" }
    if {$name eq ""} { continue }
    if {[regexp {^DIRECTION\s+(\w+)\s*;$} $line -> direction]} { dict set directions $name $direction }
    if {![string match ANTENNA* $line] || $line eq "ANTENNAMODEL OXIDE1 ;"} { continue }
    if {[regexp "^ANTENNAGATEAREA\\s+($number)(?:\\s+LAYER\\s+\\S+)?\\s*;\$" $line -> area]} {
      dict set gates $name [add_area $gates $name $area]
    } elseif {[regexp "^ANTENNADIFFAREA\\s+($number)(?:\\s+LAYER\\s+\\S+)?\\s*;\$" $line -> area]} {
      dict set diffusion $name [add_area $diffusion $name $area]
    } elseif {[regexp "^ANTENNAPARTIAL(?:METAL|CUT)AREA\\s+($number)\\s+LAYER\\s+(\\S+)\\s*;\$" $line -> area layer]} {
      dict set partial $name $layer $area
    } else {
      error "$top.lef pin $name has an antenna statement not understood: $line"
    }
  }
  close $stream

  # each input net
  # A net's metal on every routing layer is summed against the tightest
  # cumulative ratio of the layers that it uses, and each cut layer is held
  # to its own ratio.
  set inputs 0
  set judged {}
  set widest {0.0 ""}
  dict for {name direction} $directions {
    if {$direction ne "INPUT"} { continue }
    incr inputs
    if {![dict exists $gates $name] || [dict get $gates $name] <= 0} { error "input $name has no ANTENNAGATEAREA in $top.lef" }
    set gate [dict get $gates $name]
    set diff [expr {[dict exists $diffusion $name] ? [dict get $diffusion $name] : 0.0}]
    set areas [wire_areas [$block findNet $name]]
    set block_metal 0.0
    if {[dict exists $partial $name]} {
      dict for {layer area} [dict get $partial $name] {
        dict set areas $layer [add_area $areas $layer $area]
        if {[dict exists $types $layer] && [dict get $types $layer] eq "ROUTING"} {
          set block_metal [expr {$block_metal + $area}]
        }
      }
    }
    set sums {}
    set tightest {}
    dict for {layer area} $areas {
      if {![dict exists $rules $layer]} { error "net $name has area on $layer, which has no antenna ratio" }
      set type [dict get $types $layer]
      dict set sums $type [add_area $sums $type $area]
      foreach {plain diffused} $pairs {
        if {![dict exists $rules $layer $plain]} { continue }
        set keyword [expr {$diff > 0 ? $diffused : $plain}]
        set ratio [ratio_at [dict get $rules $layer $keyword] $diff]
        if {[string match *CUM* $plain]} {
          if {![dict exists $tightest $type] || $ratio < [lindex [dict get $tightest $type] 1]} {
            dict set tightest $type [list $keyword $ratio]
          }
        } else {
          lappend judged [list [expr {$area / ($ratio * $gate)}] $name "$layer cut" $area $keyword $ratio $gate $diff]
        }
      }
    }
    dict for {type limit} $tightest {
      lassign $limit keyword ratio
      set area [dict get $sums $type]
      set kind [dict get {ROUTING metal CUT cut} $type]
      lappend judged [list [expr {$area / ($ratio * $gate)}] $name $kind $area $keyword $ratio $gate $diff]
      if {$type ne "ROUTING"} { continue }
      if {$area / $gate > [lindex $widest 0]} { set widest [list [expr {$area / $gate}] $name] }
      set room [expr {$ratio * $gate - $block_metal}]
      if {![info exists least] || $room < [lindex $least 0]} { set least [list $room $name] }
    }
  }
  if {!$inputs || ![info exists least]} { error "no routed net into a block input to judge" }

  # Nets are listed from the largest share of their limit.
  set judged [lsort -real -decreasing -index 0 $judged]
  set over {}
  foreach entry $judged {
    if {[lindex $entry 0] > 1.0 && [lindex $entry 1] ni $over} { lappend over [lindex $entry 1] }
  }
  lassign [lindex $judged 0] share name kind area keyword ratio gate diff
  set rule [format "%s %.0f at %.2f um2 of diffusion" $keyword $ratio $diff]
  if {[llength $over]} {
    verdict 0 "antennas" [format "%d of %d nets into block inputs break the kit's rule, first %s: %.2f um2 of %s\
      on %.4f um2 of gate, over %s (%.2f um2)" \
      [llength $over] $inputs $name $area $kind $gate $rule [expr {$ratio * $gate}]]
  } else {
    verdict 1 "antennas" [format "%d nets into block inputs within the kit's rule, the nearest %s at %.1f%% of\
      %s; the largest metal ratio %.1f at %s; the least room for top metal %.2f um2 at %s" \
      $inputs $name [expr {100 * $share}] $rule {*}$widest {*}$least]
  }
}

proc route_top {} {
  global dir top work platform

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $dir/$top.lef
  read_liberty $dir/${top}_func_slow.lib
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { error "no macro $top in $top.lef" }

  # top netlist
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set name [$mterm getName]
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
  }
  set declarations {}
  set connections {}
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set netlist [open $work/top.v w]
  puts $netlist "module ${top}_top ([join [dict keys $widths] {, }]);"
  puts $netlist [join $declarations \n]
  puts $netlist "  $top block ([join $connections {, }]);"
  puts $netlist "endmodule"
  close $netlist
  read_verilog $work/top.v
  link_design ${top}_top

  # floorplan
  # The block sits a whole number of routing pitches and rows from the die's
  # corner, so that its pins stay on the top's tracks. The die reaches 480 um
  # west of the block, as far as the west neighbour's outputs across the
  # channel, so that each west input gets a top wire of that length.
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set left 480.0
  set right 19.2
  set bottom 18.9
  set die [list 0 0 [expr {$left + $width + $right}] [expr {$height + 2 * $bottom}]]
  initialize_floorplan -die_area $die -core_area [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]] \
    -site CoreSite
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.48 -x_pitch 0.48 -y_offset 0.42 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set block [ord::get_db_block]
  set inst [$block findInst block]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
  $inst setPlacementStatus FIRM

  # top pins
  set order [open $dir/pin_order.txt]
  set pins 0
  set astray {}
  foreach line [split [read $order] \n] {
    if {[llength $line] != 2 || [string match #* $line]} { continue }
    lassign $line edge name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { lappend astray $name; continue }
    set box [$mterm getBBox]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set on_edge [dict get [dict create west [expr {$x0 == 0}] east [expr {$x1 == $width}] \
      north [expr {$y1 == $height}] south [expr {$y0 == 0}]] $edge]
    if {!$on_edge} { lappend astray $name }
    set x [expr {$left + ($x0 + $x1) / 2}]
    set y [expr {$bottom + ($y0 + $y1) / 2}]
    set location [dict get [dict create west [list 0 $y] east [list [lindex $die 2] $y] \
      north [list $x [lindex $die 3]] south [list $x 0]] $edge]
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
      -force_to_die_boundary
    incr pins
  }
  close $order
  verdict [expr {![llength $astray]}] "pins" [expr {[llength $astray] ? \
    "[llength $astray] block pins not on the edge that pin_order.txt names, first [lindex $astray 0]" : \
    "$pins top pins, each facing its block pin on the edge that pin_order.txt names"}]

  # supplies
  add_global_connection -net VDD -inst_pattern {^block$} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {^block$} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name top -starts_with POWER
  add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
  define_pdn_grid -macro -name block -instances block -starts_with POWER
  add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
  pdngen
  set open_stripes 0
  set stripes 0
  foreach supply {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] ne "TopMetal1"} { continue }
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach mpin [[$master findMTerm $supply] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} { continue }
        incr stripes
        set x0 [expr {[$shape xMin] + [ord::microns_to_dbu $left]}]
        set x1 [expr {[$shape xMax] + [ord::microns_to_dbu $left]}]
        set y0 [expr {[$shape yMin] + [ord::microns_to_dbu $bottom]}]
        set y1 [expr {[$shape yMax] + [ord::microns_to_dbu $bottom]}]
        set joined 0
        foreach point $vias {
          lassign $point x y
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr joined }
        }
        if {!$joined} { incr open_stripes }
      }
    }
  }
  verdict [expr {$stripes > 0 && !$open_stripes}] "supplies" \
    "[expr {$stripes - $open_stripes}] of $stripes TopMetal1 supply stripes joined from TopMetal2"

  # routing
  set_routing_layers -signal Metal2-Metal5
  global_route
  detailed_route -output_drc $work/top.drc.rpt -verbose 0
  set markers 0
  foreach category [$block getMarkerCategories] { incr markers [$category getMarkerCount] }
  verdict [expr {!$markers}] "drc" "$markers markers after detailed route"
  set unrouted {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    incr nets
    set layers [dict keys [wire_areas $net]]
    if {[$net getWire] eq "NULL" || [llength [lsearch -all -inline -not -regexp $layers {^(Metal[2-5]|Via[2-4])$}]]} {
      lappend unrouted [$net getName]
    }
  }
  verdict [expr {$nets > 0 && ![llength $unrouted]}] "routes" [expr {[llength $unrouted] ? \
    "[llength $unrouted] of $nets signal nets unrouted or off Metal2 to Metal5, first [lindex $unrouted 0]" : \
    "$nets signal nets routed on Metal2 to Metal5"}]

  # antennas of the whole net
  # OpenROAD's antenna check leaves out a macro's partial areas, so each net
  # into a block input is summed here from the abstract and the top's wires.
  # The top holds no cell besides the block, so a net's diffusion is the one
  # that the abstract gives its pin.
  if {[catch {judge_antennas $block} message]} { verdict 0 "antennas" $message }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $work/top.spef
  write_db $work/top.odb
}

proc time_top {} {
  global dir top work platform
  set mode $::env(ACCEPT_MODE)
  set corner $::env(ACCEPT_CORNER)
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set item "timing $mode $corner"

  logged "$item read" {
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty $dir/${top}_${mode}_$corner.lib
    read_db $work/top.odb
    read_sdc $dir/${top}_${mode}_$corner.top.sdc
    read_spef $work/top.spef
  }

  # every port with a budget reaches a check through an arc of the model
  set stream [open $dir/${top}_${mode}_$corner.top.sdc]
  set budgeted {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{(.*)\}\]$} $line -> direction names]} {
      foreach name $names { dict set budgeted $name $direction }
    }
  }
  close $stream
  set untimed {}
  dict for {name direction} $budgeted {
    set sides [expr {$direction eq "output" ? {max min} : {max}}]
    foreach side $sides {
      if {![llength [find_timing_paths -through [get_ports $name] -path_delay $side]]} {
        lappend untimed "$name ($side)"
      }
    }
  }
  verdict [expr {[dict size $budgeted] > 0 && ![llength $untimed]}] "$item arcs" [expr {[llength $untimed] ? \
    "[llength $untimed] port checks without a path, first [lindex $untimed 0]" : \
    "all [dict size $budgeted] ports with a budget reach a check"}]

  check_setup -unconstrained_endpoints -verbose > $work/top.$mode.$corner.check.txt
  set report [read [set stream [open $work/top.$mode.$corner.check.txt]]]
  close $stream
  set unconstrained [regexp -all -line {^\s+\S} $report]
  verdict [expr {!$unconstrained}] "$item endpoints" \
    [expr {$unconstrained ? "$unconstrained unconstrained endpoints" : "no unconstrained endpoint"}]

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  verdict [expr {$setup >= 0 && $hold >= 0}] "$item slack" [format "setup %.3f ns, hold %.3f ns" $setup $hold]
  report_checks -path_delay max -format end -group_path_count 5 > $work/top.$mode.$corner.timing.txt
  report_checks -path_delay min -format end -group_path_count 5 >> $work/top.$mode.$corner.timing.txt
}

# any error on the way fails the check
set status [catch {
  switch -- $step {
    route { logged route route_top }
    time { time_top }
    default { error "ACCEPT_STEP must be route or time, not $step" }
  }
} message]
if {$status} {
  puts "FAIL accept $step: $message"
  exit 1
}
exit $failed
