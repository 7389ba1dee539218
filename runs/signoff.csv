name,figure,value
cyanite_enc,bench_doc_cycles,132
cyanite_enc,cell_area_um2,30223
cyanite_enc,core_area_um2,103296
cyanite_enc,die_area_um2,106112
cyanite_enc,excepted_endpoints,7228
cyanite_enc,exceptions,25
cyanite_enc,hold_slack_ns,0.004156
cyanite_enc,max_delays_ns,0.7407
cyanite_enc,period_ns,0.7407
cyanite_enc,power_mw,165.574
cyanite_enc,setup_slack_ns,0.014113
cyanite_enc,synth_cells,161284
cyanite_enc,timed_endpoints,241181
cyanite_enc,wire_length_um,2.05388e+06
