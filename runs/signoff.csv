name,figure,value
gre,bench_cycles_per_set,392
gre,cell_area_um2,7496.55
gre,core_area_um2,20851.3
gre,die_area_um2,22135.2
gre,excepted_endpoints,2340
gre,exceptions,6
gre,hold_slack_ns,0.007106
gre,max_delays_ns,13
gre,period_ns,1
gre,power_mw,30.7187
gre,setup_slack_ns,0.039018
gre,synth_cells,37980
gre,timed_endpoints,41499
gre,wire_length_um,320825
