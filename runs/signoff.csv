name,figure,value
lovech_bpu,bench_cycles_per_block,96
lovech_bpu,bench_steady_from_ns,525
lovech_bpu,bench_steady_to_ns,3407.3
lovech_bpu,cell_area_um2,15615
lovech_bpu,core_area_um2,38189.6
lovech_bpu,die_area_um2,42995.5
lovech_bpu,excepted_endpoints,36416
lovech_bpu,exceptions,18
lovech_bpu,hold_slack_ns,0.00342
lovech_bpu,logic_power_mw,33.6184
lovech_bpu,max_delays_ns,0.833
lovech_bpu,period_ns,0.833
lovech_bpu,power_mw,167.022
lovech_bpu,setup_slack_ns,0.016292
lovech_bpu,synth_cells,85004
lovech_bpu,timed_endpoints,93383
lovech_bpu,wire_length_um,698898
lovech_bpu-eco1,bench_cycles_per_block,96
lovech_bpu-eco1,bench_steady_from_ns,625.5
lovech_bpu-eco1,bench_steady_to_ns,4081.5
lovech_bpu-eco1,cell_area_um2,15092.1
lovech_bpu-eco1,core_area_um2,38189.6
lovech_bpu-eco1,die_area_um2,42995.5
lovech_bpu-eco1,excepted_endpoints,36248
lovech_bpu-eco1,exceptions,18
lovech_bpu-eco1,hold_slack_ns,0.01142
lovech_bpu-eco1,max_delays_ns,1
lovech_bpu-eco1,period_ns,1
lovech_bpu-eco1,power_mw,142.753
lovech_bpu-eco1,setup_slack_ns,0.017901
lovech_bpu-eco1,synth_cells,82756
lovech_bpu-eco1,timed_endpoints,93039
lovech_bpu-eco1,wire_length_um,630810
lovech_bpu-eco2,bench_cycles_per_block,96
lovech_bpu-eco2,bench_steady_from_ns,625.5
lovech_bpu-eco2,bench_steady_to_ns,4081.5
lovech_bpu-eco2,cell_area_um2,14510.5
lovech_bpu-eco2,core_area_um2,38189.6
lovech_bpu-eco2,die_area_um2,42995.5
lovech_bpu-eco2,excepted_endpoints,36304
lovech_bpu-eco2,exceptions,18
lovech_bpu-eco2,hold_slack_ns,0.003123
lovech_bpu-eco2,logic_power_mw,27.2744
lovech_bpu-eco2,max_delays_ns,1
lovech_bpu-eco2,period_ns,1
lovech_bpu-eco2,power_mw,138.85
lovech_bpu-eco2,setup_slack_ns,0.020817
lovech_bpu-eco2,synth_cells,75566
lovech_bpu-eco2,timed_endpoints,93135
lovech_bpu-eco2,wire_length_um,649860
lovech_bpu_deep,bench_cycles_per_block,96
lovech_bpu_deep,bench_steady_from_ns,525
lovech_bpu_deep,bench_steady_to_ns,3407.3
lovech_bpu_deep,bench_windows_outstanding,16
lovech_bpu_deep,cell_area_um2,15937.7
lovech_bpu_deep,core_area_um2,49057.9
lovech_bpu_deep,die_area_um2,54486.6
lovech_bpu_deep,excepted_endpoints,37020
lovech_bpu_deep,exceptions,18
lovech_bpu_deep,hold_slack_ns,-0.011667
lovech_bpu_deep,logic_power_mw,34.652
lovech_bpu_deep,max_delays_ns,0.833
lovech_bpu_deep,period_ns,0.833
lovech_bpu_deep,power_mw,173.74
lovech_bpu_deep,setup_slack_ns,0.017846
lovech_bpu_deep,synth_cells,86692
lovech_bpu_deep,timed_endpoints,94921
lovech_bpu_deep,wire_length_um,752622
