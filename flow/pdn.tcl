# Power grid

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place each strap pair by its centre, VDD first and VSS half a pitch later
proc strap {grid layer width center} {
    set pitch $::strap_pitch
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
        -pitch $pitch -offset [expr {$center - $width / 2.0}]
}

# Build the core mesh
# The directions alternate from the rails up (M2 across, M7 up, M8 across, M9 up), so that every
# connection lies where two layers cross and no stack passes through a strap of the other supply.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap core M7 $m7_strap_width $m9_strap_center
strap core M8 $m8_strap_width $m8_strap_center
strap core M9 $m9_strap_width $m9_strap_center
add_pdn_connect -grid core -layers {M1 M2}

# Keep the stacks to single cuts at the deck's via pitch, so that each blocks one track on each layer
set stack_options [list -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] -max_columns $stack_columns -min_width_layers $stack_thin_layers]
add_pdn_connect -grid core -layers {M2 M7} {*}$stack_options
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]

# Thin the rail stacks to a checkerboard, every second rail of a supply at each strap, so that a
# stack column blocks fewer of the tracks on M2, M4 and M6 that cross it. Each rail piece keeps
# its first and last stack, so it still rises at least every second strap of its supply, and the
# rails carry little current.
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [[$via getBottomLayer] getName]
}
proc thin_stacks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [expr {$::rail_pitch / 2.0 * $dbu}]
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            set boxes [$swire getWires]
            set rails [dict create]
            set stacks [dict create]
            foreach box $boxes {
                if {[$box isVia]} {
                    if {[via_bottom $box] eq "M2"} { dict lappend stacks [$box yCenter] [$box xCenter] }
                } elseif {[[$box getTechLayer] getName] eq "M2"} {
                    dict lappend rails [$box yCenter] [list [$box xMin] [$box xMax]]
                }
            }
            set drop [dict create]
            dict for {y xs} $stacks {
                set parity [expr {int(round($y / $row)) / 2 % 2}]
                set xs [lsort -integer -unique $xs]
                foreach piece [expr {[dict exists $rails $y] ? [dict get $rails $y] : {}}] {
                    lassign $piece low high
                    set on [lmap x $xs { expr {$x >= $low && $x <= $high ? $x : [continue]} }]
                    for {set index 1} {$index < [llength $on] - 1} {incr index} {
                        if {($index + $parity) % 2} { dict set drop "[lindex $on $index] $y" 1 }
                    }
                }
            }
            foreach box $boxes {
                if {![dict exists $drop "[$box xCenter] [$box yCenter]"]} continue
                set layer [expr {[$box isVia] ? [via_bottom $box] : [[$box getTechLayer] getName]}]
                if {$layer in {M1 M7 M8 M9}} continue
                odb::dbSBox_destroy $box
                incr removed
            }
            puts "grid: $name, [dict size $drop] rail stacks taken out"
        }
    }
    return $removed
}

# Reach the SRAMs' M4 supply pins
# The large macros take their stacks from the core straps that cross them. The small ones, whose
# width holds one or two core straps of a supply, get denser M7 straps of their own.
define_pdn_grid -name sram_large -voltage_domains CORE -macro -cells $large_macros \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram_large -layers {M4 M7} {*}$stack_options
define_pdn_grid -name sram_small -voltage_domains CORE -macro -cells $small_macros \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_small -layer M7 -width $m7_strap_width -spacing [expr {$macro_strap_pitch / 2.0 - $m7_strap_width}] \
    -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid sram_small -layers {M4 M7} {*}$stack_options
add_pdn_connect -grid sram_small -layers {M7 M8} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]
pdngen
puts "grid: [thin_stacks] stack shapes removed"

# Report the straps' cover of each layer
foreach {layer width} [list M7 $m7_strap_width M8 $m8_strap_width M9 $m9_strap_width] {
    puts [format "grid: %s straps %.2f um every %.2f um, %.1f%% of the layer for each supply" \
        $layer $width $strap_pitch [expr {100.0 * $width / $strap_pitch}]]
}

# Record the checkpoint
write_db $::env(FLOW_OUT)
