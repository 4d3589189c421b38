# Hand-off views of the final database, one kind or corner per session:
#   VIEW=lef              abstract LEF of the block, without antenna values,
#                         and the cell pins that each signal pin meets
#   VIEW=lib  VIEW_CORNER=slow|fast   Liberty timing model at that corner, from
#                         its extracted parasitics, in functional mode
#   VIEW=sdc  VIEW_MODE=func|shift    the mode's constraints, written out whole
# Each Liberty view is written in a session that has loaded its own corner
# alone: with both corners loaded, the fast view would take the slow corner's
# clock-to-output delays and hide hold misses at the top.
source flow/common.tcl

set view $::env(VIEW)
set out $::env(VIEW_OUT)
file mkdir $out
set database $flow_dir/6_final.odb

proc views_read_corner {corner} {
  define_corners $corner
  foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
}

switch -- $view {
  lef {
    views_read_corner slow
    read_db $database
    write_abstract_lef -bloat_occupied_layers $flow_dir/reports/handoff_abstract.lef
    # what each signal pin meets inside the block, for the pins' antenna
    # values, which the abstract leaves out (flow/lef_antenna.py adds them)
    set ports [open $flow_dir/reports/handoff_ports.txt w]
    foreach bterm [[flow_block] getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} { continue }
      puts $ports "pin [$bterm getName] [$bterm getIoType]"
      foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        puts $ports "  [[$mterm getMaster] getName] [$mterm getName] [$mterm getIoType]"
      }
    }
    close $ports
  }
  lib {
    set corner $::env(VIEW_CORNER)
    if {$corner ni {slow fast}} { utl::error FLW 40 "VIEW_CORNER must be slow or fast, not $corner" }
    views_read_corner $corner
    read_db $database
    # the model's input arcs start at the pin itself: the driver that the
    # block's own constraints assume at each input would otherwise be counted
    # into every arc a second time at the top
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    flow_read_sdc func
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
    set spef $flow_dir/6_final.$corner.spef
    if {![file exists $spef]} { utl::error FLW 41 "no extracted parasitics at $spef" }
    read_spef -corner $corner $spef
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
      $out/${design_top}_$corner.lib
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
