# Cyanite-ENC ECO 2: integers beyond int64 as binary64, with SOFT_INT64

# The base's limits, with the changed RTL that make writes into the build folder
include = "signoff/cyanite_enc.limits.toml"
name = "cyanite_enc-eco2"
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/cyanite_enc.v"
def = "build/eco2/final/cyanite_enc.def"
gds = "build/eco2/final/cyanite_enc.gds"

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

# Crossings in test modes
# The reset synchronizers are bypassed in shift and capture, so the reset
# ports reach the flops directly from the tester. This entry comes first in
# those modes and takes the ports out of the reset scheme there.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the registers' resets straight from the ports"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset.stage*", "u_ring_reset.stage*"]
modes = ["func"]
stages = 3
reason = "each reset port is sampled by the three flops of its own reset synchronizer"

# Resets into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage*", "u_ring_reset.stage*"]
to = ["u_ring.u_core_down_sync.stage*", "u_ring.u_ring_down_sync.stage*"]
stages = 2
reason = "each synchronized reset is brought into the other domain, so the crossings stay in reset while either side is"

# Ring write queue pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_fifo.write_gray*", "u_ring.u_fifo.read_gray*"]
to = ["u_ring.u_fifo.g_pointer_sync*"]
stages = 2
gated_by = ["u_ring.u_core_down_sync.stage*", "u_ring.u_ring_down_sync.stage*", "u_ring.core_settle*"]
reason = "Gray pointers of the ring write queue, a bit each, whose synchronizers are cleared by the crossing resets"

# Ring write queue entries
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_fifo.entry*"]
to = ["u_ring.u_fifo.pop_data*"]
reason = "an entry is read only once its write pointer has arrived through the pointer synchronizers"

# Snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_snapshot.request*", "u_ring.u_snapshot.acknowledge*"]
to = ["u_ring.u_snapshot.u_request_sync.stage*", "u_ring.u_snapshot.u_acknowledge_sync.stage*"]
stages = 2
gated_by = ["u_ring.u_core_down_sync.stage*", "u_ring.u_ring_down_sync.stage*", "u_ring.core_settle*"]
reason = "request and acknowledge toggles of the snapshot handshake, whose synchronizers are cleared by the crossing resets"

# Snapshot data
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.held*"]
to = ["u_ring.u_snapshot.copy_data*"]
reason = "the held snapshot stays stable from the request until its acknowledge returns, and is taken on the synchronized request"

# Power and IR drop
# Feed each rail at points on its M9 straps, 50 um apart, as the package's
# bumps will. The two rails are offset by 25 um in both directions. The
# default of feeding every strap along its length would hide the drop.
[power]
workload = "+test=workload +ring_period_ns=10"
sources.VDD = [
  ["M9", 24.152, 25.0], ["M9", 76.952, 25.0], ["M9", 124.952, 25.0], ["M9", 172.952, 25.0], ["M9", 225.752, 25.0], ["M9", 273.752, 25.0], ["M9", 326.552, 25.0], ["M9", 374.552, 25.0],
  ["M9", 24.152, 75.0], ["M9", 76.952, 75.0], ["M9", 124.952, 75.0], ["M9", 172.952, 75.0], ["M9", 225.752, 75.0], ["M9", 273.752, 75.0], ["M9", 326.552, 75.0], ["M9", 374.552, 75.0],
  ["M9", 24.152, 125.0], ["M9", 76.952, 125.0], ["M9", 124.952, 125.0], ["M9", 172.952, 125.0], ["M9", 225.752, 125.0], ["M9", 273.752, 125.0], ["M9", 326.552, 125.0], ["M9", 374.552, 125.0],
  ["M9", 24.152, 175.0], ["M9", 76.952, 175.0], ["M9", 124.952, 175.0], ["M9", 172.952, 175.0], ["M9", 225.752, 175.0], ["M9", 273.752, 175.0], ["M9", 326.552, 175.0], ["M9", 374.552, 175.0],
  ["M9", 24.152, 225.0], ["M9", 76.952, 225.0], ["M9", 124.952, 225.0], ["M9", 172.952, 225.0], ["M9", 225.752, 225.0], ["M9", 273.752, 225.0], ["M9", 326.552, 225.0], ["M9", 374.552, 225.0],
]
sources.VSS = [
  ["M9", 50.552, 50.0], ["M9", 98.552, 50.0], ["M9", 151.352, 50.0], ["M9", 199.352, 50.0], ["M9", 252.152, 50.0], ["M9", 300.152, 50.0], ["M9", 348.152, 50.0], ["M9", 400.952, 50.0],
  ["M9", 50.552, 100.0], ["M9", 98.552, 100.0], ["M9", 151.352, 100.0], ["M9", 199.352, 100.0], ["M9", 252.152, 100.0], ["M9", 300.152, 100.0], ["M9", 348.152, 100.0], ["M9", 400.952, 100.0],
  ["M9", 50.552, 150.0], ["M9", 98.552, 150.0], ["M9", 151.352, 150.0], ["M9", 199.352, 150.0], ["M9", 252.152, 150.0], ["M9", 300.152, 150.0], ["M9", 348.152, 150.0], ["M9", 400.952, 150.0],
  ["M9", 50.552, 200.0], ["M9", 98.552, 200.0], ["M9", 151.352, 200.0], ["M9", 199.352, 200.0], ["M9", 252.152, 200.0], ["M9", 300.152, 200.0], ["M9", 348.152, 200.0], ["M9", 400.952, 200.0],
  ["M9", 50.552, 250.0], ["M9", 98.552, 250.0], ["M9", 151.352, 250.0], ["M9", 199.352, 250.0], ["M9", 252.152, 250.0], ["M9", 300.152, 250.0], ["M9", 348.152, 250.0], ["M9", 400.952, 250.0],
]

# What the ECO may not change, against the base's final layout. Placement holds the SRAMs and
# every base cell in place. The exceptions are named one by one, as scripts/frozen_changes.py lists
# them from the two DEF files of route-r9 and eco-r9: the 36 cells that the patch sweeps because
# they drive nothing any more, and the 9 cells that the sizing round after routing gave a larger
# size and moved to legal sites nearby. Fill is taken out for the new cells and placed again, which
# the check does not count. The clock tree keeps its buffers, places and sinks but for the four
# registers that the ECO adds, which join existing leaves. The power grid is frozen by its layers:
# signals end on M7, so M8, M9 and the cuts V7 and V8 carry the grid alone. Its rails and stacks on
# M1 to M7 share layers with signal wires.
[frozen]
start = "build/final/cyanite_enc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
  # removed
  "_270871_", "_272244_", "_272245_", "_272246_", "_305383_", "_305821_", "_308505_", "_308768_",
  "_308769_", "_308770_", "_308771_", "_333352_", "_333353_", "_336251_", "_336278_", "_336279_",
  "_336383_", "_357232_", "_357297_", "_357298_", "_375510_", "_375511_", "_375820_", "_390672_",
  "_399008_", "_399009_", "_399010_", "_399011_", "_399793_", "_399794_", "_402675_", "_402678_",
  "_402679_", "_402680_", "hold54079", "rebuffer10090",
  # sized and moved
  "_248828_", "_273855_", "_317979_", "_405144_", "remap40047", "remap57577",
  "u_number.g_lane[0].u_lane.window_exponent_negative$_DFF_P_",
  "u_number.g_lane[1].u_lane.window_exponent_negative$_DFF_P_",
  "u_number.read_3$_DFF_P_",
  # added registers
  "u_number.g_lane[0].u_lane.digit_32_1*", "u_number.g_lane[1].u_lane.digit_32_1*",
  "u_number.soft_int64*", "u_ring.u_core.soft_seen*"]
reason = "dead gates of the replaced cones are removed, sized cells move to legal sites nearby, and new registers join existing clock leaves"

# At most 600 instances added, moved or replaced in place
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 600

[[goal]]
figure = "cells_added"
max = 600
