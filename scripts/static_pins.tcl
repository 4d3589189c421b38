# usage: FLOW_DIR=build/flow STATIC_VIEWS=build/handoff openroad -exit scripts/static_pins.tcl
# FLOW_DIR holds 6_final.odb and its extraction, 6_final.slow.spef and 6_final.fast.spef.
source flow/common.tcl
source flow/extract.tcl

set pins [expr {[info exists ::env(STATIC_PINS)] ? $::env(STATIC_PINS) : "scan_en test_mode"}]
set views [expr {[info exists ::env(STATIC_VIEWS)] ? $::env(STATIC_VIEWS) : "build/handoff"}]

# database and extraction
set ::clock_tree_built 1
flow_load $flow_dir/6_final.odb func
flow_read_extracted $flow_dir/6_final

# Each pin is freed from its case setting and launched at zero from a virtual
# clock of its own. The path delay bounds make every arrival the delay from the
# port and keep the block's crossing exceptions and clock edges out of it.
create_clock -name static -period 40.0
foreach name $pins {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} { utl::error FLW 80 "no input port $name" }
  unset_case_analysis $port
  set_input_delay -clock static 0.0 $port
}
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks static]
set_min_delay 0.0 -ignore_clock_latency -from [get_clocks static]

# arrivals at the slow corner
set rows {}
foreach name $pins {
  set groups {}
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports $name] -path_delay $side -scenes slow \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_property $end endpoint]
      set cell [get_property [$pin instance] ref_name]
      set clock [$end target_clk]
      if {$clock eq "NULL"} {
        if {[string match sg13g2_antenna* $cell]} continue
        utl::error FLW 85 "$name reaches [get_full_name $pin] ($cell), which no clock captures"
      }
      set kind [get_property $pin lib_pin_name]
      if {$cell eq $kit_clock_gate} { set kind "$kind, clock gate" }
      set key [list $kind [get_name $clock]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {$side eq "max"} { set arrival [list $arrival [expr {40.0 - [sta::time_sta_ui [$end slack]]}]] }
      dict set groups $key $side [get_full_name $pin] $arrival
    }
  }
  if {![dict size $groups]} { utl::error FLW 81 "$name reaches no register" }

  # arcs in the hand-off views
  set arcs 0
  set libs [glob -nocomplain $views/${design_top}_*_*.lib]
  if {[llength $libs] != 4} { utl::error FLW 82 "$views holds [llength $libs] Liberty views, not 4" }
  foreach lib $libs {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp "pin\\(\"$name\"\\) \\{(.*?)\n    \\}" $text -> body]} { utl::error FLW 83 "[file tail $lib] has no pin $name" }
    incr arcs [regexp -all {timing\(\)} $body]
  }

  foreach key [lsort [dict keys $groups]] {
    lassign $key kind clock
    set late [expr {[dict exists $groups $key max] ? [dict get $groups $key max] : {}}]
    set early [expr {[dict exists $groups $key min] ? [dict get $groups $key min] : {}}]
    if {[lsort [dict keys $late]] ne [lsort [dict keys $early]]} {
      utl::error FLW 84 "$name: the max and min paths to $kind on $clock end on different pins"
    }
    set worst [lindex [lsort -real -decreasing [lmap {pin times} $late {lindex $times 0}]] 0]
    set settled [lindex [lsort -real -decreasing [lmap {pin times} $late {lindex $times 1}]] 0]
    set best [lindex [lsort -real [dict values $early]] 0]
    lappend rows [list $name $kind $clock [dict size $late] [format "%.3f ns" $worst] [format "%.3f ns" $settled] \
      [format "%.3f ns" $best] $arcs]
  }
}

# table
set header [list Pin "Register pin" Clock Endpoints "Worst arrival" "With setup" "Best arrival" "View arcs"]
set widths [lmap column $header {string length $column}]
foreach row $rows {
  set widths [lmap width $widths text $row {expr {max($width, [string length $text])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $rule
puts [string trimright [join [lmap width $widths text $header {format "%-*s" $width $text}] "  "]]
puts $rule
foreach row $rows {
  puts [string trimright [join [lmap width $widths text $row {format "%-*s" $width $text}] "  "]]
}
puts $rule
