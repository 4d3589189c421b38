source flow/common.tcl

flow_load $flow_dir/3_place.odb

# the kit's fanout limit of 8 holds on the clock nets too
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -repair_clock_nets
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.skew.txt
flow_report_timing 4_cts_before_repair

repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilisation
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

flow_report_timing 4_cts
flow_save 4_cts
