name,figure,value
cistus,bench_cycles,80045
cistus,bench_round_cycles,1196
cistus,cell_area_um2,18964.4
cistus,core_area_um2,46312.8
cistus,die_area_um2,47273
cistus,excepted_endpoints,4
cistus,exceptions,6
cistus,hold_slack_ns,0.007897
cistus,max_delays_ns,10.714
cistus,period_ns,0.714
cistus,power_mw,150.142
cistus,setup_slack_ns,0.02647
cistus,synth_cells,102721
cistus,timed_endpoints,97686
cistus,wire_length_um,961612
cistus48,bench_cycles,112279
cistus48,bench_round_cycles,1862
cistus48,cell_area_um2,14466.7
cistus48,core_area_um2,40096.5
cistus48,die_area_um2,40980.6
cistus48,excepted_endpoints,4
cistus48,exceptions,6
cistus48,hold_slack_ns,0.004604
cistus48,max_delays_ns,10.714
cistus48,period_ns,0.714
cistus48,power_mw,133.125
cistus48,setup_slack_ns,0.04484
cistus48,synth_cells,79887
cistus48,timed_endpoints,80794
cistus48,wire_length_um,722839
cistus_dataflow,bench_cycles,80045
cistus_dataflow,bench_round_cycles,1196
cistus_dataflow,cell_area_um2,18453.5
cistus_dataflow,core_area_um2,46312.8
cistus_dataflow,die_area_um2,47273
cistus_dataflow,excepted_endpoints,4
cistus_dataflow,exceptions,6
cistus_dataflow,hold_slack_ns,0.002514
cistus_dataflow,max_delays_ns,10.714
cistus_dataflow,period_ns,0.714
cistus_dataflow,power_mw,147.915
cistus_dataflow,setup_slack_ns,0.037165
cistus_dataflow,synth_cells,101714
cistus_dataflow,timed_endpoints,97686
cistus_dataflow,wire_length_um,945634
cistus_eco,bench_cycles,80045
cistus_eco,bench_round_cycles,1196
cistus_eco,cell_area_um2,18965.2
cistus_eco,core_area_um2,46312.8
cistus_eco,die_area_um2,47273
cistus_eco,excepted_endpoints,4
cistus_eco,exceptions,6
cistus_eco,hold_slack_ns,0.007624
cistus_eco,max_delays_ns,10.714
cistus_eco,period_ns,0.714
cistus_eco,power_mw,150.144
cistus_eco,setup_slack_ns,0.025402
cistus_eco,synth_cells,101714
cistus_eco,timed_endpoints,97686
cistus_eco,wire_length_um,962011
