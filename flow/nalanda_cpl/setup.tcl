set design_top nalanda_cpl
set thread_count 8

# synthesis: the top's children and these modules are counted apart
set synth_units {cpl_lane cpl_solver cpl_reduce}
set synth_period_ps 8695
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set synth_adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# floorplan
set floorplan_utilisation 0.47
set floorplan_utilisation_tolerance 0.03
set floorplan_aspect 1.6
# the outline derived at RTL freeze (commit 667ad69) stays for later netlists, so the
# abstract and pin positions hold; an empty list derives it again
set floorplan_core {2211.36 1383.48}
set floorplan_margin 10.0
set pin_spacing 2.0
set macro_halo 20.0
set bank_east_gap 100.0
set bank_channel 160.0
set lane_density_limit 0.65
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set pdn_rail_width 0.44
set pdn_top_width 2.2
set pdn_top_pitch 75.6
set pdn_top_offset 13.6
set pdn_macro_width 2.2
set pdn_macro_pitch 30.0

# placement
set place_density 0.60
set place_timing_driven 1
# the lane cluster at the bank channel mouths overflowed global routing by one
# track after repair, so placement spreads cells where its congestion estimate is high
set place_routability_driven 1
set place_pad 1
set place_lane_regions 0
set place_lane_region_type INCLUSIVE
# registers that capture macro outputs sit this far outside the macro's halo,
# in as many rows as a 16.8 um scan flop needs at the 64x64 macro's 11.2 um pin pitch
set place_capture_gap 1.0
set place_capture_rows 2

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffer sg13g2_buf_8
set cts_leaf_reach 100.0

# timing repair
set repair_setup_margin 0.0
set repair_hold_margin 0.10
# delay cell for endpoints that the ECO judges on extraction, and the setup
# slack that an endpoint must have to take one
set eco_hold_cell sg13g2_dlygate4sd3_1
set eco_hold_setup_room 2.0
set repair_max_utilisation 80
# percent of the slew and capacitance limits kept free by repair_design
set repair_slew_margin 10
set repair_cap_margin 10
set repair_groute_rounds 2

# routing
set route_layer_min Metal1
set route_layer_signal_min Metal2
set route_layer_max Metal5
# 0.65 on Metal2 and 0.5 on Metal3 kept overflow through 100 extra global-route
# iterations at 56k cells. At 0.45 and 0.35 the router cleared its overflow by
# detours of up to 2 mm, clock nets inside a lane's tree among them, so it gets
# more of each layer; detailed routing had cleared 2,830 markers at 0.45
set route_layer_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.10 Metal5 0.10}
set route_track_pitch {x 0.48 y 0.42}
set antenna_ratio_margin 30
set antenna_route_rounds 2
# the ECO's router stops after this many iterations; markers left then send
# their nets back for another round, at most ECO_RIP_ROUNDS times (Makefile)
set eco_route_iterations 6

# scan
set scan_chains {
  core_clk {
    inputs  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  }
  ring_clk {
    inputs  {scan_ring_in}
    outputs {scan_ring_out}
  }
}

# floorplan objects, found by name
set macro_groups {
  north_west {pattern {*u_prev_row* *u_merge_table*} orient R0}
  south_west {pattern {*u_stats_lo* *u_stats_hi*} orient MX}
  north_east {pattern {*u_tip_bank0* *u_tip_bank1* *u_tip_bank2* *u_tip_bank3*} orient R0}
}
set lane_regexp {u_lane(?:_|\\?\[)(\d+)}
set lane_growth 1.15
set pin_groups {
  west  {west_*}
  east  {east_* rpt_*}
  north {core_clk core_rst_n ring_clk ring_rst_n ring_* scan_* test_mode}
}
