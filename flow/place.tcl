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

# A register that takes its D straight from a macro output goes beside that pin,
# just outside the macro's halo on the pin's side, and detailed placement then
# legalizes it. Route-8 left tip bank 3's A_DOUT[63] driving 65.1 fF against the
# 64x64 macro's 64 fF limit, since global placement had put its capture register
# on the far side of the bank, in the channel above it, with the report logic.
# Registers that would overlap at one pin pitch are staggered over rows.
proc macro_pin_side {pin_box macro_box} {
  set distances [list \
    south [expr {abs([$pin_box yMin] - [$macro_box yMin])}] \
    north [expr {abs([$macro_box yMax] - [$pin_box yMax])}] \
    west [expr {abs([$pin_box xMin] - [$macro_box xMin])}] \
    east [expr {abs([$macro_box xMax] - [$pin_box xMax])}]]
  set side south
  set best ""
  foreach {name distance} $distances {
    if {$best eq "" || $distance < $best} { set side $name; set best $distance }
  }
  return $side
}

proc place_macro_captures {} {
  set block [flow_block]
  set halo [flow_micron $::macro_halo]
  set gap [flow_micron $::place_capture_gap]
  set row_height [flow_micron 3.78]
  set captures {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal] || ![flow_is_macro [$driver getInst]]} continue
      lappend captures [list $inst $driver]
    }
  }
  # per macro and side, ordered along the edge, so neighbours take alternate rows
  set sides {}
  foreach entry $captures {
    lassign $entry inst driver
    set macro [$driver getInst]
    set side [macro_pin_side [$driver getBBox] [$macro getBBox]]
    dict lappend sides "[$macro getName] $side" $entry
  }
  set moved 0
  dict for {key entries} $sides {
    lassign $key macro_name side
    set macro_box [[$block findInst $macro_name] getBBox]
    set along [expr {$side in {south north}} ? 0 : 1]
    set keyed {}
    foreach entry $entries {
      set box [[lindex $entry 1] getBBox]
      lappend keyed [list [expr {$along ? [$box yMin] : [$box xMin]}] $entry]
    }
    set index 0
    foreach item [lsort -integer -index 0 $keyed] {
      lassign [lindex $item 1] inst driver
      set master [$inst getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      set pin [$driver getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set row [expr {$index % $::place_capture_rows}]
      set step [expr {$row * ($along ? $width + $gap : $row_height)}]
      switch $side {
        south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro_box yMin] - $halo - $gap - $height - $step}] }
        north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro_box yMax] + $halo + $gap + $step}] }
        west  { set x [expr {[$macro_box xMin] - $halo - $gap - $width - $step}]; set y [expr {$pin_y - $height / 2}] }
        east  { set x [expr {[$macro_box xMax] + $halo + $gap + $step}]; set y [expr {$pin_y - $height / 2}] }
      }
      $inst setLocation $x $y
      incr index
      incr moved
    }
  }
  utl::info FLW 31 "Placement: $moved registers that capture macro outputs placed beside their pins."
}

set arguments [list -density $place_density -pad_left $place_pad -pad_right $place_pad]
if {$place_timing_driven} { lappend arguments -timing_driven }
if {$place_routability_driven} { lappend arguments -routability_driven }
global_placement {*}$arguments
place_macro_captures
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
