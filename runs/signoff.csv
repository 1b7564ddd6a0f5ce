name,figure,value
gre,bench_cycles_per_set,392
gre,cell_area_um2,7025.68
gre,core_area_um2,20851.3
gre,die_area_um2,22135.2
gre,excepted_endpoints,2860
gre,exceptions,6
gre,hold_slack_ns,0.007563
gre,max_delays_ns,13
gre,period_ns,1
gre,power_mw,28.2598
gre,setup_slack_ns,0.018857
gre,synth_cells,35333
gre,timed_endpoints,42298
gre,wire_length_um,315639
gre_1g2,bench_cycles_per_set,392
gre_1g2,cell_area_um2,7297.25
gre_1g2,core_area_um2,20851.3
gre_1g2,die_area_um2,22135.2
gre_1g2,excepted_endpoints,2868
gre_1g2,exceptions,6
gre_1g2,hold_slack_ns,0.00402
gre_1g2,max_delays_ns,12.4999
gre_1g2,period_ns,0.8333
gre_1g2,power_mw,33.9531
gre_1g2,setup_slack_ns,0.018121
gre_1g2,synth_cells,36636
gre_1g2,timed_endpoints,42307
gre_1g2,wire_length_um,321848
