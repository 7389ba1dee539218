# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(FLOW_IN)
set stage $::env(FLOW_STAGE)
puts "check: $stage stage, $::env(FLOW_IN)"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr ::failures }
}
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }

# Move one input pin to the east edge, in memory only, to show that the check fails
if {[info exists ::env(FLOW_BREAK)]} {
    set pin [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set bottom [$box yMin]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] $bottom [$die xMax] [expr {$bottom + $height}]
    puts "check: s_axis_tdata\[0\] moved to the east edge for this run"
}

# Check the utilization of cells and macros
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [expr {100.0 * $target_utilization}]
if {$stage eq "floorplan"} {
    verdict [near $utilization $target 2.0] [format "utilization %.1f%% of the core (target %.0f +-2)" $utilization $target]
} else {
    puts [format "info: utilization after placement and repair %.1f%%" $utilization]
}

# Check the outline
set ratio [expr {[$core dx] / double([$core dy])}]
verdict [near $ratio $aspect_ratio 0.05] [format "core %.2f x %.2f um, ratio %.3f (target %.2f)" [um [$core dx]] [um [$core dy]] $ratio $aspect_ratio]

# Check the keep-out: a placement blockage and M1 to M4 obstructions of one box
set centre_x [expr {[$core xMin] + $keepout_x_share * [$core dx]}]
set centre_y [expr {[$core yMin] + $keepout_y_share * [$core dy]}]
proc keepout_box {box} {
    expr {[near [um [$box dx]] $::keepout_size 0.1] && [near [um [$box dy]] $::keepout_size 0.1] \
        && [near [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um $::centre_x] 0.5] \
        && [near [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] [um $::centre_y] 0.5]}
}
set blocked 0
foreach blockage [$block getBlockages] { if {[keepout_box [$blockage getBBox]]} { set blocked 1 } }
verdict $blocked [format "placement blockage of %.0f um square at %.1f %.1f um" $keepout_size [um $centre_x] [um $centre_y]]
set layers {}
foreach obstruction [$block getObstructions] {
    if {[keepout_box [$obstruction getBBox]]} { lappend layers [[[$obstruction getBBox] getTechLayer] getName] }
}
verdict [expr {[lsort $layers] eq [lsort $keepout_layers]}] "keep-out obstructs [lsort $layers] (want $keepout_layers)"
set intruders 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set left [expr {$centre_x - $keepout_size * $dbu / 2}]
    set bottom [expr {$centre_y - $keepout_size * $dbu / 2}]
    if {[$box xMax] > $left && [$box xMin] < $left + $keepout_size * $dbu && [$box yMax] > $bottom && [$box yMin] < $bottom + $keepout_size * $dbu} {
        incr intruders
    }
}
verdict [expr {$intruders == 0}] "$intruders cells in the keep-out"

# Check each port's edge; the core clock enters near the middle of the north edge
set misplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set want north
    foreach pattern $west_pins { if {[string match $pattern $name]} { set want west } }
    foreach pattern $east_pins { if {[string match $pattern $name]} { set want east } }
    set box [[lindex [$term getBPins] 0] getBBox]
    set edge none
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {$edge ne $want} { lappend misplaced "$name ($edge)" }
}
verdict [expr {![llength $misplaced]}] "ports on their edges; off: [lrange $misplaced 0 5]"
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
verdict [near [um $clock_x] [um [expr {([$die xMin] + [$die xMax]) / 2.0}]] [expr {0.05 * [um [$die dx]]}]] \
    [format "core_clk at x %.1f um on the north edge" [um $clock_x]]

# Check each macro's orientation, halo and the side its pins face
set wide_net 64
set placed [expr {$stage ne "floorplan"}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set text "[$inst getName] $orient"
    if {$orient ni {R0 MY}} { verdict 0 "$text is neither R0 nor MY"; continue }
    if {!$placed} continue
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # Skip the clock and other wide nets, whose loads lie all over the core
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] ok x y
            set sum [expr {$sum + $x}]
            incr count
        }
    }
    set logic_x [expr {$count ? $sum / $count : $middle}]
    set faces [expr {$orient eq "R0" ? $logic_x < $middle : $logic_x > $middle}]
    verdict $faces [format "%s pins face its logic (centre of its cells at %.1f um, macro at %.1f)" $text [um $logic_x] [um $middle]]
}
verdict [expr {$macro_halo <= 2.0}] "macro halo $macro_halo um"

# Check taps in every row
set bare 0
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] { if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break } }
    }
    if {!$found} { incr bare }
}
verdict [expr {$bare == 0}] "$bare of [llength [$block getRows]] rows without a tap"

# Check the layers: signals up to M7 and from M2, since M1 holds only pins and rails on this platform
set tech [$db getTech]
set routed_min [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set routed_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set layers_ok [expr {$routed_min eq "M2" && $routed_max eq "M7" && $routed_min eq $signal_min_layer \
    && $routed_max eq $signal_max_layer && $supply_layers eq {M8 M9}}]
verdict $layers_ok "signals on $routed_min to $routed_max (settings $signal_min_layer to $signal_max_layer), grid on $supply_layers"
foreach {layer width pitch} [list M8 $m8_strap_width $m8_strap_pitch M9 $m9_strap_width $m9_strap_pitch] {
    verdict [expr {$width / $pitch >= 0.16}] [format "%s: each rail covers %.1f%%" $layer [expr {100.0 * $width / $pitch}]]
}
verdict [expr {$m9_strap_pitch <= 10.0}] "M9 straps of one rail $m9_strap_pitch um apart"

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
    set joined [expr {![catch {check_power_grid -net $net -error_file $::env(FLOW_CHECK_DIR)/grid_$net.rpt} message]}]
    verdict $joined "$net grid connected[expr {$joined ? "" : ": $message, see grid_$net.rpt"}]"
}

# Trace the scan chains back from their outputs
if {$placed} {
    proc driver_of {net} {
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
        return ""
    }
    proc trace {out_port} {
        set net [[$::block findBTerm $out_port] getNet]
        set flops {}
        while {1} {
            if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT")} {
                return [list [[lindex [$net getBTerms] 0] getName] $flops]
            }
            set driver [driver_of $net]
            if {$driver eq ""} { return [list none $flops] }
            set inst [$driver getInst]
            set input [$inst findITerm SI]
            if {$input eq "NULL"} { set input [$inst findITerm A] } else { lappend flops $inst }
            if {$input eq "NULL" || [llength $flops] > 100000} { return [list broken $flops] }
            set net [$input getNet]
            if {$net eq "NULL"} { return [list open $flops] }
        }
    }
    set total 0
    set good 0
    for {set index 0} {$index < $core_chains} {incr index} {
        lassign [trace "scan_out\[$index\]"] start flops
        set ok [expr {[string match {scan_in\[*\]} $start] && [llength $flops] > 0}]
        incr total [llength $flops]
        if {$ok} { incr good }
        if {!$ok} { puts "chain scan_out\[$index\] starts at $start with [llength $flops] flops" }
    }
    lassign [trace scan_ring_out] start flops
    set ring_ok [expr {$start eq "scan_ring_in" && [llength $flops] > 0}]
    incr total [llength $flops]
    set all 0
    foreach inst [$block getInsts] { if {[$inst findITerm SI] ne "NULL"} { incr all } }
    verdict [expr {$good == $core_chains}] "$good of $core_chains core chains run from scan_in to scan_out"
    verdict $ring_ok "ring chain runs from scan_ring_in to scan_ring_out with [llength $flops] flops"
    verdict [expr {$total == $all}] "$total of $all scan flops on a chain"
}

puts "check: $failures failed"
if {$failures} { exit 1 }
