name,figure,value
nalanda_cpl,bench_cycles,120174
nalanda_cpl,bench_frames_dropped,0
nalanda_cpl,bench_lanes,4
nalanda_cpl,bench_passthrough_latency,6
nalanda_cpl,bench_pixel_rate,2
nalanda_cpl,bench_search_cycles,3656
nalanda_cpl,bench_search_passes,16
nalanda_cpl,bench_search_tips,512
nalanda_cpl,cell_area_um2,905819
nalanda_cpl,core_area_um2,3.05937e+06
nalanda_cpl,die_area_um2,3.13787e+06
nalanda_cpl,excepted_endpoints,2970
nalanda_cpl,exceptions,12
nalanda_cpl,hold_slack_ns,0.011044
nalanda_cpl,max_delays_ns,48.695
nalanda_cpl,passthrough_latency_spread,0
nalanda_cpl,period_ns,8.695
nalanda_cpl,power_mw,51.0065
nalanda_cpl,search_cycles_beyond_streaming,1608
nalanda_cpl,setup_slack_ns,0.208051
nalanda_cpl,synth_cells,56017
nalanda_cpl,timed_endpoints,26316
nalanda_cpl,wire_length_um,3.48228e+06
