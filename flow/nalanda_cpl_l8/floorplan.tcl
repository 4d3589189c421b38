# macros
lassign [flow_core] core_x0 core_y0 core_x1 core_y1
proc snap {value step origin} { return [expr {$origin + $step * round(($value - $origin) / $step)}] }
proc put_macro {inst x y orient} {
  set x [snap $x $::site_width $::core_x0]
  set y [snap $y $::row_height $::core_y0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set halo [flow_micron $::macro_halo]
  $inst setHalo $halo $halo $halo $halo 0
  return [list $x $y [expr {$x + [flow_um [[$inst getMaster] getWidth]]}] [expr {$y + [flow_um [[$inst getMaster] getHeight]]}]]
}

# north-west band, pins facing south to the labeler
set x [expr {$core_x0 + $macro_halo}]
set y [expr {$core_y1 - $macro_halo - $table_height}]
foreach inst [flow_find_insts {*u_prev_row* *u_merge_table*}] {
  set box [put_macro $inst $x $y R0]
  set x [expr {[lindex $box 2] + 2 * $macro_halo}]
}
set north_west_east [expr {$x - $macro_halo}]
set north_west_bottom [expr {$y - $macro_halo}]

# south-west band, mirrored so that the pins face north
set x [expr {$core_x0 + $macro_halo}]
set y [expr {$core_y0 + $macro_halo}]
foreach inst [flow_find_insts {*u_stats_lo* *u_stats_hi*}] {
  set box [put_macro $inst $x $y MX]
  set x [expr {[lindex $box 2] + 2 * $macro_halo}]
}
set south_west_top [expr {[lindex $box 3] + $macro_halo}]

# lane area from the synthesis counts, flops taken as their scan twins
package require json
set stream [open $reports/synth_stat_units.json]
set statistics [json::json2dict [read $stream]]
close $stream
set lane_area {}
dict for {module facts} [dict get $statistics modules] {
  if {![regexp $lane_regexp $module -> lane]} continue
  set area 0.0
  dict for {type count} [dict get $facts num_cells_by_type] {
    if {[dict exists $kit_scan_twins $type]} { set type [dict get $kit_scan_twins $type] }
    set master [$db findMaster $type]
    if {$master eq "NULL" || [$master isBlock]} continue
    set area [expr {$area + $count * [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
  dict set lane_area $lane $area
}
set lanes [dict size $lane_area]
set lanes_per_bank [expr {max(1, $lanes / 4)}]

# the rest of each channel's cells (L8-3): the registers that capture the
# bank's outputs outside the lanes, and a share of the reduction tree, whose
# first stage merges the channel's lanes
set reduce_area 0.0
dict for {module facts} [dict get $statistics modules] {
  if {![string match {*cpl_reduce*} $module]} continue
  dict for {type count} [dict get $facts num_cells_by_type] {
    if {[dict exists $kit_scan_twins $type]} { set type [dict get $kit_scan_twins $type] }
    set master [$db findMaster $type]
    if {$master eq "NULL" || [$master isBlock]} continue
    set reduce_area [expr {$reduce_area + $count * [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
}
proc capture_area {bank} {
  set area 0.0
  foreach iterm [$bank getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![scan_is_flop $inst] || [regexp $::lane_regexp [$inst getName]]} continue
      set master [$inst getMaster]
      if {[dict exists $::kit_scan_twins [$master getName]]} { set master [$::db findMaster [dict get $::kit_scan_twins [$master getName]]] }
      set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    }
  }
  return $area
}

# north-east stack: a channel under each bank. Its top rows, a band of
# lane_band_rows rows under the bank's halo, hold the registers that capture
# the bank's outputs beside their pins and what placement's legalizer moves
# out of the lane region; below the band, the lane region holds the bank's
# lane pair, grown by lane_growth, at lane_density_limit over whole rows. The
# region extends west until its rows hold that area; a channel beside the
# north-west band cannot pass it, so its region grows downwards instead. Edges
# lie on rows and sites: a region edge between rows stopped the detailed
# placer (signal 11 in its group placement)
proc row_floor {value} { return [expr {$::core_y0 + $::row_height * floor(($value - $::core_y0) / $::row_height + 1e-6)}] }
proc row_ceil {value} { return [expr {$::core_y0 + $::row_height * ceil(($value - $::core_y0) / $::row_height - 1e-6)}] }
proc site_floor {value} { return [expr {$::core_x0 + $::site_width * floor(($value - $::core_x0) / $::site_width + 1e-6)}] }
set bank_x [expr {$core_x1 - $bank_east_gap - $bank_width}]
set y [expr {$core_y1 - $macro_halo - $bank_height}]
set sizing [open $reports/floorplan_channels.txt w]
puts $sizing [format "%-6s %-8s %10s %10s %10s %10s %8s %8s %9s %8s" bank lanes "lanes um2" "captures" "tree" "grown" \
  "band" "rows" "width" density]
set channels {}
set bank 0
foreach inst [flow_find_insts {*u_tip_bank*}] {
  set box [put_macro $inst $bank_x $y R0]
  set area 0.0
  set members {}
  for {set lane [expr {$bank * $lanes_per_bank}]} {$lane < min($lanes, ($bank + 1) * $lanes_per_bank)} {incr lane} {
    lappend members $lane
    set area [expr {$area + [dict get $lane_area $lane]}]
  }
  set lanes_only $area
  set captures [capture_area $inst]
  set tree [expr {$reduce_area / 4}]
  set grown [expr {$lanes_only * $lane_growth}]
  set band_top [row_floor [expr {[lindex $box 1] - $macro_halo}]]
  set top [expr {$band_top - $lane_band_rows * $row_height}]
  set halos [expr {($bank < 3 ? 2 : 1) * $macro_halo}]
  set bottom [row_ceil [expr {[lindex $box 1] - $bank_channel + ($bank < 3 ? $macro_halo : 0)}]]
  set west [site_floor [expr {$core_x1 - max($grown / $lane_density_limit / ($top - $bottom), $bank_width + $bank_east_gap)}]]
  if {$top > $north_west_bottom && $west < $north_west_east} {
    set west [expr {$north_west_east + $site_width}]
    set west [expr {$core_x0 + $site_width * ceil(($west - $core_x0) / $site_width)}]
    set bottom [row_floor [expr {$top - $grown / $lane_density_limit / ($core_x1 - $west)}]]
  }
  set height [expr {[lindex $box 1] - $bottom + ($bank < 3 ? $macro_halo : 0)}]
  set density [expr {$grown / (($core_x1 - $west) * ($top - $bottom))}]
  puts $sizing [format "%-6d %-8s %10.0f %10.0f %10.0f %10.0f %8d %8d %9.2f %7.1f%%" $bank [join $members ,] $lanes_only \
    $captures $tree $grown $lane_band_rows [expr {round(($top - $bottom) / $row_height)}] \
    [expr {$core_x1 - $west}] [expr {100 * $density}]]
  lappend channels [list $members $west $bottom $core_x1 $top]
  set y [expr {[lindex $box 1] - max($height, $bank_channel) - $bank_height}]
  incr bank
}
set stack_bottom [expr {$y + $bank_height}]
close $sizing
puts [exec cat $reports/floorplan_channels.txt]
set stream [open $flow_dir/2_floorplan.channels.tcl w]
puts $stream "set lane_channels [list $channels]"
close $stream

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: west, east below the stack, north between the bands; none south
# each edge takes its pins in the order of the pin order file, so that the
# order handed to the top does not change from run to run
set pin_order {}
foreach line [split [string trim [exec cat flow/$design/pin_order.txt]] "\n"] {
  lassign $line edge name
  if {[[flow_block] findBTerm $name] eq "NULL"} { utl::error FLW 60 "pin_order.txt names $name, which is no port." }
  dict lappend pin_order $edge $name
}
set ordered [concat {*}[dict values $pin_order]]
foreach bterm [[flow_block] getBTerms] {
  if {[lsearch -exact $ordered [$bterm getName]] < 0} { utl::error FLW 61 "Port [$bterm getName] is not in pin_order.txt." }
}
if {[llength $ordered] != [llength [lsort -unique $ordered]]} { utl::error FLW 62 "pin_order.txt names a port twice." }

set west_low [expr {$south_west_top + $macro_halo}]
set west_high [expr {$north_west_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [dict get $pin_order west] -region left:$west_low-$west_high -group -order
set east_high [expr {$stack_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [dict get $pin_order east] -region right:[expr {$core_y0 + 40}]-$east_high -group -order
set north_low [expr {$north_west_east + $macro_halo}]
set north_high [expr {$bank_x - 2 * $macro_halo}]
set_io_pin_constraint -pin_names [dict get $pin_order north] -region top:$north_low-$north_high -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing \
  -exclude bottom:*

