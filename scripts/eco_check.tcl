source flow/common.tcl
source flow/extract.tcl

set ::clock_tree_built 1
set database $::env(ECO_CHECK_DIR)
flow_load $database/6_final.odb
flow_read_extracted $database/6_final
set block [flow_block]
set failed 0

proc verdict {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} { set ::failed 1 }
}

# a diode beside every input pin
set diode_reach 40.0
set inputs 0
set bare {}
set far {}
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  incr inputs
  set pin [$bterm getBBox]
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    set box [$iterm getBBox]
    set distance [flow_um [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest eq ""} {
    lappend bare [$bterm getName]
  } else {
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $diode_reach} { lappend far [$bterm getName] }
  }
}
if {[llength $bare]} {
  verdict 0 "diodes" "[llength $bare] of $inputs inputs without a diode, first [lindex $bare 0]"
} elseif {[llength $far]} {
  verdict 0 "diodes" "[llength $far] of $inputs inputs with no diode within $diode_reach um of the pin, first [lindex $far 0]"
} else {
  verdict [expr {$inputs > 0}] "diodes" [format "%d inputs, each with a diode, the farthest %.1f um from its pin" $inputs $farthest]
}

# slew and capacitance within the repair margins, pin by pin at each corner.
# The timer lists the pins with the least slack, and the list must reach the
# slack that the margin gives at the highest limit in it
set check_list_length 2000
foreach {check margin digits} [list max_slew $repair_slew_margin 4 max_capacitance $repair_cap_margin 5] {
  set inside {}
  set least ""
  set listed 0
  foreach scene {slow fast} {
    utl::redirectStringBegin
    report_check_types -$check -max_count $check_list_length -scenes $scene -digits $digits -no_line_splits
    set listing [utl::redirectStringEnd]
    set highest 0.0
    set last_slack 0.0
    set count 0
    foreach line [split $listing \n] {
      if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> name limit value slack]} continue
      incr count
      set highest [expr {max($highest, $limit)}]
      set last_slack $slack
      set room [expr {100 * $slack / $limit}]
      if {$least eq "" || $room < [lindex $least 0]} { set least [list $room $name $value $limit $scene] }
      if {$room < $margin} { lappend inside $name }
    }
    if {!$count || ($count == $check_list_length && $last_slack < $margin / 100.0 * $highest)} {
      verdict 0 $check "the $scene list of $count pins ends at $last_slack of slack, inside the margin"
    }
    incr listed $count
  }
  lassign $least room name value limit scene
  verdict [expr {$listed > 0 && ![llength $inside]}] $check [expr {[llength $inside] ? \
    "[llength $inside] pins inside the $margin% margin, first [lindex $inside 0]" : \
    [format "%.1f%% of the limit free at worst, %s at %s against %s (%s), at least %d%%" $room $name $value $limit $scene $margin]}]
}

if {$failed} { exit 1 }
