name,figure,value
kerava_pfe,bench_cycles,16585
kerava_pfe,bench_fill_gap_head_latency_cycles,5
kerava_pfe,bench_fill_latency_cycles,4
kerava_pfe,bench_incompressible_bytes_per_cycle_per_lane,7.63
kerava_pfe,bench_lines_per_kcycle,310
kerava_pfe,bench_multi_demand_fill_latency_cycles,4
kerava_pfe,bench_readthrough_lines_per_kcycle,256
kerava_pfe,bench_same_cycle_fill_latency_cycles,6
kerava_pfe,bench_steady_end_ns,9634
kerava_pfe,bench_steady_start_ns,1258
kerava_pfe,cell_area_um2,16749.4
kerava_pfe,core_area_um2,39424.3
kerava_pfe,die_area_um2,41262.6
kerava_pfe,excepted_endpoints,145
kerava_pfe,exceptions,15
kerava_pfe,hold_slack_ns,0.008115
kerava_pfe,max_delays_ns,1.214
kerava_pfe,period_ns,0.714
kerava_pfe,power_mw,271.984
kerava_pfe,setup_slack_ns,0.022716
kerava_pfe,synth_cells,83978
kerava_pfe,timed_endpoints,190034
kerava_pfe,wire_length_um,1.12784e+06
kerava_pfe-lane_guard,bench_cycles,16585
kerava_pfe-lane_guard,bench_fill_gap_head_latency_cycles,5
kerava_pfe-lane_guard,bench_fill_latency_cycles,4
kerava_pfe-lane_guard,bench_incompressible_bytes_per_cycle_per_lane,7.63
kerava_pfe-lane_guard,bench_lines_per_kcycle,310
kerava_pfe-lane_guard,bench_multi_demand_fill_latency_cycles,4
kerava_pfe-lane_guard,bench_readthrough_lines_per_kcycle,256
kerava_pfe-lane_guard,bench_same_cycle_fill_latency_cycles,6
kerava_pfe-lane_guard,bench_steady_end_ns,9634
kerava_pfe-lane_guard,bench_steady_start_ns,1258
kerava_pfe-lane_guard,cell_area_um2,16873.1
kerava_pfe-lane_guard,core_area_um2,39424.3
kerava_pfe-lane_guard,die_area_um2,41262.6
kerava_pfe-lane_guard,excepted_endpoints,66
kerava_pfe-lane_guard,exceptions,13
kerava_pfe-lane_guard,hold_slack_ns,0.008292
kerava_pfe-lane_guard,max_delays_ns,1.214
kerava_pfe-lane_guard,period_ns,0.714
kerava_pfe-lane_guard,power_mw,271.678
kerava_pfe-lane_guard,setup_slack_ns,0.009478
kerava_pfe-lane_guard,synth_cells,83714
kerava_pfe-lane_guard,timed_endpoints,189957
kerava_pfe-lane_guard,wire_length_um,1.12152e+06
kerava_pfe_6400,bench_cycles,16585
kerava_pfe_6400,bench_fill_gap_head_latency_cycles,5
kerava_pfe_6400,bench_fill_latency_cycles,4
kerava_pfe_6400,bench_incompressible_bytes_per_cycle_per_lane,7.63
kerava_pfe_6400,bench_lines_per_kcycle,310
kerava_pfe_6400,bench_multi_demand_fill_latency_cycles,4
kerava_pfe_6400,bench_readthrough_lines_per_kcycle,256
kerava_pfe_6400,bench_same_cycle_fill_latency_cycles,6
kerava_pfe_6400,bench_steady_end_ns,9634
kerava_pfe_6400,bench_steady_start_ns,1258
kerava_pfe_6400,cell_area_um2,16830.4
kerava_pfe_6400,core_area_um2,39424.3
kerava_pfe_6400,die_area_um2,41262.6
kerava_pfe_6400,excepted_endpoints,145
kerava_pfe_6400,exceptions,14
kerava_pfe_6400,hold_slack_ns,0.008353
kerava_pfe_6400,max_delays_ns,1.125
kerava_pfe_6400,period_ns,0.625
kerava_pfe_6400,power_mw,305.325
kerava_pfe_6400,setup_slack_ns,0.013647
kerava_pfe_6400,synth_cells,83978
kerava_pfe_6400,timed_endpoints,190034
kerava_pfe_6400,wire_length_um,1.14396e+06
