source flow/common.tcl
source flow/scan.tcl

flow_load $flow_dir/2_floorplan.odb

buffer_ports -inputs -outputs

set arguments [list -density $place_density -pad_left $place_pad -pad_right $place_pad]
if {$place_timing_driven} { lappend arguments -timing_driven }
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
