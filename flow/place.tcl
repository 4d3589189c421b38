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

# an SRAM output whose loads lie far from it gets a buffer at its pin: the
# SRAM's own drive cannot be sized, and route-6 had tip bank 3's outputs
# driving 200 to 300 um of wire to the repair's buffers, up to 89.6 fF against
# the view's 64. The detailed placer puts each buffer on the row nearest its pin
proc place_macro_output_buffers {} {
  set block [flow_block]
  set master [[ord::get_db] findMaster $::place_macro_output_buffer]
  set reach [flow_micron $::place_macro_output_reach]
  set count 0
  foreach inst [$block getInsts] {
    if {![flow_is_macro $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} { utl::error FLW 31 "No pin shape for [$inst getName]/[[$iterm getMTerm] getName]." }
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [[$load getInst] getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} { set far 1 }
      }
      if {!$far} continue
      set buffer [odb::dbInst_create $block $master macro_out_$count]
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block macro_out_net_$count]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      incr count
    }
  }
  utl::info FLW 32 "Placement: $count SRAM outputs with loads beyond $::place_macro_output_reach um get a buffer at the pin."
}
place_macro_output_buffers

# long wires get repeaters, as at global routing
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_length

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
estimate_parasitics -placement

global_connect
flow_report_timing 3_place
flow_plot_placement 3_place
flow_save 3_place
