source flow/common.tcl

set ::clock_tree_built 1
flow_load $flow_dir/5_route.odb

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $flow_dir/5_eco.input.spef
