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
# The tester drives the reset ports in the test modes, where they keep their hold check
# against both clocks. Take back the functional hold exception and add the other clock's
# launch, so that repair pads these paths too.
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports ring_rst_n]
