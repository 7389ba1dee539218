# Detailed route

source [file join [file dirname [info script]] settings.tcl]

# Read the global route with the three corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ss tt ff
foreach corner {ss tt ff} upper {SS TT FF} {
    foreach lib [expr {$corner eq "ss" ? $slow_libs : [corner_libs $upper]}] { read_liberty -corner $corner $lib }
}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set out_dir [file dirname $::env(FLOW_OUT)]
set start [clock seconds]

# Route on the guides, M2 to M7
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -output_drc $out_dir/route_drc.rpt -verbose 1
set route_time [expr {[clock seconds] - $start}]
puts "route: detailed route in $route_time s"

# Check antennas on the routed wires
check_antennas -report_file $out_dir/antenna.rpt
puts "route: antenna check done"

# Fill the empty sites, decaps first, in the flavor of each row's neighbours
set fill_cells [concat {*}[lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} { list ${cell}_ASAP7_75t_R ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Time the routed design on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_wns -min > $out_dir/hold.rpt
report_tns -min >> $out_dir/hold.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_paths.rpt
puts "route: [expr {[clock seconds] - $start}] s"
foreach file {wns tns hold} { puts [string trim [exec cat $out_dir/$file.rpt]] }

# Record the checkpoint
write_db $::env(FLOW_OUT)
