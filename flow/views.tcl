source flow/common.tcl

set view $::env(VIEW)
set out $::env(VIEW_OUT)
file mkdir $out
set database $flow_dir/6_final.odb

proc views_read_corner {corner} {
  define_corners $corner
  foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
}

# a constraint's arguments with each object list given by its names
proc views_names {arguments} {
  set named {}
  foreach argument $arguments {
    set kinds [lsort -unique [lmap object $argument {
      expr {[regexp {^_[0-9a-f]+_p_(Port|Pin|Clock)$} $object -> kind] ? $kind : ""}
    }]]
    switch -- $kinds {
      Port { lappend named "\[get_ports {[lmap object $argument {get_full_name $object}]}\]" }
      Pin { lappend named "\[get_pins {[lmap object $argument {get_full_name $object}]}\]" }
      Clock { lappend named "\[get_clocks {[lmap object $argument {get_name $object}]}\]" }
      default { lappend named $argument }
    }
  }
  return $named
}

switch -- $view {
  lef {
    views_read_corner slow
    read_db $database
    write_abstract_lef -bloat_occupied_layers $flow_dir/reports/handoff_abstract.lef
    # what each signal pin meets inside the block, and every shape of its
    # net, from which flow/lef_antenna.py works out the pin's antenna values
    set ports [open $flow_dir/reports/handoff_ports.txt w]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach bterm [[flow_block] getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} { continue }
      set net [$bterm getNet]
      puts $ports "pin [$bterm getName] [$bterm getIoType]"
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set box [$iterm getBBox]
        puts $ports "  cell [[$mterm getMaster] getName] [$mterm getName] [$mterm getIoType] $layer\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
      foreach pin_shape [$bterm getBPins] {
        foreach box [$pin_shape getBoxes] {
          puts $ports "  port [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} { utl::error FLW 44 "pin [$bterm getName] has no routed net" }
      set shapes [odb::dbWirePathItr]
      $shapes begin $wire
      set vias 0
      while {[$shapes getNextPath $path]} {
        while {[$shapes getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia]} {
            puts $ports "  wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
          set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
          incr vias
          foreach box [$via getBoxes] {
            puts $ports "  via $vias [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]\
              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]"
          }
        }
      }
    }
    close $ports
  }
  lib {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    if {$mode ni {func shift}} { utl::error FLW 42 "VIEW_MODE must be func or shift, not $mode" }
    if {$corner ni {slow fast}} { utl::error FLW 40 "VIEW_CORNER must be slow or fast, not $corner" }
    # Load exactly one corner here. With both corners loaded, the fast view
    # takes the slow corner's clock-to-output delays and hides hold misses at
    # the top.
    views_read_corner $corner
    read_db $database
    # The constraints at the block's edge are recorded as they are read, for
    # the top constraints below. The driver that they assume at each input is
    # recorded but not applied, so the model's input arcs start at the pin and
    # the top's own driver is not counted twice.
    set ::boundary {}
    set recorded {
      create_clock set_propagated_clock set_clock_uncertainty set_case_analysis
      set_input_delay set_output_delay set_load set_driving_cell
    }
    foreach command $recorded {
      rename ::$command ::views_$command
      proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::boundary [list COMMAND {*}[views_names $args]]
        if {"COMMAND" ne "set_driving_cell"} { return [::views_COMMAND {*}$args] }
      }]
    }
    set ::clock_tree_built 1
    flow_read_sdc $mode
    foreach command $recorded {
      rename ::$command {}
      rename ::views_$command ::$command
    }
    set spef $flow_dir/6_final.$corner.spef
    if {![file exists $spef]} { utl::error FLW 41 "no extracted parasitics at $spef" }
    read_spef -corner $corner $spef
    set name ${design_top}_${mode}_$corner
    write_timing_model -library_name $name -cell_name $design_top $out/$name.lib

    # supplies as pg_pin
    # OpenSTA writes VDD and VSS as signal inputs without arcs. They become
    # pg_pin groups at the library's own voltage, and every signal pin names
    # them as its supplies.
    set stream [open $out/$name.lib]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
      utl::error FLW 45 "$name.lib has no nom_voltage"
    }
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      set group "(\n\[ \]+)pin\\(\"$supply\"\\) \\{\n\[^\}\]*\\}"
      set replacement "\\1pg_pin(\"$supply\") {\\1  voltage_name : $supply;\\1  pg_type : $type;\\1}"
      if {[regsub $group $text $replacement text] != 1} {
        utl::error FLW 46 "$name.lib has no single pin $supply to turn into a pg_pin"
      }
    }
    regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
    regsub -all -line {^([ ]*)(direction : (input|output);)$} $text \
      "\\1\\2\n\\1related_power_pin : VDD;\n\\1related_ground_pin : VSS;" text
    set stream [open $out/$name.lib w]
    puts -nonewline $stream $text
    close $stream

    # top constraints
    # The block's budgets are taken from the mean clock arrival at its
    # registers, which the model folds into its arcs. At the top the clock
    # arrives at the block's pin, so every input delay grows and every output
    # delay shrinks by that mean arrival. The clocks stay propagated, since
    # with ideal clocks OpenSTA takes the model's clock tree out of its arcs.
    set latency {}
    foreach clock [all_clocks] {
      dict set latency [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }
    set stream [open $out/$name.top.sdc w]
    puts $stream "# written by flow/views.tcl for $name.lib, with the mean clock arrival at the block's registers"
    dict for {clock time} $latency { puts $stream "# $clock [format %.3f $time] ns" }
    foreach entry $::boundary {
      set command [lindex $entry 0]
      set words {}
      set clock {}
      set delay {}
      set arguments [lrange $entry 1 end]
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$command in {set_input_delay set_output_delay} && $word in {-clock -reference_pin}} {
          incr index
          if {$word eq "-clock"} {
            set clock [lindex $arguments $index]
            regexp {\{(\S+)\}} $clock -> clock
            lappend words -clock $clock
          }
        } elseif {$command in {set_input_delay set_output_delay} && $delay eq "" && [string is double -strict $word]} {
          set delay $word
          lappend words @delay
        } else {
          lappend words $word
        }
      }
      if {$delay ne ""} {
        set shift [dict get $latency $clock]
        set moved [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
        set words [lreplace $words [lsearch $words @delay] [lsearch $words @delay] [format %.3f $moved]]
      }
      puts $stream "$command [join $words]"
    }
    close $stream
  }
  sdc {
    set mode $::env(VIEW_MODE)
    if {$mode ni {func shift}} { utl::error FLW 42 "VIEW_MODE must be func or shift, not $mode" }
    views_read_corner slow
    read_db $database
    set ::clock_tree_built 1
    flow_read_sdc $mode
    write_sdc -no_timestamp $out/$design_top.$mode.sdc
  }
  default {
    utl::error FLW 43 "VIEW must be lef, lib or sdc, not $view"
  }
}
