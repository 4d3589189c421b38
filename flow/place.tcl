source flow/common.tcl
source flow/scan.tcl

flow_load $flow_dir/2_floorplan.odb

buffer_ports -inputs -outputs

# each lane's cells are held in the channel under its bank. Only the flops keep
# the lane's name after synthesis, so a lane is its flops and the gates that feed
# them alone; gates that feed several lanes stay free.
proc lane_driver {net} {
  if {![info exists ::lane_drivers($net)]} {
    set ::lane_drivers($net) ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set ::lane_drivers($net) [$iterm getInst] }
    }
  }
  return $::lane_drivers($net)
}

proc lane_cone {flops} {
  set cone {}
  set queue $flops
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[info exists seen($inst)]} continue
    set seen($inst) 1
    lappend cone $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [lane_driver $net]
      if {$driver eq "" || [info exists seen($driver)] || [flow_is_macro $driver] || [scan_is_flop $driver]} continue
      if {[[$driver getMaster] getName] eq $::kit_clock_gate} continue
      lappend queue $driver
    }
  }
  return $cone
}

if {$place_lane_regions} {
  source $flow_dir/2_floorplan.channels.tcl
  set block [flow_block]
  array set lane_of {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst] && [regexp $lane_regexp [$inst getName] -> lane]} { lappend lane_flops($lane) $inst }
  }
  foreach lane [array names lane_flops] {
    foreach inst [lane_cone $lane_flops($lane)] {
      if {[info exists lane_of($inst)] && $lane_of($inst) != $lane} { set lane_of($inst) shared } else { set lane_of($inst) $lane }
    }
  }
  foreach channel $lane_channels {
    lassign $channel members x0 y0 x1 y1
    set region [odb::dbRegion_create $block lane_[join $members _]]
    $region setRegionType $place_lane_region_type
    odb::dbBox_create $region [flow_micron $x0] [flow_micron $y0] [flow_micron $x1] [flow_micron $y1]
    set group [odb::dbGroup_create $region lane_[join $members _]]
    set count 0
    foreach {inst lane} [array get lane_of] {
      if {$lane in $members} { $group addInst $inst; incr count }
    }
    utl::info FLW 30 [format "Lane region %s: %d cells in (%.1f %.1f) (%.1f %.1f)." [join $members ,] $count $x0 $y0 $x1 $y1]
  }
}


set arguments [list -density $place_density -pad_left $place_pad -pad_right $place_pad]
if {$place_timing_driven} { lappend arguments -timing_driven }
if {$place_routability_driven} { lappend arguments -routability_driven }
global_placement {*}$arguments
scan_stitch $scan_chains

estimate_parasitics -placement
repair_design

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
estimate_parasitics -placement

global_connect
flow_report_timing 3_place
flow_plot_placement 3_place
flow_save 3_place
