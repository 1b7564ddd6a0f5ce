name,figure,value
gre,bench_cycles_per_set,392
gre,cell_area_um2,7243.65
gre,core_area_um2,20851.3
gre,die_area_um2,22135.2
gre,excepted_endpoints,2342
gre,exceptions,6
gre,hold_slack_ns,0.004875
gre,max_delays_ns,13
gre,period_ns,1
gre,power_mw,30.3848
gre,setup_slack_ns,0.020439
gre,synth_cells,37980
gre,timed_endpoints,41501
gre,wire_length_um,321032
