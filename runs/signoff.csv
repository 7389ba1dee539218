name,figure,value
cyanite_enc,bench_doc_cycles,130
cyanite_enc,cell_area_um2,30932
cyanite_enc,core_area_um2,103296
cyanite_enc,die_area_um2,106112
cyanite_enc,excepted_endpoints,7296
cyanite_enc,exceptions,25
cyanite_enc,hold_slack_ns,0.005893
cyanite_enc,max_delays_ns,0.7407
cyanite_enc,period_ns,0.7407
cyanite_enc,power_mw,165.646
cyanite_enc,setup_slack_ns,0.02725
cyanite_enc,synth_cells,164340
cyanite_enc,timed_endpoints,249488
cyanite_enc,wire_length_um,2.07235e+06
cyanite_enc-eco1,bench_doc_cycles,130
cyanite_enc-eco1,cell_area_um2,30937.5
cyanite_enc-eco1,core_area_um2,103296
cyanite_enc-eco1,die_area_um2,106112
cyanite_enc-eco1,eco_cells,193
cyanite_enc-eco1,excepted_endpoints,7296
cyanite_enc-eco1,exceptions,25
cyanite_enc-eco1,hold_slack_ns,0.005893
cyanite_enc-eco1,max_delays_ns,0.7407
cyanite_enc-eco1,period_ns,0.7407
cyanite_enc-eco1,power_mw,165.661
cyanite_enc-eco1,setup_slack_ns,0.002189
cyanite_enc-eco1,synth_cells,164814
cyanite_enc-eco1,timed_endpoints,249524
cyanite_enc-eco1,wire_length_um,2.07267e+06
cyanite_enc-eco2,bench_doc_cycles,132
cyanite_enc-eco2,cell_area_um2,30231
cyanite_enc-eco2,core_area_um2,103296
cyanite_enc-eco2,die_area_um2,106112
cyanite_enc-eco2,eco_cells,206
cyanite_enc-eco2,excepted_endpoints,7236
cyanite_enc-eco2,exceptions,25
cyanite_enc-eco2,hold_slack_ns,0.004155
cyanite_enc-eco2,max_delays_ns,0.7407
cyanite_enc-eco2,period_ns,0.7407
cyanite_enc-eco2,power_mw,165.581
cyanite_enc-eco2,setup_slack_ns,0.016598
cyanite_enc-eco2,synth_cells,161811
cyanite_enc-eco2,timed_endpoints,241205
cyanite_enc-eco2,wire_length_um,2.05668e+06
