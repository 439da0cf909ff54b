name,figure,value
kerava_pfe,bench_cycles,17765
kerava_pfe,bench_fill_gap_head_latency_cycles,5
kerava_pfe,bench_fill_latency_cycles,4
kerava_pfe,bench_incompressible_bytes_per_cycle_per_lane,6.45
kerava_pfe,bench_lines_per_kcycle,289
kerava_pfe,bench_multi_demand_fill_latency_cycles,4
kerava_pfe,bench_readthrough_lines_per_kcycle,249
kerava_pfe,bench_same_cycle_fill_latency_cycles,6
kerava_pfe,bench_steady_end_ns,10972
kerava_pfe,bench_steady_start_ns,1340
kerava_pfe,cell_area_um2,16388.3
kerava_pfe,core_area_um2,38820.1
kerava_pfe,die_area_um2,40644.4
kerava_pfe,hold_slack_ns,0.002516
kerava_pfe,period_ns,0.714
kerava_pfe,power_mw,267.857
kerava_pfe,setup_slack_ns,0.012701
kerava_pfe,synth_cells,81917
kerava_pfe,wire_length_um,1.12979e+06
