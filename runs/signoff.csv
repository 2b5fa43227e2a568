name,figure,value
bws_slice,bench_link_cycles,192
bws_slice,bench_refresh_cycles,136
bws_slice,bench_virus_from_ns,2189
bws_slice,bench_virus_to_ns,2305
bws_slice,cell_area_um2,3621.79
bws_slice,core_area_um2,10945.5
bws_slice,die_area_um2,11622
bws_slice,excepted_endpoints,0
bws_slice,exceptions,4
bws_slice,hold_slack_ns,0.013766
bws_slice,period_ns,0.909
bws_slice,power_mw,26.6245
bws_slice,setup_slack_ns,0.072395
bws_slice,synth_cells,18872
bws_slice,timed_endpoints,20796
bws_slice,wire_length_um,129748
bws_slice_2lane,bench_link_cycles,192
bws_slice_2lane,bench_refresh_cycles,264
bws_slice_2lane,bench_virus_from_ns,2189
bws_slice_2lane,bench_virus_to_ns,2305
bws_slice_2lane,cell_area_um2,2782.36
bws_slice_2lane,core_area_um2,9232.29
bws_slice_2lane,die_area_um2,9841.62
bws_slice_2lane,excepted_endpoints,0
bws_slice_2lane,exceptions,4
bws_slice_2lane,hold_slack_ns,0.011306
bws_slice_2lane,period_ns,0.909
bws_slice_2lane,power_mw,21.9386
bws_slice_2lane,setup_slack_ns,0.062754
bws_slice_2lane,synth_cells,13723
bws_slice_2lane,timed_endpoints,17598
bws_slice_2lane,wire_length_um,100429
bws_top,bench_link_cycles,192
bws_top,bench_refresh_cycles,136
bws_top,bench_slot_latency_cycles,6
bws_top,bench_virus_from_ns,7631
bws_top,bench_virus_to_ns,7747
bws_top,cell_area_um2,1796.74
bws_top,core_area_um2,124104
bws_top,die_area_um2,126914
bws_top,excepted_endpoints,8
bws_top,exceptions,8
bws_top,hold_slack_ns,0.014689
bws_top,max_delays_ns,0.909
bws_top,period_ns,0.909
bws_top,power_mw,215.594
bws_top,setup_slack_ns,0.059423
bws_top,synth_cells,6961
bws_top,timed_endpoints,11212
bws_top,wire_length_um,149555
bws_top_2lane,bench_link_cycles,192
bws_top_2lane,bench_refresh_cycles,264
bws_top_2lane,bench_slot_latency_cycles,6
bws_top_2lane,bench_virus_from_ns,7631
bws_top_2lane,bench_virus_to_ns,7747
bws_top_2lane,cell_area_um2,1791.11
bws_top_2lane,core_area_um2,106166
bws_top_2lane,die_area_um2,108908
bws_top_2lane,excepted_endpoints,8
bws_top_2lane,exceptions,8
bws_top_2lane,hold_slack_ns,0.014808
bws_top_2lane,max_delays_ns,0.909
bws_top_2lane,period_ns,0.909
bws_top_2lane,power_mw,178.144
bws_top_2lane,setup_slack_ns,0.061806
bws_top_2lane,synth_cells,6961
bws_top_2lane,timed_endpoints,11212
bws_top_2lane,wire_length_um,134360
