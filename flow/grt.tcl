# Global route

source [file join [file dirname [info script]] settings.tcl]

# Read the clock tree with the three corners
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

# Route the signals on M2 to M7, with some room kept on every layer for detailed routing
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on the routes' parasitics, rerouting what the repair touched
estimate_parasitics -global_routing
report_wns > $out_dir/wns_before_repair.rpt
report_tns >> $out_dir/wns_before_repair.rpt
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $route_setup_margin
# Pad only the ends that now miss hold; the tree step already left its margin at the others
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
repair_design -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -guide_file $out_dir/route.guide
puts "grt: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Report timing on the routes
estimate_parasitics -global_routing
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_wns -min > $out_dir/hold.rpt
report_tns -min >> $out_dir/hold.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_paths.rpt
puts "grt: [expr {[clock seconds] - $start}] s"
foreach file {wns tns hold} { puts [string trim [exec cat $out_dir/$file.rpt]] }

# Join the new cells to the rails
connect_supplies

# Record the checkpoint
write_db $::env(FLOW_OUT)
