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

# Build the rails on M1 and M2 and join them to the M9 straps by stacked vias
set m8_spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}]
set m9_spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}]
define_pdn_grid -name rails -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid rails -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width $m9_strap_width -spacing $m9_spacing -pitch $m9_strap_pitch -offset 0.5
add_pdn_connect -grid rails -layers {M1 M2}
# Keep each stack to single cuts at the deck's via pitch, so that it blocks one track on each layer
set stack_options [list -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] -max_columns $stack_columns -min_width_layers $stack_thin_layers]
add_pdn_connect -grid rails -layers {M2 M9} {*}$stack_options
pdngen

# Add the M8 straps in a second pass, because the generator looks for the rails' vias on M8 once it holds straps
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid straps -layer M8 -width $m8_strap_width -spacing $m8_spacing -pitch $m8_strap_pitch -offset 0.5
add_pdn_stripe -grid straps -layer M9 -width $m9_strap_width -spacing $m9_spacing -pitch $m9_strap_pitch -offset 0.5
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Reach the SRAMs' M4 supply pins from the M9 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} {*}$stack_options
pdngen

# Report the straps' cover of each upper layer
foreach {layer width pitch} [list M8 $m8_strap_width $m8_strap_pitch M9 $m9_strap_width $m9_strap_pitch] {
    puts [format "grid: %s straps %.2f um every %.2f um, %.1f%% of the layer for each rail" \
        $layer $width $pitch [expr {100.0 * $width / $pitch}]]
}

# Record the checkpoint
write_db $::env(FLOW_OUT)
