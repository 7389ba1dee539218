tb/cells/icg_model.sv
tb/cells/gate_models.sv
tb/macros/fakeram7_256x34.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram_32x46.sv
tb/cyanite_tb.sv
