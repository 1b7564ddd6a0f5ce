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
