# Reads the hand-off abstract and both Liberty views back into OpenROAD, as a
# top would, and fails on any warning or error while reading, or when the
# abstract's pins and a view's ports differ in number.
# usage: HANDOFF_DIR=DIR HANDOFF_TOP=NAME openroad -exit scripts/handoff_read.tcl
set dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set failed 0
utl::teeStringBegin
set status [catch {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $dir/$top.lef
  foreach corner {slow fast} { read_liberty $dir/${top}_$corner.lib }
} message]
set log [utl::teeStringEnd]
if {$status} { puts "FAIL handoff read: $message"; exit 1 }
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $log]
if {[llength $warnings]} { puts "FAIL handoff read: [llength $warnings] warnings, first: [lindex $warnings 0]"; exit 1 }
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { puts "FAIL handoff read: no master $top in the abstract"; exit 1 }
set lef_names [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set lef_pins [llength $lef_names]
foreach corner {slow fast} {
  set cell [get_lib_cells ${top}_$corner/$top]
  # a bus stands as itself and as its bits: the bits are compared
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[lsearch -glob $lef_names "$name\\\[*"] >= 0} { continue }
    lappend names $name
  }
  set names [lsort $names]
  if {$names ne $lef_names} {
    puts "FAIL handoff read: ${top}_$corner has [llength $names] ports, the abstract $lef_pins pins"
    set failed 1
  }
}
if {$failed} { exit 1 }
puts "PASS handoff read: the abstract ($lef_pins pins) and both Liberty views read without a warning"
