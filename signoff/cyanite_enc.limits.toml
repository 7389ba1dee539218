# Cyanite-ENC, one engine, one flat level: the specification's limits

kind = "block"
kit = "asap7"

# planned size: about 80,000 instances, ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at SS with 2.5 mW for each active SRAM macro
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.5, fakeram_32x46 = 2.5, fakeram7_256x34 = 2.5 }

# crossings and asynchronous inputs: one core period at most
[timing]
max_delay_ns = 0.7407

# core clock 1.35 GHz, ring clock 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# scan shift and capture at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# JSON input stream and its ready
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# binary output stream and its ready
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# tester interface in scan modes: 30% of the 10 ns period on each side
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# a stream of 4 KB documents of 256 tokens: about 130 cycles each
[[goal]]
figure = "bench_doc_cycles"
max = 136

# outline set at RTL freeze from the starting utilization of 56%:
# die 410.238 x 258.660 um; it never grows
[[goal]]
figure = "die_area_um2"
max = 106113
