source flow/common.tcl

set ::clock_tree_built 1
flow_load $flow_dir/5_route.odb
global_connect

# the database and DEF go out before extraction, which drops the router's patches
write_def $flow_dir/6_final.def
set views [open $flow_dir/6_final.views.txt w]
foreach lef [kit_lefs] { puts $views "lef $lef" }
foreach gds [kit_gds] { puts $views "gds $gds" }
puts $views "map $kit_platform/sg13g2.map"
puts $views "top $design_top"
close $views
write_verilog $flow_dir/6_final.v
flow_save 6_final

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
flow_report_timing 6_final
report_power -corner slow > $reports/6_final.power.txt
