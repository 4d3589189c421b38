# Reads the hand-off abstract and the four Liberty views back into OpenROAD, as
# a top would, and fails on any warning or error while reading, or when the
# abstract's signal pins and a view's ports differ.
# usage: HANDOFF_DIR=DIR HANDOFF_TOP=NAME openroad -exit scripts/handoff_read.tcl
set dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set views {}
foreach mode {func shift} {
  foreach corner {slow fast} { lappend views ${top}_${mode}_$corner }
}
set failed 0
utl::teeStringBegin
set status [catch {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $dir/$top.lef
  foreach view $views { read_liberty $dir/$view.lib }
} message]
set log [utl::teeStringEnd]
if {$status} { puts "FAIL handoff read: $message"; exit 1 }
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $log]
if {[llength $warnings]} { puts "FAIL handoff read: [llength $warnings] warnings, first: [lindex $warnings 0]"; exit 1 }
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { puts "FAIL handoff read: no master $top in the abstract"; exit 1 }
set lef_names {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend lef_names [$mterm getName]
  } else {
    lappend supplies [$mterm getName]:[$mterm getSigType]
  }
}
set lef_names [lsort $lef_names]
if {[lsort $supplies] ne {VDD:POWER VSS:GROUND}} {
  puts "FAIL handoff read: the abstract's supplies are [lsort $supplies], not VDD and VSS"
  set failed 1
}
foreach view $views {
  set cell [get_lib_cells $view/$top]
  # a bus stands as itself and as its bits: the bits are compared
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[lsearch -glob $lef_names "$name\\\[*"] >= 0} { continue }
    lappend names $name
  }
  set names [lsort $names]
  if {$names ne $lef_names} {
    puts "FAIL handoff read: $view has [llength $names] signal ports, the abstract [llength $lef_names] signal pins"
    set failed 1
  }
}
if {$failed} { exit 1 }
puts "PASS handoff read: the abstract ([llength $lef_names] signal pins, VDD, VSS) and the four Liberty views read without a warning"
