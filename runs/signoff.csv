name,figure,value
cyanite_enc,cell_area_um2,29550.4
cyanite_enc,core_area_um2,103296
cyanite_enc,die_area_um2,106112
cyanite_enc,power_mw,167.135
cyanite_enc,synth_cells,156582
cyanite_enc,wire_length_um,1.96392e+06
