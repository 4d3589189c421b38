name,figure,value
nalanda_cpl,bench_cycles,120077
nalanda_cpl,bench_frames_dropped,0
nalanda_cpl,bench_lanes,4
nalanda_cpl,bench_passthrough_latency,6
nalanda_cpl,bench_pixel_rate,2
nalanda_cpl,bench_search_cycles,3513
nalanda_cpl,bench_search_passes,16
nalanda_cpl,bench_search_tips,512
nalanda_cpl,cell_area_um2,934772
nalanda_cpl,core_area_um2,3.05937e+06
nalanda_cpl,die_area_um2,3.13787e+06
nalanda_cpl,excepted_endpoints,2974
nalanda_cpl,exceptions,12
nalanda_cpl,hold_slack_ns,0.101075
nalanda_cpl,max_delays_ns,48.695
nalanda_cpl,passthrough_latency_spread,0
nalanda_cpl,period_ns,8.695
nalanda_cpl,power_mw,51.8291
nalanda_cpl,search_cycles_beyond_streaming,1465
nalanda_cpl,setup_slack_ns,0.148895
nalanda_cpl,synth_cells,56919
nalanda_cpl,timed_endpoints,26493
nalanda_cpl,wire_length_um,3.63018e+06
nalanda_cpl_eco,bench_cycles,120077
nalanda_cpl_eco,bench_frames_dropped,0
nalanda_cpl_eco,bench_lanes,4
nalanda_cpl_eco,bench_passthrough_latency,6
nalanda_cpl_eco,bench_pixel_rate,2
nalanda_cpl_eco,bench_search_cycles,3513
nalanda_cpl_eco,bench_search_passes,16
nalanda_cpl_eco,bench_search_tips,512
nalanda_cpl_eco,cell_area_um2,935113
nalanda_cpl_eco,core_area_um2,3.05937e+06
nalanda_cpl_eco,die_area_um2,3.13787e+06
nalanda_cpl_eco,excepted_endpoints,2982
nalanda_cpl_eco,exceptions,12
nalanda_cpl_eco,hold_slack_ns,0.101085
nalanda_cpl_eco,max_delays_ns,48.695
nalanda_cpl_eco,passthrough_latency_spread,0
nalanda_cpl_eco,period_ns,8.695
nalanda_cpl_eco,power_mw,51.826
nalanda_cpl_eco,search_cycles_beyond_streaming,1465
nalanda_cpl_eco,setup_slack_ns,0.154427
nalanda_cpl_eco,synth_cells,56919
nalanda_cpl_eco,timed_endpoints,26497
nalanda_cpl_eco,wire_length_um,3.63068e+06
nalanda_cpl_l8,bench_cycles,114249
nalanda_cpl_l8,bench_frames_dropped,0
nalanda_cpl_l8,bench_lanes,8
nalanda_cpl_l8,bench_passthrough_latency,6
nalanda_cpl_l8,bench_pixel_rate,2
nalanda_cpl_l8,bench_search_cycles,2489
nalanda_cpl_l8,bench_search_passes,16
nalanda_cpl_l8,bench_search_tips,512
nalanda_cpl_l8,cell_area_um2,1.11438e+06
nalanda_cpl_l8,core_area_um2,3.44391e+06
nalanda_cpl_l8,die_area_um2,3.52719e+06
nalanda_cpl_l8,excepted_endpoints,2998
nalanda_cpl_l8,exceptions,12
nalanda_cpl_l8,hold_slack_ns,0.105257
nalanda_cpl_l8,max_delays_ns,48.695
nalanda_cpl_l8,passthrough_latency_spread,0
nalanda_cpl_l8,period_ns,8.695
nalanda_cpl_l8,power_mw,53.0937
nalanda_cpl_l8,setup_slack_ns,0.312948
nalanda_cpl_l8,synth_cells,73235
nalanda_cpl_l8,timed_endpoints,29504
nalanda_cpl_l8,wire_length_um,4.36939e+06
