# usage: CHECK_DATABASE=build/flow/3_place.odb openroad -exit scripts/check_floorplan.tcl
# CHECK_APPLY names a Tcl file that alters the database first (tests/cases/floorplan_bad).
set database $::env(CHECK_DATABASE)
set ::env(FLOW_DIR) [file dirname $database]
source flow/common.tcl
source flow/scan.tcl

# outline fixed at RTL freeze, core and die in um: release 1.x's, or the one
# of a derivative's outline_frozen.tcl
set floorplan_frozen {core {2211.36 1383.48} die {2231.52 1406.16}}
if {[file exists flow/$design/outline_frozen.tcl]} { source flow/$design/outline_frozen.tcl }
set frozen_core [dict get $floorplan_frozen core]
set frozen_die [dict get $floorplan_frozen die]

read_db $database
if {[info exists ::env(CHECK_APPLY)] && $::env(CHECK_APPLY) ne ""} { source $::env(CHECK_APPLY) }

set block [flow_block]
set failures {}
set notes {}
proc fail {text} { lappend ::failures $text }
proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}
proc grow {box by} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[flow_is_macro $inst]} { lappend macros $inst } elseif {![[$inst getMaster] isFiller]} { lappend cells $inst }
}
# a floorplan holds a few placed ties at most; a placed database holds every cell
set placed_count [llength [lmap cell $cells {expr {[$cell isPlaced] ? 1 : [continue]}}]]
set placed [expr {[llength $cells] && $placed_count > 0.9 * [llength $cells]}]
lassign [flow_core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# outline
set die_area [$block getDieArea]
set core_size [list [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
set die_size [list [flow_um [$die_area dx]] [flow_um [$die_area dy]]]
foreach {name size frozen} [list core $core_size $frozen_core die $die_size $frozen_die] {
  foreach measured $size target $frozen {
    if {abs($measured - $target) > 0.005} {
      fail [format "%s is %.2f x %.2f um, not the frozen %.2f x %.2f um" $name {*}$size {*}$frozen]
      break
    }
  }
}

# utilisation, at the floorplan
lassign [flow_areas] cell_area macro_area
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
lappend notes [format "utilisation %.1f%% (%s)" [expr {100 * $utilisation}] [expr {$placed ? "placed" : "floorplan"}]]
if {!$placed && abs($utilisation - $floorplan_utilisation) > $floorplan_utilisation_tolerance} {
  fail [format "utilisation %.1f%% is outside %.0f%% +- %.0f%%" [expr {100 * $utilisation}] \
    [expr {100 * $floorplan_utilisation}] [expr {100 * $floorplan_utilisation_tolerance}]]
}

# macros: orientation by group, halos kept free of rows, cells and other macros
set halo [flow_micron $macro_halo]
set grouped {}
dict for {group spec} $macro_groups {
  foreach inst [flow_find_insts [dict get $spec pattern]] {
    dict set grouped [$inst getName] $group
    if {[$inst getOrient] ne [dict get $spec orient]} {
      fail "macro [$inst getName] in the $group band is [$inst getOrient], not [dict get $spec orient]"
    }
  }
}
set rows [lmap row [$block getRows] {box_of $row}]
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $grouped $name]} { fail "macro $name is in no floorplan group" }
  set keep_out [grow [box_of $inst] $halo]
  set inside [box_of $inst]
  foreach row $rows {
    if {[overlap $row $keep_out] > 0} { fail "a row enters the halo of macro $name"; break }
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [box_of $other] $keep_out] > 0} { fail "macro [$other getName] enters the halo of macro $name" }
  }
  if {$placed} {
    foreach cell $cells {
      if {[overlap [box_of $cell] $keep_out] > 0} { fail "cell [$cell getName] lies in the halo of macro $name"; break }
    }
  }
}

# pins by edge; the south edge carries none
set die [box_of $block]
lassign $die die_x0 die_y0 die_x1 die_y1
proc edge_of {bterm} {
  lassign $::die x0 y0 x1 y1
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= $x0} { return west }
      if {[$box xMax] >= $x1} { return east }
      if {[$box yMax] >= $y1} { return north }
      if {[$box yMin] <= $y0} { return south }
    }
  }
  return none
}
set top_layer [[[ord::get_db] getTech] findLayer $route_layer_max]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [edge_of $bterm]
  set wanted ""
  dict for {side patterns} $pin_groups {
    foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $side } }
  }
  if {$edge eq "south"} { fail "pin $name is on the south edge" }
  if {$wanted eq ""} { fail "pin $name belongs to no edge of the floorplan" } elseif {$edge ne $wanted} { fail "pin $name is on the $edge edge, not the $wanted edge" }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { fail "pin $name is above $route_layer_max" }
    }
  }
}

# signals on Metal1 to Metal5
if {$route_layer_max ne "Metal5" || $route_layer_min ne "Metal1"} { fail "the flow routes signals on $route_layer_min to $route_layer_max" }

# lane channels at the density limit
set channel_file [file dirname $database]/2_floorplan.channels.tcl
if {$placed} {
  if {![file exists $channel_file]} { fail "no channel plan in $channel_file" } else {
    source $channel_file
    foreach channel $lane_channels {
      lassign $channel members x0 y0 x1 y1
      set region [lmap value [list $x0 $y0 $x1 $y1] {flow_micron $value}]
      set used 0.0
      foreach cell $cells { set used [expr {$used + [overlap [box_of $cell] $region]}] }
      set free 0.0
      foreach row $rows { set free [expr {$free + [overlap $row $region]}] }
      set lane_total 0
      set lane_inside 0
      foreach cell $cells {
        if {[scan_is_flop $cell] && [regexp $lane_regexp [$cell getName] -> lane] && $lane in $members} {
          incr lane_total
          if {[overlap [box_of $cell] $region] > 0} { incr lane_inside }
        }
      }
      set density [expr {$free > 0 ? $used / $free : 1.0}]
      lappend notes [format "lanes %s: channel density %.1f%%, %d of %d lane flops inside" [join $members ,] \
        [expr {100 * $density}] $lane_inside $lane_total]
      if {$density > $lane_density_limit} {
        fail [format "channel of lanes %s is at %.1f%%, above %.0f%%" [join $members ,] [expr {100 * $density}] [expr {100 * $lane_density_limit}]]
      }
    }
  }
}

# scan chains, once stitched
set stitched 0
set flops {}
foreach cell $cells {
  if {[scan_is_flop $cell]} {
    lappend flops $cell
    if {[[$cell findITerm SCD] getNet] ne "NULL"} { set stitched 1 }
  }
}
proc follow {net} {
  # loads of a net, seen through buffers and delay cells
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[follow [[$inst findITerm X] getNet]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] } }
  return $found
}
if {$stitched} {
  set chained {}
  set chain_count 0
  dict for {clock spec} $scan_chains {
    foreach input [dict get $spec inputs] output [dict get $spec outputs] {
      incr chain_count
      set net [[$block findBTerm $input] getNet]
      set length 0
      set last ""
      set ended ""
      while {$length <= [llength $flops]} {
        set next ""
        foreach entry [follow $net] {
          lassign $entry kind load
          if {$kind eq "port"} {
            if {[$load getName] in [concat {*}[lmap {c s} $scan_chains {dict get $s outputs}]]} { set ended [$load getName] }
          } elseif {[[$load getMTerm] getName] eq "SCD"} {
            if {$next ne ""} { fail "chain from $input forks at [[$load getInst] getName]" }
            set next [$load getInst]
          }
        }
        if {$next eq ""} break
        if {[dict exists $chained [$next getName]]} { fail "flop [$next getName] is on two chains"; break }
        dict set chained [$next getName] $input
        if {[set root [scan_clock_root [$next findITerm CLK]]] ne $clock} {
          fail "chain from $input holds [$next getName] on $root, not $clock"
        }
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
      }
      if {$ended ne $output} { fail "chain from $input ends at '$ended', not $output" }
      if {$last ne "" && [scan_is_first_stage $last $clock]} { fail "chain from $input ends on the first stage [$last getName]" }
      lappend notes "chain $input -> $output: $length flops on $clock"
    }
  }
  if {[dict size $chained] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $chained]}] scan flops are on no chain"
  }
  if {$chain_count != 9} { fail "$chain_count chains, not nine" }
} elseif {$placed} {
  lappend notes "scan chains not stitched yet"
}

foreach note $notes { puts "note: $note" }
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { utl::error FLW 40 "check_floorplan: [llength $failures] failures in $database." }
utl::info FLW 41 "check_floorplan: $database holds to the floorplan and scan targets."
