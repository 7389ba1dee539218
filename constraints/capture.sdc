# Cyanite-ENC scan capture mode

# Units: ps and fF, as the ASAP7 Liberty
set test_period 10000.0
set tester_budget 3000.0
set crossing_limit 740.7

# Mode pins
# Hold the scan flops in capture, with the reset synchronizers bypassed, as the tester drives them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Tester clocks
create_clock -name core_clk -period $test_period [get_ports core_clk]
create_clock -name ring_clk -period $test_period [get_ports ring_clk]

# Clock margins
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because they have only a typical view
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core clock ports
set core_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready scan_in[*]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser m_axis_tvalid scan_out[*]}]
set_input_delay {*}$core_outside -max $tester_budget $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $tester_budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Ring clock ports
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_ring_in}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_ring_out}]
set_input_delay {*}$ring_outside -max $tester_budget $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max $tester_budget $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Reset inputs
# The resets are asynchronous at the port, so their delay counts from the port itself and
# not from the mean clock arrival, which would add the tree's insertion delay to the bound
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# Bound the resets, which reach both domains past the bypassed synchronizers, to one core period
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Skip hold on the resets, as in functional mode, because the tester changes them with the clocks stopped
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock crossings
# Bound the paths between the two clocks to one core period, as in functional mode, because the tester runs them apart
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Bound the ring to core paths the same way
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Skip hold between the two clocks, because the tester pulses at most one of them in each capture
# cycle. The ring to core crossings are direct flop-to-flop paths that would need it otherwise.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Skip hold from ring to core for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
