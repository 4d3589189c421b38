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

# slew and capacitance within the repair margins
set slew_room [expr {100 * [sta::max_slew_check_slack_limit]}]
set cap_room [expr {100 * [sta::max_capacitance_check_slack_limit]}]
verdict [expr {$slew_room >= $repair_slew_margin}] "slew" [format "%.1f%% of the limit free at worst (at least %d%%)" \
  $slew_room $repair_slew_margin]
verdict [expr {$cap_room >= $repair_cap_margin}] "capacitance" [format "%.1f%% of the limit free at worst (at least %d%%)" \
  $cap_room $repair_cap_margin]
report_check_types -max_slew -max_capacitance -verbose

if {$failed} { exit 1 }
