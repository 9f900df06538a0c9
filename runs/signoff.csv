name,figure,value
cistus,bench_cycles,80144
cistus,bench_round_cycles,1199
cistus,cell_area_um2,19104.3
cistus,core_area_um2,46312.8
cistus,die_area_um2,47273
cistus,excepted_endpoints,4
cistus,exceptions,6
cistus,hold_slack_ns,0.005477
cistus,max_delays_ns,10.714
cistus,period_ns,0.714
cistus,power_mw,148.64
cistus,setup_slack_ns,0.031998
cistus,synth_cells,103296
cistus,timed_endpoints,98632
cistus,wire_length_um,900923
