# Clock tree

source [file join [file dirname [info script]] settings.tcl]

# Read the placement with the three corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ss tt ff
foreach corner {ss tt ff} upper {SS TT FF} {
    foreach lib [expr {$corner eq "ss" ? $slow_libs : [corner_libs $upper]}] { read_liberty -corner $corner $lib }
}
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $wire_layer_signal
set_wire_rc -clock -layer $wire_layer_clock
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out_dir [file dirname $::env(FLOW_OUT)]
set start [clock seconds]

# Take the SRAM clock pins off the clock before the tree. The tree builder would give the macros
# a tree of their own, balanced apart from the registers; they join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off for the tree"

# Build both trees
set_wire_rc -clock -layer $wire_layer_clock
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_slew_limit
estimate_parasitics -placement

# Find the leaf nets of a tree, which drive registers or gates rather than its own buffers
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

# Give each SRAM a leaf buffer of its own, fed from the net above the leaf nearest its clock pin
set leaves [leaf_nets [[$block findBTerm core_clk] getNet]]
set count 0
foreach entry $sram_clocks {
    lassign $entry pin old_net
    lassign [$pin getAvgXY] ok px py
    set best ""
    set best_distance 0
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set driver ""
    foreach iterm [$best getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
    set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clock_buffer_$count"]
    set leaf [odb::dbNet_create $block "sram_clock_net_$count"]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    incr count
}
puts "cts: $count SRAM clock pins on leaf buffers of their own, beside [llength $leaves] leaf nets of the core tree"
detailed_placement
estimate_parasitics -placement
repair_clock_tree -no_timing -max_skew $clock_max_skew

# Time the built tree: read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -corner ss > $out_dir/skew_before_repair.rpt

# Repair setup at the slow corner, then hold at the fast one
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set setup_added [expr {[llength [$block getInsts]] - $cells_before}]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: setup repair added $setup_added cells, hold repair $hold_added"

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew -corner ss > $out_dir/skew.rpt
report_clock_skew -corner ff -hold >> $out_dir/skew.rpt
report_clock_latency -corner ss > $out_dir/latency.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_worst_slack -min -corner ff > $out_dir/hold.rpt
report_tns -min >> $out_dir/hold.rpt
report_worst_slack -min -corner ss >> $out_dir/hold.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_paths.rpt

# Measure the clock-pin slew at the typical corner
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew eq "INF"} continue
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
puts [format "cts: worst clock-pin slew %.1f ps at %s (limit %.0f)" $worst_slew $worst_pin $clock_slew_limit]
puts "cts: [expr {[clock seconds] - $start}] s"
foreach file {skew wns tns hold} { puts [string trim [exec cat $out_dir/$file.rpt]] }

# Record the checkpoint and a DEF for other tools
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
