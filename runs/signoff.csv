name,figure,value
hje,bench_cycles_per_op,1.156
hje,bench_link_latency_cycles,7
hje,bench_probe_latency_cycles,13
hje,cell_area_um2,9200.23
hje,core_area_um2,39270.5
hje,die_area_um2,41109.9
hje,excepted_endpoints,424
hje,exceptions,9
hje,hold_slack_ns,0.007972
hje,max_delays_ns,1.25
hje,period_ns,1.25
hje,power_mw,96.0841
hje,setup_slack_ns,0.009283
hje,synth_cells,49185
hje,timed_endpoints,48090
hje,wire_length_um,740725
hje-eco,bench_cycles_per_op,1.156
hje-eco,bench_link_latency_cycles,7
hje-eco,bench_probe_latency_cycles,13
hje-eco,cell_area_um2,9252.99
hje-eco,core_area_um2,39270.5
hje-eco,die_area_um2,41109.9
hje-eco,excepted_endpoints,330
hje-eco,exceptions,12
hje-eco,hold_slack_ns,0.011553
hje-eco,max_delays_ns,1.25
hje-eco,period_ns,1.25
hje-eco,power_mw,95.9354
hje-eco,setup_slack_ns,0.005537
hje-eco,synth_cells,49975
hje-eco,timed_endpoints,49549
hje-eco,wire_length_um,752588
