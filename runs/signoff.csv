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
