# Physical views

source [file join [file dirname [info script]] settings.tcl]

set start [clock milliseconds]
proc lap {view} {
    puts [format "views: %s %.1f s" $view [expr {([clock milliseconds] - $::start) / 1000.0}]]
    set ::start [clock milliseconds]
}

# Read the final design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[file extension $::env(FLOW_IN)] eq ".def"} {
    read_def $::env(FLOW_IN)
} else {
    read_db $::env(FLOW_IN)
}
set block [ord::get_db_block]
lap read

# Write the abstract with every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
lap lef

# Write the netlist without taps, decaps and fillers
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
lap netlist

# List the signal ports for the check
set lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend lines "[$bterm getName] [string tolower [$bterm getIoType]]"
}
set ports [open $::env(VIEWS_PORTS) w]
puts $ports [join [lsort $lines] \n]
close $ports
puts "views: [llength $lines] signal ports listed"
