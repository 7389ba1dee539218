# Cyanite-ENC base revision

include = "signoff/cyanite_enc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cyanite_enc.v"
def = "build/final/cyanite_enc.def"
gds = "build/final/cyanite_enc.gds"

# SRAM models for simulation
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
