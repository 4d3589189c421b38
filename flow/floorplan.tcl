source flow/common.tcl
source flow/scan.tcl

flow_read_libs
foreach lef [kit_lefs] { read_lef $lef }
read_verilog $flow_dir/1_synth.v
link_design $design_top
flow_read_sdc
flow_set_rc

# buffers from ABC go, and repair_design places its own later
remove_buffers
scan_swap

# core size from the synthesized area
set block [flow_block]
set db [ord::get_db]
lassign [flow_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $floorplan_utilisation}]
set site ""
foreach lib [$db getLibs] { if {[set found [$lib findSite $kit_site]] ne "NULL"} { set site $found } }
set site_width [flow_um [$site getWidth]]
set row_height [flow_um [$site getHeight]]
set core_width [expr {$site_width * round(sqrt($core_area * $floorplan_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $floorplan_aspect / $row_height)}]

source flow/$design/outline.tcl

set derivation [open $reports/floorplan_size.txt w]
puts $derivation [format "standard cells (scan flops, no ABC buffers)  %10.0f um2" $cell_area]
puts $derivation [format "macros                                       %10.0f um2" $macro_area]
puts $derivation [format "core at %.0f%% utilisation                    %10.0f um2" [expr {100 * $floorplan_utilisation}] $core_area]
puts $derivation [format "outline at %.1f:1                           %7.1f x %.1f um" $floorplan_aspect $core_width $core_height]
puts $derivation [format "floor from the macro plan                    %7.1f x %.1f um" $min_width $min_height]
if {$core_width < $min_width} { set core_width [expr {$site_width * ceil($min_width / $site_width)}] }
if {$core_height < $min_height} { set core_height [expr {$row_height * ceil($min_height / $row_height)}] }
if {[llength $floorplan_core]} {
  puts $derivation [format "derived                                      %7.1f x %.1f um" $core_width $core_height]
  lassign $floorplan_core core_width core_height
}
puts $derivation [format "core                                         %7.1f x %.1f um, %.1f%% utilisation" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $derivation
puts [exec cat $reports/floorplan_size.txt]

set margin_x [expr {$site_width * ceil($floorplan_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($floorplan_margin / $row_height)}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch [dict get $route_track_pitch x] -y_offset 0 -y_pitch [dict get $route_track_pitch y]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/$design/floorplan.tcl

# ties: one for each load
repair_tie_fanout -separation 5 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]
repair_tie_fanout -separation 5 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]

source flow/$design/pdn.tcl

lassign [flow_areas] cell_area macro_area
set utilisation [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
utl::info FLW 20 [format "Floorplan: core %.1f x %.1f um, utilisation %.1f%%." \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $utilisation}]]
flow_report_timing 2_floorplan
flow_save 2_floorplan
