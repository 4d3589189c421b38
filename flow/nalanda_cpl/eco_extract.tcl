source flow/common.tcl
source flow/extract.tcl

set ::clock_tree_built 1
flow_load $flow_dir/5_route.odb
flow_extract $flow_dir/5_eco.input
