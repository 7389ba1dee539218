# Routed timing repair

source [file join [file dirname [info script]] settings.tcl]

# Read the routed design with the three corners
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

# Time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_wns > $out_dir/wns_before_repair.rpt
report_tns >> $out_dir/wns_before_repair.rpt
report_wns -min >> $out_dir/wns_before_repair.rpt
puts "eco: before repair [string map {\n { }} [exec cat $out_dir/wns_before_repair.rpt]]"

# Take out the fill, so that repair and legalization have the free sites
remove_fillers

# Start the incremental global route from the routed wires
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

# Record every cell's master and place, and every net's pins, to find what the repair touches
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set cells_before [snapshot]
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Clock a register or gate later where its data misses by a little and what it launches has
# the slack to give. The misses left here are deep paths between registers on the same tree.
set delay_master [[ord::get_db] findMaster $gate_delay_buffer]
set skewed 0
# Leave the stream ports' registers at their place on the tree, since their budgets start there
set port_register_names {}
foreach name [port_registers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend port_register_names [$inst getName] }
}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {$slack < -$gate_delay_step || [$inst findITerm CLK] eq "NULL"} continue
    if {[$inst getName] in $port_register_names} continue
    if {[$inst findITerm QN] ne "NULL"} {
        set launchers [list $inst]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set launchers [gated_registers $inst]
    } else continue
    set give 1e9
    foreach register $launchers {
        set launch [get_property [inst_pin $register QN] slack_max]
        if {$launch ne "INF" && $launch < $give} { set give $launch }
    }
    if {$give < $gate_delay_margin - $slack + $gate_delay_step} continue
    delay_clock $inst $delay_master eco_clock_delay_$skewed
    puts [format "eco: %s clocked later, slack %.1f ps, what it launches gives %.1f ps" [$inst getName] $slack $give]
    incr skewed
}
puts "eco: $skewed clock delays"

# Repair setup at the slow corner, then hold at the fast one, on the extracted wires
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Unroute each net whose pins changed or whose cells moved or changed size
set moved {}
dict for {name record} [snapshot] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $record} { lappend moved $name }
}
set touched [dict create]
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $moved] cells new, moved or resized, [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental -guide_file $out_dir/route.guide
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Fill again and join the new cells to the rails
set fill_cells [concat {*}[lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} { list ${cell}_ASAP7_75t_R ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Time the repaired design on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_wns -min > $out_dir/hold.rpt
report_tns -min >> $out_dir/hold.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_paths.rpt
puts "eco: [expr {[clock seconds] - $start}] s"
foreach file {wns tns hold} { puts [string trim [exec cat $out_dir/$file.rpt]] }

# Record the checkpoint and the final DEF
write_db $::env(FLOW_OUT)
file mkdir [file dirname $::env(FLOW_DEF)]
write_def $::env(FLOW_DEF)
