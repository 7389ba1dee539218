# Cyanite-ENC scan paths in layout

# Scan ports
# Free the scan inputs and enable, which the functional constraints hold by case analysis.
# The layout steps read this file after those, so that repair pads the shift paths' hold.
unset_case_analysis [get_ports {scan_en scan_in[*] scan_ring_in}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core chains
# The tester's minimum input delay of 0 sets the hold that repair must meet. Setup is
# judged at the tester's own period in shift mode, so the inputs take no late budget here.
set_input_delay {*}$core_outside 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside 0 [get_ports {scan_out[*]}]

# Ring chain
set_input_delay {*}$ring_outside 0 [get_ports scan_ring_in]
set_output_delay {*}$ring_outside 0 [get_ports scan_ring_out]

# Reset ports
# The tester drives the reset ports in the test modes from its clock edge, so their budget
# starts at the edge itself rather than at the mean arrival. Hold stays unchecked, as in
# every mode, because the tester changes a reset only with the clocks stopped.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# Test mode
# Free test_mode, so that the layout steps also time each reset port through its synchronizer's
# bypass, as the shift and capture modes do, and repair shortens that reset tree too.
unset_case_analysis [get_ports test_mode]
