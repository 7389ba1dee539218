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
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $wire_layer_signal
set_wire_rc -clock -layer $wire_layer_clock
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set out_dir [file dirname $::env(FLOW_OUT)]
set start [clock seconds]

# Find the driver of a net, or nothing at a port
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# Name the port that a clock net reaches through buffers alone, or nothing behind a gate
proc clock_port {net} {
    while {[set inst [driver $net]] ne ""} {
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    set terms [$net getBTerms]
    return [expr {[llength $terms] ? [[lindex $terms 0] getName] : ""}]
}

# Take the SRAM clock pins off the clock before the tree. The tree builder would give the macros
# a tree of their own, balanced apart from the registers; they join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set port [clock_port [$pin getNet]]
    if {$port eq ""} { error "cts: [$inst getName] takes its clock from no port through buffers" }
    lappend sram_clocks [list [$inst getName] $pin $port]
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off for the tree"

# Build both trees. Non-default rules stay off the clock nets, because repair after the tree
# stops on them (ODB-0445).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
    -max_skew $clock_max_skew -max_sink_slew $clock_slew_limit
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Step from a clock net to the net above its buffer
proc parent {net} {
    set inst [driver $net]
    if {$inst eq ""} { return $net }
    return [[$inst findITerm A] getNet]
}


# Collect the clock pins of the registers that an SRAM reads from and writes to
proc sram_neighbours {name} {
    set cell [get_cells $name]
    set clocks {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
        if {![get_property $pin is_clock]} continue
        if {[[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
        lappend clocks [get_full_name $pin]
    }
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[[[$::block findInst $owner] getMaster] isBlock]} continue
        set clock [get_pins -quiet $owner/CLK]
        if {[llength $clock]} { lappend clocks [get_full_name $clock] }
    }
    return [lsort -unique $clocks]
}

# Hang each SRAM on a buffer of its own at its clock pin, fed from the register tree above the
# leaf of the nearest ungated register on the macro's own clock, and tune it to the mean arrival
# of the registers it talks to. The nearest such register keeps the tap close to the pin, since
# the registers that a macro talks to can sit far from its clock pin, and a long tap slows the
# whole branch.
set register_clock_pins {}
foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL"} { lappend register_clock_pins [$inst findITerm CLK] }
}
set sizes $sram_clock_buffers
set hooks {}
set count 0
foreach entry $sram_clocks {
    lassign $entry name pin port
    set neighbours [sram_neighbours $name]
    set late [mean [lmap clock $neighbours { get_property [get_pins $clock] arrival_max_rise }]]
    set early [mean [lmap clock $neighbours { get_property [get_pins $clock] arrival_min_rise }]]
    lassign [$pin getAvgXY] ok px py
    set nearest ""
    set nearest_distance 0
    foreach iterm $register_clock_pins {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$nearest ne "" && $distance >= $nearest_distance} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [clock_port $net] ne $port} continue
        set nearest $net
        set nearest_distance $distance
    }
    set size 1
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $sizes $size]] "sram_clock_buffer_$count"]
    set leaf [odb::dbNet_create $block "sram_clock_net_$count"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [parent $nearest]
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    dict set hooks $name [list $buffer $nearest $size $late $early]
    incr count
}

# Tune each SRAM's buffer: a size step moves it a few ps, a level of the tree about 30
for {set round 0} {$round < $sram_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {name hook} $hooks {
        lassign $hook buffer nearest size late early
        set clock [get_pins $name/clk]
        set gap [expr {([get_property $clock arrival_max_rise] - $late + [get_property $clock arrival_min_rise] - $early) / 2.0}]
        if {abs($gap + $sram_clock_lead) <= $sram_clock_tolerance} continue
        set input [$buffer findITerm A]
        set tap [$input getNet]
        if {$gap + $sram_clock_lead > 0} {
            if {$size < [llength $sizes] - 1} { incr size } else {
                set up [parent $tap]
                if {$up eq $tap} continue
                $input disconnect
                $input connect $up
                set size 0
            }
        } else {
            if {$size > 0} { incr size -1 } else {
                set down $nearest
                while {[parent $down] ne $tap} { set down [parent $down] }
                if {$down eq $nearest} continue
                $input disconnect
                $input connect $down
                set size [expr {[llength $sizes] - 1}]
            }
        }
        $buffer swapMaster [$db findMaster [lindex $sizes $size]]
        dict set hooks $name [list $buffer $nearest $size $late $early]
        incr changed
    }
    puts "cts: SRAM clock round $round, $changed buffers changed"
    if {!$changed} break
}

# Walk back from a scan input through buffers and delay cells to the scan flop that drives it
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [set inst [driver $net]] ne ""} {
        if {[$inst findITerm SI] ne "NULL"} { return $inst }
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Restitch the middle of every chain leaf by leaf, in the order the leaves first appear, so that
# neighbours in a chain share their clock buffer. Shift hold across leaves and clock gates costs
# a hold buffer on most links; the ends and the length of each chain stay.
set next {}
set heads {}
foreach inst [$block getInsts] {
    if {[set si [$inst findITerm SI]] eq "NULL"} continue
    set source [scan_source $si]
    if {$source eq ""} { lappend heads $inst } else { dict set next [$source getName] $inst }
}
set restitched 0
foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [[lindex $chain end] getName]]} { lappend chain [dict get $next [[lindex $chain end] getName]] }
    # Leave a section of one or two flops as it is, since it has no middle to reorder
    if {[llength $chain] < 3} continue
    set middle [lrange $chain 1 end-1]
    set leaves {}
    foreach inst $middle { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
    set order [concat [list [lindex $chain 0]] {*}[dict values $leaves] [list [lindex $chain end]]]
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        set si [[lindex $order $index] findITerm SI]
        $si disconnect
        $si connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    }
    set last [lindex $order end-1]
    set si [[lindex $order end] findITerm SI]
    if {[scan_source $si] ne $last} {
        $si disconnect
        $si connect [[$last findITerm QN] getNet]
    }
    incr restitched [llength $middle]
}
puts "cts: [llength $heads] scan chain sections restitched by clock leaf ($restitched flops)"

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Record each SRAM's clock against its registers
set report [open $out_dir/sram_clocks.rpt w]
puts $report "sram late_ps early_ps gap_late_ps gap_early_ps slew_ps"
dict for {name hook} $hooks {
    lassign $hook buffer nearest size late early
    set clock [get_pins $name/clk]
    puts $report [format "%s %.1f %.1f %+.1f %+.1f %.1f" $name $late $early \
        [expr {[get_property $clock arrival_max_rise] - $late}] [expr {[get_property $clock arrival_min_rise] - $early}] \
        [get_property $clock slew_max_rise]]
}
close $report

# Time the built tree: read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -corner ss > $out_dir/skew_before_repair.rpt
report_tns -min > $out_dir/hold_before_repair.rpt
report_wns -min >> $out_dir/hold_before_repair.rpt
report_checks -corner ff -path_delay min -group_path_count 100000 -slack_max 0 -format end >> $out_dir/hold_before_repair.rpt
set hold_ends [llength [regexp -all -inline VIOLATED [exec cat $out_dir/hold_before_repair.rpt]]]
puts "cts: $hold_ends hold ends miss at FF before repair"

set delay_master [$db findMaster $gate_delay_buffer]
# Bring the stream ports' registers near the mean clock arrival of all the clock's registers at
# SS, since the port budgets are measured from that mean. A leaf that clocks a late port register
# takes its clock from one buffer higher, round by round, so that the leaf keeps its load and the
# net above gains one input. Under a clock gate the gate is lifted instead. An early port register
# goes behind a delay buffer.
set port_flops {}
foreach name [port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    lappend port_flops $inst
}
set port_lifted 0
set port_delayed 0
for {set round 0} {$round < $port_clock_rounds} {incr round} {
    set center [mean_clock_arrival core_clk ss]
    set arrivals [lmap inst $port_flops { get_property [inst_pin $inst CLK] arrival_max_rise }]
    set late_leaves [dict create]
    set changed 0
    foreach inst $port_flops arrival $arrivals {
        if {$arrival < $center - $port_clock_tolerance} {
            delay_clock $inst $delay_master port_clock_delay_$port_delayed
            incr port_delayed
            incr changed
        } elseif {$arrival > $center + $port_clock_tolerance} {
            set leaf [driver [[$inst findITerm CLK] getNet]]
            if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} { dict set late_leaves [$leaf getName] $leaf }
        }
    }
    set late_gates [dict create]
    dict for {name leaf} $late_leaves {
        set above [driver [[$leaf findITerm A] getNet]]
        if {$above ne "" && [$above findITerm GCLK] ne "NULL"} {
            dict set late_gates [$above getName] $above
            continue
        }
        if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} continue
        set input [$leaf findITerm A]
        $input disconnect
        $input connect [[$above findITerm A] getNet]
        incr port_lifted
        incr changed
    }

    # A clock gate whose leaves clock late port registers takes its clock from one buffer higher,
    # which moves its whole branch
    dict for {name gate} $late_gates {
        set clock_pin [$gate findITerm CLK]
        set above [driver [$clock_pin getNet]]
        if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} continue
        $clock_pin disconnect
        $clock_pin connect [[$above findITerm A] getNet]
        incr port_lifted
        incr changed
    }
    estimate_parasitics -placement
    set arrivals [lmap inst $port_flops { get_property [inst_pin $inst CLK] arrival_max_rise }]
    puts [format "cts: port registers round %d, %d leaves lifted or registers delayed, arrival %.1f to %.1f ps about the clock's mean of %.1f" \
        $round $changed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_arrival core_clk ss]]
    if {!$changed} break
}
puts "cts: [llength $port_flops] port registers, $port_lifted leaf lifts, $port_delayed registers behind a delay buffer"
set center [mean_clock_arrival core_clk ss]
foreach inst $port_flops {
    set arrival [get_property [inst_pin $inst CLK] arrival_max_rise]
    if {abs($arrival - $center) <= $port_clock_tolerance} continue
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {[set cell [driver $net]] ne "" && [llength $chain] < 12} {
        lappend chain "[$cell getName] ([[$cell getMaster] getName])"
        if {[$cell findITerm A] eq "NULL"} break
        set net [[$cell findITerm A] getNet]
    }
    puts [format "cts: port register %s at %.1f ps stays off the mean: %s" [$inst getName] $arrival [join $chain " < "]]
}

# Clock a gate later where its enable misses the gating check and its registers have the
# slack to give. The tree hangs a gate well above its registers, so its enable has about
# 200 ps less time than their data, and the deepest enables miss by a few ps.
set delayed 0
for {set round 0} {$round < $gate_delay_rounds} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set slack [get_property [inst_pin $inst ENA] slack_max]
        if {$slack eq "INF" || $slack >= $gate_delay_margin} continue
        set give 1e9
        foreach register [gated_registers $inst] {
            set launch [get_property [inst_pin $register QN] slack_max]
            if {$launch ne "INF" && $launch < $give} { set give $launch }
        }
        if {$give < $gate_delay_margin - $slack + $gate_delay_step} continue
        delay_clock $inst $delay_master gate_clock_delay_$delayed
        puts [format "cts: gate %s clocked later, enable slack %.1f ps, its registers give %.1f ps" [$inst getName] $slack $give]
        incr delayed
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
}
puts "cts: $delayed gate clock delays"

# Repair setup at the slow corner, then hold at the fast one. Hold may use the delay cells,
# which the platform keeps from every other step.
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set setup_added [expr {[llength [$block getInsts]] - $cells_before}]
unset_dont_use $hold_cells
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: setup repair added $setup_added cells, hold repair $hold_added"

# Repair the slew of the delay cells' long wires, then the hold that this repair takes back
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
puts "cts: slew repair and hold again added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew -corner ss > $out_dir/skew.rpt
report_clock_skew -corner tt >> $out_dir/skew.rpt
report_clock_skew -corner ff -hold >> $out_dir/skew.rpt
report_clock_latency -corner ss > $out_dir/latency.rpt
report_clock_latency -corner tt >> $out_dir/latency.rpt
report_clock_latency -corner ff >> $out_dir/latency.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_wns -min > $out_dir/hold.rpt
report_tns -min >> $out_dir/hold.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold_paths.rpt

# Measure the clock-pin slew over all corners, which bounds the typical one
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew eq "INF"} continue
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
puts [format "cts: worst clock-pin slew over the corners %.1f ps at %s (limit at TT %.0f)" $worst_slew $worst_pin $clock_slew_limit]
puts "cts: [expr {[clock seconds] - $start}] s"
foreach file {skew wns tns hold} { puts [string trim [exec cat $out_dir/$file.rpt]] }

# Join the new cells to the rails
connect_supplies

# Record the checkpoint and a DEF for other tools
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
