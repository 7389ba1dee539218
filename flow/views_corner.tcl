# Timing views of one corner

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEWS_CORNER)
set start [clock milliseconds]
proc lap {view} {
    puts [format "views: %s %s %.1f s" $view $::corner [expr {([clock milliseconds] - $::start) / 1000.0}]]
    set ::start [clock milliseconds]
}

# Read the final design with this corner's libraries alone
# Load one corner only, because a session with several corners gives the fast model the slow
# clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs [string toupper $corner]] { read_liberty $lib }
if {[file extension $::env(FLOW_IN)] eq ".def"} {
    read_def $::env(FLOW_IN)
} else {
    read_db $::env(FLOW_IN)
}
lap read

# Extract the routed wires
# Every corner takes the platform's single RC model. Its parasitics differ between corners only
# in the rounding of a few couplings.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation
lap spef

# Time the design on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_wns
report_tns
report_wns -min
report_tns -min

# Write the interface model
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIB)
lap liberty
