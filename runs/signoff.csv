name,figure,value
pte_port,bench_data_latency_cycles,6
pte_port,bench_grant_latency_cycles,8
pte_port,bench_grant_rate_pct,100
pte_port,bench_idle_end_ns,5862.4
pte_port,bench_idle_start_ns,2923.4
pte_port,bench_landed_gbps,427
pte_port,bench_load_end_ns,4260.7
pte_port,bench_load_start_ns,1320.7
pte_port,bench_occupancy_latency_cycles,3
pte_port,cell_area_um2,8798.24
pte_port,core_area_um2,17904.7
pte_port,die_area_um2,18281.7
pte_port,excepted_endpoints,0
pte_port,exceptions,3
pte_port,hold_slack_ns,0.008266
pte_port,period_ns,1.176
pte_port,power_mw,44.9821
pte_port,setup_slack_ns,0.005056
pte_port,synth_cells,58115
pte_port,timed_endpoints,49581
pte_port,wire_length_um,509908
pte_top,bench_data_latency_cycles,6
pte_top,bench_grant_latency_cycles,8
pte_top,bench_grant_rate_pct,100
pte_top,bench_idle_end_ns,5862.4
pte_top,bench_idle_start_ns,2923.4
pte_top,bench_landed_gbps,427
pte_top,bench_load_end_ns,4260.7
pte_top,bench_load_start_ns,1320.7
pte_top,bench_occupancy_latency_cycles,3
pte_top,cell_area_um2,4428.3
pte_top,core_area_um2,96160.1
pte_top,die_area_um2,97504.5
pte_top,excepted_endpoints,188
pte_top,exceptions,9
pte_top,hold_slack_ns,0.006967
pte_top,max_delays_ns,1.176
pte_top,period_ns,1.176
pte_top,power_mw,193.422
pte_top,setup_slack_ns,0
pte_top,synth_cells,15337
pte_top,timed_endpoints,37436
pte_top,wire_length_um,461321
