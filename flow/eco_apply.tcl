# Functional ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# Read the routed base with the three corners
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

set db [ord::get_db]
set block [ord::get_db_block]
set out_dir [file dirname $::env(FLOW_OUT)]
set start [clock seconds]
set summary [open $out_dir/summary.txt w]

# Report a step, also into the summary
proc say {text} {
    puts "eco: $text"
    puts $::summary $text
    flush $::summary
}

# Time the base on its routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_wns > $out_dir/wns_base.rpt
report_tns >> $out_dir/wns_base.rpt
report_wns -min >> $out_dir/wns_base.rpt
say "base: [string map {\n { }} [string trim [exec cat $out_dir/wns_base.rpt]]]"

# Record every cell's master, place and status, and every net's pins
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

# Take out the fill, so that the new cells find free sites, and start the incremental route
remove_fillers
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

# Find the driver of a net, or nothing at a port
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
# Tell a cell that only passes its input on, as buffers, delay cells and inverter pairs do.
# Repair put inverter pairs on some scan links.
proc passes {inst} { regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] }

# Walk back from a scan input through buffers, delay cells and inverters to the scan flop that drives it
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} { return $inst }
        if {![passes $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Walk back from a scan input to the port that starts its chain
proc scan_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [driver_of $net]
        if {$driver eq "" || ![passes [$driver getInst]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Map every scan flop to its chain by the chain's scan input
proc map_chains {} {
    set ::next_flop [dict create]
    set heads {}
    foreach inst [$::block getInsts] {
        if {[set si [$inst findITerm SI]] eq "NULL"} continue
        set source [scan_source $si]
        if {$source eq ""} { lappend heads $inst } else { dict set ::next_flop [$source getName] $inst }
    }
    set chain_of [dict create]
    foreach head $heads {
        set port [scan_port [$head findITerm SI]]
        set inst $head
        while {1} {
            dict set chain_of [$inst getName] $port
            if {![dict exists $::next_flop [$inst getName]]} break
            set inst [dict get $::next_flop [$inst getName]]
        }
    }
    return $chain_of
}

# Read the chain table of the base
set chain_rows [dict create]
set table [open $::env(FLOW_CHAINS_IN)]
set chain_header [gets $table]
while {[gets $table line] >= 0} {
    lassign $line chain in_port out_port flops inversion
    dict set chain_rows $in_port [list $chain $in_port $out_port $flops]
}
close $table
set chain_of [map_chains]
set lengths [dict create]
dict for {name port} $chain_of { dict incr lengths $port }
dict for {port row} $chain_rows {
    set found [expr {[dict exists $lengths $port] ? [dict get $lengths $port] : 0}]
    if {$found != [lindex $row 3]} { error "eco: the chain from $port holds $found flops, the table [lindex $row 3]" }
}
if {[dict size $lengths] != [dict size $chain_rows]} { error "eco: chains start at [lsort [dict keys $lengths]], not at the table's ports" }
say "scan: [dict size $chain_of] flops in [dict size $chain_rows] chains, as the table gives them"
proc chain_count {port change} {
    lassign [dict get $::chain_rows $port] chain in_port out_port flops
    dict set ::chain_rows $port [list $chain $in_port $out_port [expr {$flops + $change}]]
}

# Read the edits
set edits [open $::env(FLOW_EDITS)]
set new_cells {}
set new_flops {}
set clock_moves {}
set removed {}
set freed {}
while {[gets $edits line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            set master [$db findMaster [lindex $fields 2]]
            if {$master eq "NULL"} { error "eco: no master [lindex $fields 2]" }
            lappend new_cells [odb::dbInst_create $block $master [lindex $fields 1]]
        }
        connect - reconnect {
            lassign $fields verb name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "eco: $line names what the database lacks" }
            set iterm [$inst findITerm $pin]
            if {$verb eq "reconnect"} {
                set old [$iterm getNet]
                if {$old ne "NULL"} { lappend freed [$old getName] }
                $iterm disconnect
            }
            $iterm connect $net
        }
        clock {
            lappend clock_moves [lrange $fields 1 2]
        }
        flop {
            lappend new_flops [lindex $fields 1]
        }
        remove {
            lappend removed [lindex $fields 1]
        }
        rename {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst eq "NULL"} { error "eco: $line names what the database lacks" }
            $inst rename [lindex $fields 2]
            dict set cells_before [lindex $fields 2] [dict get $cells_before [lindex $fields 1]]
            foreach table {chain_of next_flop} {
                if {[dict exists [set $table] [lindex $fields 1]]} {
                    dict set $table [lindex $fields 2] [dict get [set $table] [lindex $fields 1]]
                }
            }
            say "rename: [lindex $fields 1] is now [lindex $fields 2]"
        }
        default {
            error "eco: unknown edit: $line"
        }
    }
}
close $edits
say "edits: [llength $new_cells] cells, [llength $new_flops] of them registers, [llength $freed] pins turned, [llength $clock_moves] clock pins, [llength $removed] registers to remove"

# Swap each new register for its scan twin, as the scan swap of the floorplan does
foreach name $new_flops {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> flop vt]} { error "eco: $name ($master_name) has no scan twin" }
    set twin [$db findMaster "[dict get $scan_map $flop]_ASAP7_75t_$vt"]
    set nets {}
    foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    set index [lsearch -exact $new_cells $inst]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    lset new_cells $index $inst
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
    }
}

# Take each removed register out of its chain, then out of the design
foreach name $removed {
    set inst [$block findInst $name]
    set port [dict get $chain_of $name]
    if {![dict exists $next_flop $name]} { error "eco: $name ends its chain, which this flow does not change" }
    set successor_si [[dict get $next_flop $name] findITerm SI]
    lappend freed [[$successor_si getNet] getName]
    $successor_si disconnect
    $successor_si connect [[$inst findITerm SI] getNet]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend freed [$net getName] }
    }
    odb::dbInst_destroy $inst
    chain_count $port -1
    say "scan: $name taken out of the chain from $port"
}

# Sweep the cells that drive nothing any more, walking back from the freed pins
proc sweepable {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && [$inst findITerm CLK] eq "NULL" && ![$inst isDoNotTouch]}
}
proc loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
    return 0
}
set swept {}
set pending $freed
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [loaded $net]} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isInputSignal]} { lappend inputs [$other getName] } else { lappend outputs $other }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach other $outputs {
        if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} { odb::dbNet_destroy $other }
    }
    lappend pending {*}$inputs
}
say "sweep: [llength $swept] cells drove nothing and are removed"
set report [open $out_dir/swept.txt w]
puts $report [join $swept \n]
close $report

# Place each new cell at the middle of the placed pins it connects to, round by round, so that
# cells joined only to other new cells follow their neighbours. A net of many pins counts by its
# driver alone, which keeps a cell on a wide net near the logic that it belongs to.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set others [$net getITerms]
        if {[llength $others] > 40} {
            set driver [driver_of $net]
            set others [expr {$driver eq "" ? {} : [list $driver]}]
        }
        foreach other $others {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [$other getAvgXY] ok x y
            if {!$ok} continue
            lappend xs $x
            lappend ys $y
        }
        foreach term [$net getBTerms] {
            lassign [$term getFirstPinLocation] ok x y
            if {$ok} { lappend xs $x; lappend ys $y }
        }
    }
    if {![llength $xs]} { return "" }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set core [$block getCoreArea]
set unplaced $new_cells
for {set round 0} {$round < 100 && [llength $unplaced]} {incr round} {
    set waiting {}
    foreach inst $new_cells {
        set centre [pin_centre $inst]
        if {$centre eq ""} {
            lappend waiting $inst
            continue
        }
        lassign $centre x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced] && $round >= 3} break
    set unplaced $waiting
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "eco: [$inst getName] has no neighbour to place it by" }
}

# Trace a clock net up through buffers and inverters to its port or clock gate
set roots [dict create]
proc clock_root {net} {
    set path {}
    set root ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::roots $name]} { set root [dict get $::roots $name]; break }
        lappend path $name
        set terms [$net getBTerms]
        if {[llength $terms]} { set root "port:[[lindex $terms 0] getName]"; break }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} { set root "cell:[$inst getName]"; break }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach name $path { dict set ::roots $name $root }
    return $root
}

# Join a register to the leaf of its clock whose sinks lie nearest, so the tree keeps its buffers
proc join_leaf {inst root} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [$::block getInsts] {
        if {$other eq $inst} continue
        set clock_pin [$other findITerm CLK]
        if {$clock_pin eq "NULL" || [$other findITerm QN] eq "NULL"} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [clock_root $net] ne $root} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
    if {$best eq ""} {
        if {![string match cell:* $root]} { error "eco: no register on $root to share a leaf with" }
        set gate [$::block findInst [string range $root 5 end]]
        $clock_pin connect [[$gate findITerm GCLK] getNet]
        return [list "" [[$gate findITerm GCLK] getNet]]
    }
    $clock_pin connect [[$best findITerm CLK] getNet]
    return [list $best [[$best findITerm CLK] getNet]]
}
set neighbours [dict create]
foreach move $clock_moves {
    lassign $move name root
    set inst [$block findInst $name]
    lassign [join_leaf $inst $root] neighbour leaf
    dict set neighbours $name $neighbour
    say "clock: $name joins [$leaf getName] of $root[expr {$neighbour eq "" ? "" : ", beside [$neighbour getName]"}]"
}

# Stitch each new register into a chain, just ahead of the flop that shares its leaf, so that
# the ends of every chain stay as they are
foreach name $new_flops {
    set inst [$block findInst $name]
    set neighbour [dict get $neighbours $name]
    if {$neighbour eq "" || [$neighbour findITerm SI] eq "NULL"} { error "eco: $name has no scan flop beside it on its leaf" }
    set port [dict get $chain_of [$neighbour getName]]
    set si [$neighbour findITerm SI]
    set before [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $before
    set qn_net [[$inst findITerm QN] getNet]
    $si connect $qn_net
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict set chain_of $name $port
    chain_count $port 1
    say "scan: $name stitched ahead of [$neighbour getName] in the chain from $port"
}

# Write the chain table that the scan shift check reads
set table [open $::env(FLOW_CHAINS_OUT) w]
puts $table $chain_header
dict for {port row} $chain_rows {
    lassign $row chain in_port out_port flops
    puts $table "$chain $in_port $out_port $flops [expr {$flops % 2 ? "inverted" : "true"}]"
}
close $table

# Legalize the new and resized cells alone: the other base cells are locked while the placer runs
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name] || [lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
legalize

# Find the nets whose pins changed or whose cells are new or moved
proc touched_nets {} {
    set moved {}
    dict for {name record} [snapshot] {
        if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $record} { lappend moved $name }
    }
    set touched [dict create]
    foreach name $moved {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} { dict set touched $name 1 }
    }
    return [list $moved [dict keys $touched]]
}

# Repair the touched nets alone: every other net and the clock tree are left as they are, and of
# the base cells only those that drive a touched net may change size
lassign [touched_nets] moved touched
set touched_set [dict create]
foreach name $touched { dict set touched_set $name 1 }
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || [$inst isDoNotTouch]} continue
    set drives 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK" && [dict exists $touched_set [$net getName]]} { set drives 1 }
    }
    if {$drives} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ([$net getSigType] eq "CLOCK" || ![dict exists $touched_set [$net getName]]) && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set cells_before_repair [llength [$block getInsts]]
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $functional_eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
foreach object $held { $object setDoNotTouch 0 }
say "repair: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added on [llength $touched] touched nets"

# Put back any base cell that repair moved without changing its size, so that only new and
# resized cells reach the placer
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        $inst setLocation $x $y
        $inst setOrient $orient
        incr restored
    }
}
if {$restored} { say "repair: $restored base cells put back where they stood" }
legalize

# Unroute every touched net and route them again
lassign [touched_nets] moved touched
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
say "route: [llength $moved] cells new or changed, [llength $touched] nets to route again"
global_route -end_incremental -guide_file $out_dir/route.guide
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Fill again and join the new cells to the rails
set fill_cells [concat {*}[lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} { list ${cell}_ASAP7_75t_R ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Time the changed design on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_wns -min > $out_dir/hold.rpt
report_tns -min >> $out_dir/hold.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_paths.rpt
foreach file {wns tns hold} { say [string map {\n { }} [string trim [exec cat $out_dir/$file.rpt]]] }

# Size the cells of the paths that still miss setup on the routed wires, and route their nets
# again. Sizes alone change, with no buffers, copies or moves, so each cell keeps its place unless
# legalization needs room for a larger one. Each round times the new wires of the last one, so a
# round follows while setup still misses and the last round gained, up to the settings' limit.
set sizing_round 0
set sizing_worst [sta::worst_slack -max]
while {$sizing_worst < 0 && $sizing_round < $functional_eco_sizing_rounds} {
    incr sizing_round
    remove_fillers
    global_route -start_incremental
    set cells_routed [snapshot]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_timing -setup -setup_margin $functional_eco_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_cell_moves
    foreach net $held { $net setDoNotTouch 0 }
    legalize
    set sized {}
    dict for {name record} [snapshot] {
        if {[dict exists $cells_routed $name] && [dict get $cells_routed $name] ne $record} { lappend sized $name }
    }
    set nets [dict create]
    foreach name $sized {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    say "route: sizing round $sizing_round: [llength $sized] cells sized on the routed wires, [dict size $nets] nets to route again"
    global_route -end_incremental -guide_file $out_dir/route_sized.guide
    detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
        -output_drc $out_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $out_dir/antenna.rpt
    filler_placement $fill_cells
    check_placement -verbose
    connect_supplies
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    report_wns > $out_dir/wns.rpt
    report_tns > $out_dir/tns.rpt
    report_wns -min > $out_dir/hold.rpt
    report_tns -min >> $out_dir/hold.rpt
    report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
    report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_paths.rpt
    foreach file {wns tns hold} { say [string map {\n { }} [string trim [exec cat $out_dir/$file.rpt]]] }
    set sizing_last $sizing_worst
    set sizing_worst [sta::worst_slack -max]
    if {$sizing_worst <= $sizing_last} {
        say "route: sizing round $sizing_round gained nothing, so no further round"
        break
    }
}
say "layout: [expr {[clock seconds] - $start}] s"
close $summary

# Record the checkpoint and the final DEF
write_db $::env(FLOW_OUT)
file mkdir [file dirname $::env(FLOW_DEF)]
write_def $::env(FLOW_DEF)
