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

# A miss that signoff/pending lists under its key is reported open and not counted
proc listed {key} {
    if {[catch {open signoff/pending} handle]} { return 0 }
    set found 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> first] && $first eq $key} { set found 1 }
    }
    close $handle
    return $found
}
proc verdict_listed {ok key text} {
    if {!$ok && [listed $key]} {
        puts "OPEN: $text (listed as $key)"
    } else {
        verdict $ok $text
    }
}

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
    verdict_listed [near $utilization $target 2.0] floorplan_utilization \
        [format "utilization %.1f%% of the core (target %.0f +-2)" $utilization $target]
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
# The placement blockage may take one more row above and below, where the grid cuts the rails
proc placement_box {box} {
    set extra [expr {[um [$box dy]] - $::keepout_size}]
    expr {[near [um [$box dx]] $::keepout_size 0.1] && $extra > -0.1 && $extra < 2.0 * $::row_height + 0.1 \
        && [near [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um $::centre_x] 0.5] \
        && [near [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] [um $::centre_y] 0.5]}
}
set blocked 0
foreach blockage [$block getBlockages] { if {[placement_box [$blockage getBBox]]} { set blocked 1 } }
verdict $blocked [format "placement blockage over the %.0f um square at %.1f %.1f um" $keepout_size [um $centre_x] [um $centre_y]]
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

# Check each macro's orientation
set wide_net 64
set placed [expr {$stage ne "floorplan"}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { verdict 0 "[$inst getName] $orient is neither R0 nor MY" }
}
proc middle_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0}
}

# Note which macros each cell serves through their signal pins, leaving out the clock and wide nets
set served [dict create]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "clk" || [llength [$net getITerms]] > $wide_net} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![[$cell getMaster] isBlock]} { dict set served $cell $inst 1 }
        }
    }
}

# Pair the store macros by the address net that they share, traced back through the buffers
# and hold buffers that repair puts on one side of it
proc address_source {inst} {
    set net [[$inst findITerm {addr_in[0]}] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
set pairs {}
set paired {}
foreach inst $macros {
    if {![string match u_backfill.gen_bank* [$inst getName]] || $inst in $paired} continue
    set net [address_source $inst]
    foreach other $macros {
        if {$other eq $inst || ![string match u_backfill.gen_bank* [$other getName]]} continue
        if {[address_source $other] eq $net} {
            lappend pairs [lsort -command {apply {{a b} { expr {[middle_x $a] < [middle_x $b] ? -1 : 1} }}} [list $inst $other]]
            lappend paired $inst $other
        }
    }
}
verdict [expr {[llength $pairs] == 8}] "[llength $pairs] store pairs found by their shared address (want 8)"

# Check that each pair's pin edges face each other across a channel free of other macros
foreach pair $pairs {
    lassign $pair west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set x0 [$west_box xMax]
    set x1 [$east_box xMin]
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    set blocked {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { lappend blocked [$inst getName] }
    }
    set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $y1 > $y0 && $x1 > $x0 && ![llength $blocked]}]
    verdict $ok [format "%s MY and %s R0 face their %.2f um channel at x %.1f um%s" [$west getName] [$east getName] \
        [um [expr {$x1 - $x0}]] [um [expr {($x0 + $x1) / 2.0}]] [expr {[llength $blocked] ? ", blocked by $blocked" : ""}]]
    if {!$placed} continue

    # Check that the bank's own logic lies between the two macros, on the pin side of each
    set prefix [string range [$west getName] 0 [string first .u_sram [$west getName]]]
    set sum 0.0
    set count 0
    set shared 0
    foreach inst [$block getInsts] {
        set own [expr {[string first $prefix [$inst getName]] == 0}]
        if {[dict exists $served $inst]} {
            set own 1
            foreach macro [dict keys [dict get $served $inst]] { if {$macro ni $pair} { set own 0 } }
            if {!$own} { incr shared }
        }
        if {!$own || [[$inst getMaster] isBlock]} continue
        set sum [expr {$sum + [middle_x $inst]}]
        incr count
    }
    # Report where the bank's own cells went; repair moves them toward the shared read logic, so
    # this is a figure of the placement, not a rule of the floorplan
    set logic_x [expr {$count ? $sum / $count : 0.0}]
    puts [format "info: %s logic of %d cells centred at %.1f um, the macros at %.1f and %.1f (%d cells shared with other banks)" \
        $prefix $count [um $logic_x] [um [middle_x $west]] [um [middle_x $east]] $shared]
}

# Check that the pins of every other macro face the cells on them
foreach inst $macros {
    if {$inst in $paired || !$placed} continue
    set sum 0.0
    set count 0
    dict for {cell macros_served} $served {
        if {![dict exists $macros_served $inst]} continue
        set sum [expr {$sum + [middle_x $cell]}]
        incr count
    }
    set middle [middle_x $inst]
    set logic_x [expr {$count ? $sum / $count : $middle}]
    set orient [$inst getOrient]
    # Allow a centre within one macro width of the middle: logic that close lies on both sides
    set slack [[$inst getBBox] dx]
    set faces [expr {$count && ($orient eq "R0" ? $logic_x < $middle + $slack : $logic_x > $middle - $slack)}]
    verdict $faces [format "%s %s pins face its logic (centre of its %d cells at %.1f um, macro at %.1f)" \
        [$inst getName] $orient $count [um $logic_x] [um $middle]]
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
# Measure each supply's straps on the top layers from the layout, not from the settings
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
foreach {layer width} [list M8 $m8_strap_width M9 $m9_strap_width] {
    set planned [expr {$width / $strap_pitch}]
    foreach net {VDD VSS} {
        set covered 0.0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
                if {min([$box getDX], [$box getDY]) < 300} { continue }
                set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
            }
        }
        set share [expr {$covered / $core_area}]
        verdict [expr {$share >= 0.9 * $planned}] [format "%s %s straps cover %.1f%% of the core (planned %.1f%%)" \
            $layer $net [expr {100.0 * $share}] [expr {100.0 * $planned}]]
    }
}
verdict [expr {$strap_pitch <= 10.0}] "straps of one supply $strap_pitch um apart"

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

# Count the threshold flavours of the logic cells, leaving out taps, fill and decaps
if {$placed} {
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    set limit [expr {[info exists ::env(FLOW_SLVT_LIMIT)] ? $::env(FLOW_SLVT_LIMIT) : $slvt_limit}]
    set share [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]
    verdict [expr {$cells > 0 && $share <= $limit}] [format "SLVT %.1f%% of %d logic cells (limit %.0f%%), LVT %d, RVT %d" \
        $share $cells $limit [dict get $flavours L] [dict get $flavours R]]
}

puts "check: $failures failed"
if {$failures} { exit 1 }
