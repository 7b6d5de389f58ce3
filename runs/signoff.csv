name,figure,value
ulta_site,bench_cycles,12414
ulta_site,bench_site_words_checked,12378
ulta_site,cell_area_um2,238276
ulta_site,core_area_um2,651344
ulta_site,die_area_um2,686562
ulta_site,excepted_endpoints,0
ulta_site,exceptions,3
ulta_site,hold_slack_ns,0.05684
ulta_site,period_ns,8.138
ulta_site,power_mw,27.0169
ulta_site,setup_slack_ns,0.30746
ulta_site,synth_cells,12300
ulta_site,timed_endpoints,8850
ulta_site,wire_length_um,522054
ulta_site-release_2_0,bench_cycles,12414
ulta_site-release_2_0,bench_site_words_checked,12378
ulta_site-release_2_0,cell_area_um2,227471
ulta_site-release_2_0,core_area_um2,651344
ulta_site-release_2_0,die_area_um2,686562
ulta_site-release_2_0,excepted_endpoints,2360
ulta_site-release_2_0,exceptions,5
ulta_site-release_2_0,hold_slack_ns,0.078971
ulta_site-release_2_0,max_delays_ns,4.138
ulta_site-release_2_0,period_ns,8.138
ulta_site-release_2_0,power_mw,21.9834
ulta_site-release_2_0,setup_slack_ns,0.306993
ulta_site-release_2_0,synth_cells,12626
ulta_site-release_2_0,timed_endpoints,8862
ulta_site-release_2_0,wire_length_um,528318
ulta_top,bench_corr_lanes,1
ulta_top,bench_cycles,59049
ulta_top,bench_latency_cycles,22
ulta_top,bench_update_cycles,26624
ulta_top,cell_area_um2,428819
ulta_top,core_area_um2,4.23023e+06
ulta_top,die_area_um2,4.30094e+06
ulta_top,excepted_endpoints,4590
ulta_top,exceptions,16
ulta_top,hold_slack_ns,0.086336
ulta_top,latency_spread_cycles,0
ulta_top,loop_overhead_cycles,1280
ulta_top,max_delays_ns,8.138
ulta_top,period_ns,8.138
ulta_top,power_mw,258.432
ulta_top,setup_slack_ns,0.297761
ulta_top,synth_cells,17796
ulta_top,timed_endpoints,17138
ulta_top,wire_length_um,1.73025e+06
ulta_top-release_1_2,bench_corr_lanes,1
ulta_top-release_1_2,bench_cycles,59049
ulta_top-release_1_2,bench_latency_cycles,22
ulta_top-release_1_2,bench_update_cycles,26624
ulta_top-release_1_2,cell_area_um2,428819
ulta_top-release_1_2,core_area_um2,4.23023e+06
ulta_top-release_1_2,die_area_um2,4.30094e+06
ulta_top-release_1_2,excepted_endpoints,4606
ulta_top-release_1_2,exceptions,16
ulta_top-release_1_2,hold_slack_ns,0.087118
ulta_top-release_1_2,latency_spread_cycles,0
ulta_top-release_1_2,loop_overhead_cycles,1280
ulta_top-release_1_2,max_delays_ns,8.138
ulta_top-release_1_2,period_ns,8.138
ulta_top-release_1_2,power_mw,258.446
ulta_top-release_1_2,setup_slack_ns,0.022179
ulta_top-release_1_2,synth_cells,17682
ulta_top-release_1_2,timed_endpoints,17186
ulta_top-release_1_2,wire_length_um,1.74809e+06
ulta_top-release_2_0,bench_corr_lanes,1
ulta_top-release_2_0,bench_cycles,59049
ulta_top-release_2_0,bench_latency_cycles,22
ulta_top-release_2_0,bench_update_cycles,26624
ulta_top-release_2_0,cell_area_um2,403757
ulta_top-release_2_0,core_area_um2,4.23023e+06
ulta_top-release_2_0,die_area_um2,4.30094e+06
ulta_top-release_2_0,excepted_endpoints,4618
ulta_top-release_2_0,exceptions,17
ulta_top-release_2_0,hold_slack_ns,0.092172
ulta_top-release_2_0,latency_spread_cycles,0
ulta_top-release_2_0,loop_overhead_cycles,1280
ulta_top-release_2_0,max_delays_ns,12.138
ulta_top-release_2_0,period_ns,8.138
ulta_top-release_2_0,power_mw,229.572
ulta_top-release_2_0,setup_slack_ns,0.392652
ulta_top-release_2_0,synth_cells,17818
ulta_top-release_2_0,timed_endpoints,17190
ulta_top-release_2_0,wire_length_um,1.654e+06
