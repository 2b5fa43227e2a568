name,figure,value
bws_slice,bench_link_cycles,192
bws_slice,bench_refresh_cycles,136
bws_slice,bench_virus_from_ns,2189
bws_slice,bench_virus_to_ns,2305
bws_slice,cell_area_um2,3617.76
bws_slice,core_area_um2,10945.5
bws_slice,die_area_um2,11622
bws_slice,excepted_endpoints,0
bws_slice,exceptions,4
bws_slice,hold_slack_ns,0.014182
bws_slice,period_ns,0.909
bws_slice,power_mw,26.5499
bws_slice,setup_slack_ns,0.065762
bws_slice,synth_cells,19029
bws_slice,timed_endpoints,20792
bws_slice,wire_length_um,130906
bws_slice_2lane,bench_link_cycles,192
bws_slice_2lane,bench_refresh_cycles,264
bws_slice_2lane,bench_virus_from_ns,2189
bws_slice_2lane,bench_virus_to_ns,2305
bws_slice_2lane,cell_area_um2,2781.73
bws_slice_2lane,core_area_um2,9279.88
bws_slice_2lane,die_area_um2,9891.07
bws_slice_2lane,excepted_endpoints,0
bws_slice_2lane,exceptions,4
bws_slice_2lane,hold_slack_ns,0.01367
bws_slice_2lane,period_ns,0.909
bws_slice_2lane,power_mw,22.0302
bws_slice_2lane,setup_slack_ns,0.070539
bws_slice_2lane,synth_cells,13810
bws_slice_2lane,timed_endpoints,17594
bws_slice_2lane,wire_length_um,102036
bws_top,bench_link_cycles,192
bws_top,bench_refresh_cycles,136
bws_top,bench_slot_latency_cycles,6
bws_top,bench_virus_from_ns,7629
bws_top,bench_virus_to_ns,7746
bws_top,cell_area_um2,1803.87
bws_top,core_area_um2,124104
bws_top,die_area_um2,126914
bws_top,excepted_endpoints,24
bws_top,exceptions,8
bws_top,hold_slack_ns,0.014764
bws_top,max_delays_ns,0.909
bws_top,period_ns,0.909
bws_top,power_mw,215.134
bws_top,setup_slack_ns,0.05864
bws_top,synth_cells,6974
bws_top,timed_endpoints,11222
bws_top,wire_length_um,148055
bws_top_2lane,bench_link_cycles,192
bws_top_2lane,bench_refresh_cycles,264
bws_top_2lane,bench_slot_latency_cycles,6
bws_top_2lane,bench_virus_from_ns,7629
bws_top_2lane,bench_virus_to_ns,7746
bws_top_2lane,cell_area_um2,1756.89
bws_top_2lane,core_area_um2,106664
bws_top_2lane,die_area_um2,109408
bws_top_2lane,excepted_endpoints,24
bws_top_2lane,exceptions,8
bws_top_2lane,hold_slack_ns,0.014792
bws_top_2lane,max_delays_ns,0.909
bws_top_2lane,period_ns,0.909
bws_top_2lane,power_mw,178.822
bws_top_2lane,setup_slack_ns,0.057839
bws_top_2lane,synth_cells,6974
bws_top_2lane,timed_endpoints,11222
bws_top_2lane,wire_length_um,132416
