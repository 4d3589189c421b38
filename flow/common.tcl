source flow/kit.tcl
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "nalanda_cpl"}]
source flow/$design/setup.tcl

set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : $thread_count}]

proc flow_read_libs {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
  }
}

# any STA warning while the constraints are read stops the run: an object that
# matches nothing would otherwise leave its paths quietly unconstrained
proc flow_read_sdc {{mode flow}} {
  set path constraints/$::design_top.$mode.sdc
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} { utl::error FLW 1 "$path: $message" }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "$path: [llength $warnings] STA warnings, first: [lindex $warnings 0]"
  }
}

# the platform's estimates read long nets 1.3 to 1.65 times lighter than the
# sign-off extraction at its maximum RC, so the estimates take that corner's
# 1.12 on every layer, Metal5 at Metal4's value and the sign-off's via resistance
proc flow_set_rc {} {
  source $::kit_platform/setRC.tcl
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.66454E-04
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.12 * $capacitance}]
  }
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.12 * 1.73072E-04}]
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.12 * 1.44812E-04}]
  foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 20.0E-3 }
  set_layer_rc -via TopVia1 -resistance 4.0E-3
  set_layer_rc -via TopVia2 -resistance 2.2E-3
}

proc flow_load {odb {mode flow}} {
  flow_read_libs
  read_db $odb
  flow_read_sdc $mode
  flow_set_rc
  set_dont_use $::kit_dont_use
}

proc flow_save {stage} {
  set path $::flow_dir/$stage.odb
  write_db $path.tmp
  file rename -force $path.tmp $path
}

proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_micron {value} {
  return [expr {int(round($value * [[flow_block] getDbUnitsPerMicron]))}]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc flow_is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc flow_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc flow_find_insts {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach inst [[flow_block] getInsts] {
      if {[flow_is_macro $inst] && [string match $pattern [$inst getName]]} { lappend matched [list [$inst getName] $inst] }
    }
    lappend found {*}[lmap entry [lsort -index 0 $matched] {lindex $entry 1}]
  }
  return $found
}

proc flow_core {} {
  set box [[flow_block] getCoreArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {flow_um $value}]
}

proc flow_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc flow_tns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

proc flow_report_timing {stage} {
  set path $::reports/$stage.timing.txt
  set summary {}
  foreach corner {slow fast} {
    lappend summary [format "%s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $corner \
      [flow_slack $corner max] [flow_tns $corner max] [flow_slack $corner min] [flow_tns $corner min]]
  }
  set stream [open $path w]
  puts $stream [join $summary "\n"]
  close $stream
  utl::redirectFileAppendBegin $path
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  puts [join $summary "\n"]
}

# a placement dump for flow/plot.py
proc flow_plot_placement {stage} {
  set path $::reports/$stage.placement.tsv
  set stream [open $path w]
  set die [[flow_block] getDieArea]
  puts $stream [join [list die - 0 0 [flow_um [$die xMax]] [flow_um [$die yMax]]] \t]
  foreach inst [[flow_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set kind [expr {[flow_is_macro $inst] ? "macro" : "cell"}]
    puts $stream [join [list $kind [$inst getName] [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]] \t]
  }
  set channels $::flow_dir/2_floorplan.channels.tcl
  if {[file exists $channels]} {
    source $channels
    foreach channel $lane_channels {
      lassign $channel members x0 y0 x1 y1
      puts $stream [join [list channel [join $members ,] $x0 $y0 $x1 $y1] \t]
    }
  }
  close $stream
  exec python3 flow/plot.py $path $::reports/$stage.placement.png
}
