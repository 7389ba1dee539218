# Static IR drop of each supply

source [file join [file dirname [info script]] settings.tcl]

# Read the final layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs TT] { read_liberty $lib }
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# Set the kit's sheet and cut resistances, in ohms, which the platform's LEF leaves out.
# A layer named in IR_IDEAL keeps a thousandth of its resistance, to show its share of the drop.
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {}}]
foreach {layer ohms} $supply_resistance {
    if {$layer in $ideal} { set ohms [expr {$ohms * 1e-3}] }
    [$tech findLayer $layer] setResistance $ohms
}

# Take each instance's power from a power table (instance, cell, internal, switching, leakage, total
# in watts), such as the sign-off power check writes, and add the specification's figure for an active SRAM
set table [open $::env(IR_POWER)]
gets $table
set total 0.0
set missing 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr missing; continue }
    if {[[$inst getMaster] isBlock]} { set watts [expr {$watts + $sram_ir_watts}] }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
close $table
puts [format "ir: %.1f mW from the power table, %d of its instances not in the layout" [expr {$total * 1000}] $missing]

# Solve each supply from its feed points
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(IR_FEEDS)/$net.vsrc \
        -voltage_file $out_dir/$net.voltage.csv -enable_em -em_outfile $out_dir/$net.current.csv
}
