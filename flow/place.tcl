# Placement, scan stitching and repair

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan and the constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $wire_layer_signal
set_wire_rc -clock -layer $wire_layer_clock
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out_dir [file dirname $::env(FLOW_OUT)]
set buffer_master [$db findMaster $scan_enable_buffer]
set scan_gate_master [$db findMaster $scan_output_gate]

# Name new cells and nets without brackets, which the parasitics' readers escape apart
proc plain_name {port} { string map {[ _ ] {}} $port }

# Put a buffer between a port and its own net, at the port. Repair may not remove it,
# because the port needs its buffer.
proc buffer_port {name} {
    set term [$::block findBTerm $name]
    set net [$term getNet]
    set tag [plain_name $name]
    set inner [odb::dbNet_create $::block "${tag}_buffered"]
    set buffer [odb::dbInst_create $::block $::buffer_master "${tag}_buffer"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    lassign [$term getFirstPinLocation] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $inner
}

# Buffer the ports; inputs held by case analysis need their own
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} { buffer_port $name }

# Find the net that holds the scan enable pins of the flops
proc scan_enable_net {} {
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} { return [[$inst findITerm SE] getNet] }
    }
    error "scan: no scan flops"
}

# Place globally with timing and routability. Keep its repair off the scan enable, which gets its
# own tree after the stitching, or the tree would start from a few leftover pins. Routability
# spreads the packer's band between the backfill rows, where global routing ran over on M6.
set enable_net [scan_enable_net]
# Tell the placer that the band between the backfill rows has less M6 than it seems, since the
# banks' read buses cross it there. Its routability step then spreads the read multiplexers.
# Global routing itself later sees the full capacity.
set_global_routing_region_adjustment $read_band -layer M6 -adjustment $read_band_adjustment
set_dont_touch [get_nets [$enable_net getName]]
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
unset_dont_touch [get_nets [$enable_net getName]]

# Lift the floorplan's guides, so that repair and legalization may also use the channels
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Find each flop's clock by tracing through buffers and clock gates
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
        set next [[$driver getInst] findITerm $input]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Find a synchronizer's first stage by its instance name
proc first_stage {inst} { regexp $::sync_first_stage [$inst getName] }

# Sort the scan flops by clock
set flops [dict create core_clk {} ring_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [clock_of $inst]
    if {![dict exists $flops $clock]} { error "scan: [$inst getName] has no known clock ($clock)" }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
    if {[first_stage $inst]} { lappend first_stages [$inst getName] }
}
puts "scan: [llength [dict get $flops core_clk]] core flops, [llength [dict get $flops ring_clk]] ring flops, [llength $first_stages] synchronizer first stages"

# Order a group of flops as a U from the north edge: down the west half, up the east half
proc order_u {group band} {
    set xs [lsort -integer [lmap item $group { lindex $item 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up {}
    foreach item $group {
        lassign $item inst x y
        set row [expr {$y / $band}]
        if {$x < $middle} { lappend down [list $inst [expr {-$row}] [expr {$row % 2 ? $x : -$x}]] } \
        else { lappend up [list $inst $row [expr {$row % 2 ? -$x : $x}]] }
    }
    set ordered {}
    foreach half [list $down $up] {
        foreach item [lsort -integer -index 1 [lsort -integer -index 2 $half]] { lappend ordered [lindex $item 0] }
    }
    return $ordered
}

# Move a synchronizer's first stage off the end of a chain
proc fix_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {[[lindex $chain $index] getName] ni $::first_stages} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer stages" }
    if {$index == $last} { return $chain }
    set keep [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $keep]]
}

# Hook a chain between its ports, QN to SI
proc stitch {chain in_port out_port} {
    set net [[$::block findBTerm $in_port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
        set buffer [[lindex $loads 0] getInst]
        set source [[$buffer findITerm Y] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $::block "[plain_name $in_port]_buffered"]
            [$buffer findITerm Y] connect $source
        }
    } else {
        set source [buffer_port $in_port]
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $::block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $source
        }
    }

    # Gate the chain's end with scan_en, so the scan output rests at 0 in functional mode
    set tag [plain_name $out_port]
    set gate [odb::dbInst_create $::block $::scan_gate_master "${tag}_gate"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [[$::block findBTerm scan_en] getNet]
    set source [odb::dbNet_create $::block "${tag}_gated"]
    [$gate findITerm Y] connect $source
    lassign [[$::block findBTerm $out_port] getFirstPinLocation] ok gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED

    # Drop the tie on the scan output and drive it from the chain
    set out_net [[$::block findBTerm $out_port] getNet]
    set driver [driver_of $out_net]
    if {$driver ne ""} {
        set tie [$driver getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            $driver disconnect
            if {[llength [$tie getITerms]] && ![llength [lmap i [$tie getITerms] { expr {[$i getNet] ne "NULL" ? 1 : [continue]} }]]} {
                odb::dbInst_destroy $tie
            }
        } else {
            set input [[$driver getInst] findITerm A]
            $input disconnect
            $input connect $source
            return
        }
    }
    set buffer [odb::dbInst_create $::block $::buffer_master "${tag}_buffer"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
    lassign [[$::block findBTerm $out_port] getFirstPinLocation] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Stitch the core chains in columns, west to east, as their ports stand
set core [lsort -integer -index 1 [dict get $flops core_clk]]
set per_chain [expr {int(ceil([llength $core] / double($core_chains)))}]
set band [expr {int(10.0 * $dbu)}]
set report [open $out_dir/scan_chains.txt w]
puts $report "chain in_port out_port flops inversion"
for {set index 0} {$index < $core_chains} {incr index} {
    set group [lrange $core [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set chain [fix_end [order_u $group $band]]
    set in_port "scan_in\[$index\]"
    set out_port "scan_out\[$index\]"
    stitch $chain $in_port $out_port
    puts $report "$index $in_port $out_port [llength $chain] [expr {[llength $chain] % 2 ? "inverted" : "true"}]"
}

# Stitch the ring chain
set chain [fix_end [order_u [dict get $flops ring_clk] $band]]
stitch $chain scan_ring_in scan_ring_out
puts $report "ring scan_ring_in scan_ring_out [llength $chain] [expr {[llength $chain] % 2 ? "inverted" : "true"}]"
close $report
puts "scan: chains stitched, see scan_chains.txt"

# Build the scan enable tree: one buffer for each cluster of nearby flops, then one level above
proc build_tree {net pins size name} {
    set clusters {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        dict lappend clusters [list [expr {$x / $size}] [expr {$y / $size}]] [list $iterm $x $y]
    }
    set roots {}
    set count 0
    dict for {key members} $clusters {
        set cx [expr {round([tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]] / double([llength $members]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap m $members { lindex $m 2 }]] / double([llength $members]))}]
        set buffer [odb::dbInst_create $::block $::buffer_master "${name}_$count"]
        set leaf [odb::dbNet_create $::block "${name}_net_$count"]
        [$buffer findITerm Y] connect $leaf
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        [$buffer findITerm A] connect $net
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        lappend roots [$buffer findITerm A]
        incr count
    }
    return $roots
}
set enable_net [scan_enable_net]
set sinks [lmap iterm [$enable_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set tops $sinks
if {[llength $sinks] > $scan_enable_fanout} {
    set tops [build_tree $enable_net $sinks [expr {int(20.0 * $dbu)}] scan_enable_leaf]
    set tops [build_tree $enable_net $tops [expr {int(90.0 * $dbu)}] scan_enable_trunk]
}
puts "scan: enable net drives [llength $sinks] pins through [llength $tops] trunk buffers"

# Repair slew, load and fan-out once the chains and the enable tree stand, then timing at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_worst_slack -max > $out_dir/worst_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > $out_dir/paths.rpt
report_checks -path_delay max -through [get_pins -hierarchical */rd_out*] -format full_clock_expanded > $out_dir/sram_paths.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt

# Count the threshold flavours of the standard cells by area
set vt_area [dict create L 0.0 R 0.0 SL 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] || [$master getType] ne "CORE"} continue
    dict set vt_area $vt [expr {[dict get $vt_area $vt] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set logic_area [tcl::mathop::+ {*}[dict values $vt_area]]
set report [open $out_dir/vt_share.rpt w]
dict for {vt area} $vt_area {
    puts $report [format "%-3s %10.1f um2 %5.1f%%" $vt $area [expr {100.0 * $area / $logic_area}]]
}
close $report
set slvt_share [expr {100.0 * [dict get $vt_area SL] / $logic_area}]
puts [format "cells: SLVT %.1f%% of the logic area (limit %.0f%%)" $slvt_share $slvt_limit]
foreach file {wns tns worst_slack area} { puts [string trim [exec cat $out_dir/$file.rpt]] }

# Join the new cells to the rails
connect_supplies

# Record the checkpoint and a DEF for other tools
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
