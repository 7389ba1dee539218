# Synthesis of cyanite_enc

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

# Use four threads
set_thread_count $::env(SYNTH_THREADS)

# Read the cells, LVT first for flops and clock buffers
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read the SRAMs last, since the first library sets the units
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
}

# Keep flops with a scan twin, and the platform's own exclusions
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register by name and polarity, for the register check and equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Build the register queues as flops, since no macro serves them
set_memory_limit 65536

# Read the design
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

# Keep the reset bypass gates as written, so that case analysis on test_mode cuts the port's arc
set_dont_touch [get_cells {u_core_reset.u_* u_ring_reset.u_*}]

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, with the inner stages that guide the equivalence checker
synthesize -stages $out/stages

# Write the netlist and reports
write_verilog $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
