# Flow settings

# Run
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set top cyanite_enc

# Platform views
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram_32x46 fakeram7_256x34}
set large_macros {fakeram_256x128}
set small_macros {fakeram_32x46 fakeram7_256x34}
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]

# Slow corner, SRAM views last
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend slow_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters { lappend slow_libs $lib_dir/$macro.lib }

# Cells kept out of repair and placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.56
set aspect_ratio 1.6
set repair_growth 0.04
set die_margin 2.0

# The outline fixed at RTL freeze, from the synthesized area at the target utilization then
set core_size {406.134 254.340}
set macro_halo 2.0

# Keep-out, as shares of the core from the south-west corner
set keepout_size 24.0
set keepout_x_share 0.40
set keepout_y_share 0.25
set keepout_layers {M1 M2 M3 M4}

# Macro rows and channels
set table_channel 8.0
set backfill_row_width 180.0
set back_gap 1.0
set input_edge_gap 8.0
set bank_region_depth 12.0
set macro_guide_width 12.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set west_pins {s_axis_*}
set east_pins {m_axis_*}
set north_pins {ring_* core_clk core_rst_n ring_clk ring_rst_n scan_* test_mode}

# Routing layers
# Route signals from M2 up. The M1 of the signal layers holds the cell pins and the rails, which the
# platform keeps out of routing, so wires reach M1 only at the pins.
set signal_min_layer M2
set signal_max_layer M7
set supply_layers {M8 M9}

# Power grid
# Rails on M1 and M2 rise by single-cut stacks to thin M7 straps under the M9 straps. M8 crosses M7 and M9,
# so that each supply is a mesh on its two top layers.
set rail_width 0.018
set rail_pitch 0.54
set strap_pitch 4.8
set m7_strap_width 0.16
set m8_strap_width 1.4
set m9_strap_width 1.4
set m9_strap_center 0.94
set m8_strap_center 0.94
set stack_cut_pitch 0.114
set stack_columns 1
set stack_thin_layers {M3 M4 M5 M6 M7}
set strap_cut_pitch 0.114
set macro_strap_pitch 1.2
set supply_volts 0.63
set sram_ir_watts 0.0025
set supply_resistance {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# Scan
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set core_chains 16
set ring_chains 1
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_output_gate AND2x2_ASAP7_75t_R


# First stages of the bit and reset synchronizers, which no chain may end on; brackets come escaped
set sync_first_stage {(^|\.)u_\w*(sync|reset)\w*\.stage\\?\[0\\?\]}

# Placement
set place_density 0.60
set read_band {300 95 360 165}
set read_band_adjustment 0.3
set trial_overflow 0.3
set wire_layer_signal M3
set wire_layer_clock M5
set setup_margin 15.0
set route_setup_margin 10.0
set eco_setup_margin 5.0

# Largest share of SLVT in the logic area, for leakage
set slvt_limit 28.0

# Corner views, SRAM views last
proc corner_libs {corner} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend libs [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        lappend libs [glob $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    foreach macro $::macro_masters { lappend libs $::lib_dir/$macro.lib }
    return $libs
}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30.0
set clock_slew_limit 60.0
set hold_margin 8.0

# SRAM clocks: buffer sizes, smallest first, and the aim against their registers in ps
set sram_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_clock_lead 5.0
set sram_clock_tolerance 8.0
set sram_clock_rounds 10

# Clock gates whose enable misses: a buffer before the gate's clock, the slack to aim at, and
# the delay that one buffer adds, in ps
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_delay_margin 10.0
set gate_delay_step 25.0
set gate_delay_rounds 3
set port_clock_tolerance 18.0
set port_clock_rounds 4

# Slew room kept by repair after the hold buffers, in percent, for the detours of routing
set repair_slew_margin 15

# Delay cells, kept for hold repair
set hold_cells {HB*xp67_ASAP7_75t_*}

# Global route: room kept on each layer for detailed routing
set route_adjustments {M2 0.15 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# Join the supply pins of cells that a step inserted to the rails' nets
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Read the functional constraints, then the scan paths' layout constraints
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    read_sdc $::env(FLOW_SCAN_SDC)
}

# Collect the registers behind a clock gate, through the buffers of its subtree
proc gated_registers {inst} {
    set registers {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[$load findITerm QN] ne "NULL"} { lappend registers $load } \
            elseif {[$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} { lappend nets [[$load findITerm Y] getNet] }
        }
    }
    return $registers
}

# Find the timer's pin of an instance
proc inst_pin {inst pin} {
    get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == $pin"
}

# Find the registers of the stream ports, whose budgets start at their mean clock arrival
proc port_registers {} {
    set registers {}
    foreach pin [get_fanout -from [get_ports {s_axis_* m_axis_tready}] -endpoints_only] {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to [get_ports {m_axis_* s_axis_tready}] -startpoints_only] {
        if {[get_property $pin is_clock]} { lappend registers [get_full_name [get_cells -of_objects $pin]] }
    }
    return [lsort -unique $registers]
}
# Put a buffer in front of an instance's clock pin, at the instance
proc delay_clock {inst master name} {
    set clock_pin [$inst findITerm CLK]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $::block $master $name]
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
