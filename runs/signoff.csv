name,figure,value
bws_slice,bench_link_cycles,192
bws_slice,bench_refresh_cycles,136
bws_slice,bench_virus_from_ns,2189
bws_slice,bench_virus_to_ns,2305
bws_slice,cell_area_um2,3879.96
bws_slice,core_area_um2,11373.8
bws_slice,die_area_um2,12067.1
bws_slice,excepted_endpoints,0
bws_slice,exceptions,4
bws_slice,hold_slack_ns,0.013131
bws_slice,period_ns,0.909
bws_slice,power_mw,28.6047
bws_slice,setup_slack_ns,0.074429
bws_slice,synth_cells,19988
bws_slice,timed_endpoints,22896
bws_slice,wire_length_um,135943
bws_slice_eco1,bench_link_cycles,192
bws_slice_eco1,bench_refresh_cycles,136
bws_slice_eco1,bench_virus_from_ns,2406
bws_slice_eco1,bench_virus_to_ns,2534
bws_slice_eco1,cell_area_um2,3781.51
bws_slice_eco1,core_area_um2,11278.6
bws_slice_eco1,die_area_um2,11968.2
bws_slice_eco1,excepted_endpoints,0
bws_slice_eco1,exceptions,4
bws_slice_eco1,hold_slack_ns,0.013975
bws_slice_eco1,period_ns,1
bws_slice_eco1,power_mw,26.8678
bws_slice_eco1,setup_slack_ns,0.065635
bws_slice_eco1,synth_cells,19673
bws_slice_eco1,timed_endpoints,22896
bws_slice_eco1,wire_length_um,132924
bws_slice_eco2,bench_link_cycles,192
bws_slice_eco2,bench_refresh_cycles,136
bws_slice_eco2,bench_virus_from_ns,2189
bws_slice_eco2,bench_virus_to_ns,2305
bws_slice_eco2,cell_area_um2,3879.96
bws_slice_eco2,core_area_um2,11373.8
bws_slice_eco2,die_area_um2,12067.1
bws_slice_eco2,excepted_endpoints,0
bws_slice_eco2,exceptions,4
bws_slice_eco2,hold_slack_ns,0.013131
bws_slice_eco2,period_ns,0.909
bws_slice_eco2,power_mw,28.6164
bws_slice_eco2,setup_slack_ns,0.074429
bws_slice_eco2,synth_cells,20191
bws_slice_eco2,timed_endpoints,22896
bws_slice_eco2,wire_length_um,136752
bws_top,bench_link_cycles,192
bws_top,bench_refresh_cycles,136
bws_top,bench_slot_latency_cycles,6
bws_top,bench_virus_from_ns,7629
bws_top,bench_virus_to_ns,7746
bws_top,cell_area_um2,1806.37
bws_top,core_area_um2,128589
bws_top,die_area_um2,131415
bws_top,excepted_endpoints,24
bws_top,exceptions,8
bws_top,hold_slack_ns,0.014691
bws_top,max_delays_ns,0.909
bws_top,period_ns,0.909
bws_top,power_mw,231.395
bws_top,setup_slack_ns,0.017265
bws_top,synth_cells,6974
bws_top,timed_endpoints,11222
bws_top,wire_length_um,149189
bws_top_eco1,bench_link_cycles,192
bws_top_eco1,bench_refresh_cycles,136
bws_top_eco1,bench_slot_latency_cycles,6
bws_top_eco1,bench_virus_from_ns,8393
bws_top_eco1,bench_virus_to_ns,8521
bws_top_eco1,cell_area_um2,1874.13
bws_top_eco1,core_area_um2,127592
bws_top_eco1,die_area_um2,130415
bws_top_eco1,excepted_endpoints,24
bws_top_eco1,exceptions,8
bws_top_eco1,hold_slack_ns,0.013585
bws_top_eco1,max_delays_ns,1
bws_top_eco1,period_ns,1
bws_top_eco1,power_mw,217.413
bws_top_eco1,setup_slack_ns,0.069929
bws_top_eco1,synth_cells,6878
bws_top_eco1,timed_endpoints,11222
bws_top_eco1,wire_length_um,147727
bws_top_eco2,bench_link_cycles,192
bws_top_eco2,bench_refresh_cycles,136
bws_top_eco2,bench_slot_latency_cycles,6
bws_top_eco2,bench_virus_from_ns,7629
bws_top_eco2,bench_virus_to_ns,7746
bws_top_eco2,cell_area_um2,1806.37
bws_top_eco2,core_area_um2,128589
bws_top_eco2,die_area_um2,131415
bws_top_eco2,excepted_endpoints,24
bws_top_eco2,exceptions,8
bws_top_eco2,hold_slack_ns,0.014691
bws_top_eco2,max_delays_ns,0.909
bws_top_eco2,period_ns,0.909
bws_top_eco2,power_mw,231.531
bws_top_eco2,setup_slack_ns,0.017285
bws_top_eco2,synth_cells,6974
bws_top_eco2,timed_endpoints,11222
bws_top_eco2,wire_length_um,149189
