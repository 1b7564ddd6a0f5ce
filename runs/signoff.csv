name,figure,value
gre,bench_cycles_per_set,392
gre,cell_area_um2,7039.15
gre,core_area_um2,20851.3
gre,die_area_um2,22135.2
gre,excepted_endpoints,2754
gre,exceptions,6
gre,hold_slack_ns,0.004803
gre,max_delays_ns,13
gre,period_ns,1
gre,power_mw,27.9725
gre,setup_slack_ns,0.020188
gre,synth_cells,35136
gre,timed_endpoints,42103
gre,wire_length_um,315574
gre_1g2,bench_cycles_per_set,392
gre_1g2,cell_area_um2,7435.49
gre_1g2,core_area_um2,20851.3
gre_1g2,die_area_um2,22135.2
gre_1g2,excepted_endpoints,4094
gre_1g2,exceptions,6
gre_1g2,hold_slack_ns,0.006309
gre_1g2,max_delays_ns,12.4999
gre_1g2,period_ns,0.8333
gre_1g2,power_mw,35.1868
gre_1g2,setup_slack_ns,0.016718
gre_1g2,synth_cells,36392
gre_1g2,timed_endpoints,43446
gre_1g2,wire_length_um,318012
gre_1g2_eco,bench_cycles_per_set,392
gre_1g2_eco,cell_area_um2,7488.81
gre_1g2_eco,core_area_um2,20851.3
gre_1g2_eco,die_area_um2,22135.2
gre_1g2_eco,excepted_endpoints,4198
gre_1g2_eco,exceptions,6
gre_1g2_eco,hold_slack_ns,0.004697
gre_1g2_eco,max_delays_ns,12.4999
gre_1g2_eco,period_ns,0.8333
gre_1g2_eco,power_mw,35.2548
gre_1g2_eco,setup_slack_ns,0.016026
gre_1g2_eco,synth_cells,36636
gre_1g2_eco,timed_endpoints,43635
gre_1g2_eco,wire_length_um,323846
gre_eco,bench_cycles_per_set,392
gre_eco,cell_area_um2,7082.99
gre_eco,core_area_um2,20851.3
gre_eco,die_area_um2,22135.2
gre_eco,excepted_endpoints,2848
gre_eco,exceptions,6
gre_eco,hold_slack_ns,0.004799
gre_eco,max_delays_ns,13
gre_eco,period_ns,1
gre_eco,power_mw,28.0168
gre_eco,setup_slack_ns,0.017924
gre_eco,synth_cells,35333
gre_eco,timed_endpoints,42282
gre_eco,wire_length_um,320858
