source flow/common.tcl
source flow/extract.tcl

set ::clock_tree_built 1
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
flow_load $flow_dir/[expr {$pass == 1 ? "5_route" : "5_eco"}].odb
flow_extract $flow_dir/5_eco.input
