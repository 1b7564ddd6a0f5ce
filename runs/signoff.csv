name,figure,value
gre,bench_cycles_per_set,392
gre,cell_area_um2,7692.57
gre,core_area_um2,20851.3
gre,die_area_um2,22135.2
gre,excepted_endpoints,2294
gre,exceptions,6
gre,hold_slack_ns,0.009873
gre,max_delays_ns,13
gre,period_ns,1
gre,power_mw,30.6082
gre,setup_slack_ns,0.032276
gre,synth_cells,37980
gre,timed_endpoints,41453
gre,wire_length_um,324882
