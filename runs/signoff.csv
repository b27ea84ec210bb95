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
