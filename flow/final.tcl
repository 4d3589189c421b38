source flow/common.tcl
source flow/extract.tcl

set ::clock_tree_built 1
flow_load $flow_dir/$::env(FLOW_FINAL_INPUT).odb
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

flow_extract $flow_dir/6_final
flow_read_extracted $flow_dir/6_final
flow_report_timing 6_final
report_power -corner slow > $reports/6_final.power.txt

# summary of the routed block
lassign [flow_areas] cell_area macro_area
lassign [flow_core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cells 0
set fillers 0
foreach inst [[flow_block] getInsts] {
  if {[[$inst getMaster] isFiller]} { incr fillers } elseif {![flow_is_macro $inst]} { incr cells }
}
set drc_report $reports/5_route.drc.rpt
if {$::env(FLOW_FINAL_INPUT) eq "5_eco" && [file exists $reports/5_eco.drc.rpt]} { set drc_report $reports/5_eco.drc.rpt }
set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
set summary [open $reports/6_final.summary.txt w]
puts $summary [format "core                %.1f x %.1f um (%.0f um2)" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area]
puts $summary [format "standard cells      %d (%.0f um2), fillers %d" $cells $cell_area $fillers]
puts $summary [format "macros              %.0f um2" $macro_area]
puts $summary [format "utilisation         %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "router markers      %d" $markers]
puts $summary [exec head -2 $reports/6_final.timing.txt]
close $summary
puts [exec cat $reports/6_final.summary.txt]
flow_plot_placement 6_final
