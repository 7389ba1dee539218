# Netlist of a placed or routed design

source [file join [file dirname [info script]] settings.tcl]

# Read the design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

# Collect the taps, decaps and fillers, which have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_only [$master getName] }
    }
}

# Write the cells and macros without them
write_verilog -remove_cells $physical_only $::env(FLOW_OUT)
puts "netlist: [file tail $::env(FLOW_IN)] written to $::env(FLOW_OUT) without [llength $physical_only] physical-only masters"
