name,figure,value
pcu,bench_cycles,27843
pcu,bench_gaussian_interval,11
pcu,bench_mac_units,6
pcu,bench_node_interval,3
pcu,cell_area_um2,12174
pcu,core_area_um2,56745.8
pcu,die_area_um2,58880.8
pcu,excepted_endpoints,8
pcu,exceptions,6
pcu,gaussian_interval_over_target,0
pcu,hold_slack_ns,0.009081
pcu,max_delays_ns,1.25
pcu,period_ns,1.25
pcu,power_mw,63.4845
pcu,setup_slack_ns,0.05912
pcu,synth_cells,73892
pcu,timed_endpoints,58122
pcu,wire_length_um,620954
pcu-eco_a,bench_cycles,27843
pcu-eco_a,bench_gaussian_interval,11
pcu-eco_a,bench_mac_units,6
pcu-eco_a,bench_node_interval,3
pcu-eco_a,cell_area_um2,12174.6
pcu-eco_a,core_area_um2,56745.8
pcu-eco_a,die_area_um2,58880.8
pcu-eco_a,excepted_endpoints,8
pcu-eco_a,exceptions,6
pcu-eco_a,gaussian_interval_over_target,0
pcu-eco_a,hold_slack_ns,0.009081
pcu-eco_a,max_delays_ns,1.25
pcu-eco_a,period_ns,1.25
pcu-eco_a,power_mw,63.4845
pcu-eco_a,setup_slack_ns,0.05912
pcu-eco_a,synth_cells,72221
pcu-eco_a,timed_endpoints,58122
pcu-eco_a,wire_length_um,620976
pcu-eco_b,bench_cycles,27843
pcu-eco_b,bench_gaussian_interval,11
pcu-eco_b,bench_mac_units,6
pcu-eco_b,bench_node_interval,3
pcu-eco_b,cell_area_um2,12191.5
pcu-eco_b,core_area_um2,56745.8
pcu-eco_b,die_area_um2,58880.8
pcu-eco_b,excepted_endpoints,8
pcu-eco_b,exceptions,6
pcu-eco_b,gaussian_interval_over_target,0
pcu-eco_b,hold_slack_ns,0.004941
pcu-eco_b,max_delays_ns,1.25
pcu-eco_b,period_ns,1.25
pcu-eco_b,power_mw,63.5045
pcu-eco_b,setup_slack_ns,0.048695
pcu-eco_b,synth_cells,72463
pcu-eco_b,timed_endpoints,58146
pcu-eco_b,wire_length_um,630908
pcu_900,bench_cycles,27843
pcu_900,bench_gaussian_interval,11
pcu_900,bench_mac_units,6
pcu_900,bench_node_interval,3
pcu_900,cell_area_um2,12061.8
pcu_900,core_area_um2,56745.8
pcu_900,die_area_um2,58880.8
pcu_900,excepted_endpoints,8
pcu_900,exceptions,6
pcu_900,gaussian_interval_over_target,0
pcu_900,hold_slack_ns,0.008461
pcu_900,max_delays_ns,1.111
pcu_900,period_ns,1.111
pcu_900,power_mw,70.954
pcu_900,setup_slack_ns,0.043136
pcu_900,synth_cells,73883
pcu_900,timed_endpoints,58146
pcu_900,wire_length_um,632850
pcu_compact,bench_cycles,27843
pcu_compact,bench_gaussian_interval,11
pcu_compact,bench_mac_units,6
pcu_compact,bench_node_interval,3
pcu_compact,cell_area_um2,12073.7
pcu_compact,core_area_um2,47775.7
pcu_compact,die_area_um2,49735.3
pcu_compact,excepted_endpoints,8
pcu_compact,exceptions,6
pcu_compact,gaussian_interval_over_target,0
pcu_compact,hold_slack_ns,0.004321
pcu_compact,max_delays_ns,1.25
pcu_compact,period_ns,1.25
pcu_compact,power_mw,63.7572
pcu_compact,setup_slack_ns,0.049952
pcu_compact,synth_cells,72463
pcu_compact,timed_endpoints,58322
pcu_compact,wire_length_um,631134
pcu_compact-eco_c,bench_cycles,27843
pcu_compact-eco_c,bench_gaussian_interval,11
pcu_compact-eco_c,bench_mac_units,6
pcu_compact-eco_c,bench_node_interval,3
pcu_compact-eco_c,cell_area_um2,12155.4
pcu_compact-eco_c,core_area_um2,47775.7
pcu_compact-eco_c,die_area_um2,49735.3
pcu_compact-eco_c,excepted_endpoints,8
pcu_compact-eco_c,exceptions,6
pcu_compact-eco_c,gaussian_interval_over_target,0
pcu_compact-eco_c,hold_slack_ns,0.008462
pcu_compact-eco_c,max_delays_ns,1.25
pcu_compact-eco_c,period_ns,1.25
pcu_compact-eco_c,power_mw,64.1978
pcu_compact-eco_c,setup_slack_ns,0.057466
pcu_compact-eco_c,synth_cells,73139
pcu_compact-eco_c,timed_endpoints,58350
pcu_compact-eco_c,wire_length_um,643200
pcu_lp,bench_cycles,27843
pcu_lp,bench_gaussian_interval,11
pcu_lp,bench_mac_units,6
pcu_lp,bench_node_interval,3
pcu_lp,cell_area_um2,12404.9
pcu_lp,core_area_um2,56745.8
pcu_lp,die_area_um2,58880.8
pcu_lp,excepted_endpoints,8
pcu_lp,exceptions,6
pcu_lp,gaussian_interval_over_target,0
pcu_lp,hold_slack_ns,0.010456
pcu_lp,max_delays_ns,1.25
pcu_lp,period_ns,1.25
pcu_lp,power_mw,38.2333
pcu_lp,setup_slack_ns,0.038187
pcu_lp,synth_cells,72788
pcu_lp,timed_endpoints,58170
pcu_lp,wire_length_um,621960
