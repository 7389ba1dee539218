# Netlist of the placed design

source [file join [file dirname [info script]] settings.tcl]

# Read the placement
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

# Write the cells and macros, without the taps, which have no function
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_OUT)
puts "netlist: placed design written to $::env(FLOW_OUT)"
