# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {int(round($value * $::dbu))}] }

# Sum the macros and the cells
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
        set twin [$db findMaster "[dict get $scan_map $flop]_ASAP7_75t_$vt"]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# Size the core so that cells after scan and repair fill the target with the macros
set final_cells [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]
set core_area [expr {($macro_area + $final_cells) / $target_utilization}]
set core_height [expr {$row_height * 2 * round(sqrt($core_area / $aspect_ratio) / ($row_height * 2))}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
puts [format "floorplan: cells %.0f um2, scan adds %.0f, macros %.0f, core %.2f x %.2f um (ratio %.3f)" \
    $cell_area $scan_growth $macro_area $core_width $core_height [expr {$core_width / $core_height}]]

# Make the die and rows, with the margin on the site grid
set margin_x [expr {$site_width * ceil($die_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($die_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find macros by master and instance path
proc find_macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::macro_masters} continue
        set path [string map {. /} [$inst getName]]
        if {[string match $pattern $path]} { lappend found $inst }
    }
    set named [lmap inst $found { list [$inst getName] $inst }]
    return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Place one macro on the row grid; R0 has its pins on the west edge, MY on the east edge
proc put_macro {inst x y orient} {
    set x [expr {$::core_x0 + $::site_width * floor(($x - $::core_x0) / $::site_width + 1e-6)}]
    set y [expr {$::core_y0 + $::row_height * floor(($y - $::core_y0) / $::row_height + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [um $::core_x0] || [$box yMin] < [um $::core_y0] || [$box xMax] > [um $::core_x1] || [$box yMax] > [um $::core_y1]} {
        error "floorplan: [$inst getName] leaves the core"
    }
}

set inputs [find_macros u_ingress/u_store_*]
set tables [find_macros u_number/u_table_*]
set banks [find_macros u_backfill/gen_bank*/u_sram_*]
set stacks [find_macros u_scope/u_stack_*]
set patch_table [find_macros u_backfill/u_patch_table*]
foreach {name list count} [list inputs $inputs 2 tables $tables 3 banks $banks 16 stacks $stacks 2 patch_table $patch_table 1] {
    if {[llength $list] != $count} { error "floorplan: found [llength $list] $name macros, expected $count" }
}

# Put the input store at the west edge, pins east toward the classifier
lassign [macro_size [lindex $inputs 0]] width height
set gap [expr {($core_y1 - $core_y0 - 2 * $height) / 3.0}]
set y $core_y0
foreach inst $inputs {
    set y [expr {$y + $gap}]
    put_macro $inst [expr {$core_x0 + $input_edge_gap}] $y MY
    set y [expr {$y + $height}]
}

# Put the power table on the north edge above the multiplier, west of the store banks
set bank_x0 [expr {$core_x1 - $backfill_row_width}]
lassign [macro_size [lindex $tables 0]] width height
set y [expr {$core_y1 - $height}]
set x [expr {$bank_x0 - $table_channel - 3 * $width - $back_gap - $table_channel}]
put_macro [lindex $tables 0] $x $y MY
set x [expr {$x + $width + $table_channel}]
put_macro [lindex $tables 1] $x $y R0
set x [expr {$x + $width + $back_gap}]
put_macro [lindex $tables 2] $x $y MY

# Put the store banks in two rows of facing pairs, bank logic in each pair's channel
lassign [macro_size [lindex $banks 0]] width height
set channel [expr {($backfill_row_width - 8 * $width - 3 * $back_gap) / 4.0}]
for {set index 0} {$index < 16} {incr index} {
    set row [expr {$index / 8}]
    set slot [expr {$index % 8}]
    set pair [expr {$slot / 2}]
    set x [expr {$bank_x0 + $pair * (2 * $width + $channel + $back_gap) + ($slot % 2) * ($width + $channel)}]
    set y [expr {$row == 0 ? $core_y1 - $height : $core_y0}]
    put_macro [lindex $banks $index] $x $y [expr {$slot % 2 ? "R0" : "MY"}]
}
set band_y0 [expr {$core_y0 + $height}]
set band_y1 [expr {$core_y1 - $height}]

# Put the scope stack at the west end of the middle band, pins east toward the scope logic
lassign [macro_size [lindex $stacks 0]] width height
set y [expr {($band_y0 + $band_y1) / 2.0 - $height - 1.0}]
foreach inst $stacks {
    put_macro $inst [expr {$bank_x0 + 2.0}] $y MY
    set y [expr {$y + $height + 2.0}]
}

# Put the patch table in the middle of the band, pins west toward the packer
lassign [macro_size [lindex $patch_table 0]] width height
put_macro [lindex $patch_table 0] [expr {$bank_x0 + $backfill_row_width / 2.0}] \
    [expr {($band_y0 + $band_y1 - $height) / 2.0}] R0

# Check that no macros overlap, and that the keep-out stays clear of their halos
set keepout_cx [expr {$core_x0 + $keepout_x_share * ($core_x1 - $core_x0)}]
set keepout_cy [expr {$core_y0 + $keepout_y_share * ($core_y1 - $core_y0)}]
set half [expr {$keepout_size / 2.0}]
set boxes [list [list keep-out [expr {$keepout_cx - $half - $macro_halo}] [expr {$keepout_cy - $half - $macro_halo}] \
    [expr {$keepout_cx + $half + $macro_halo}] [expr {$keepout_cy + $half + $macro_halo}]]]
foreach inst [concat $inputs $tables $banks $stacks $patch_table] {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
        if {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0} {
            error "floorplan: $name_a and $name_b overlap"
        }
    }
}
set table_x [expr {[[[lindex $tables 0] getBBox] xMin] / double($dbu)}]
puts [format "floorplan: power table from x %.1f um (%.0f%% of the core), store banks from x %.1f um, middle band %.1f um high" \
    $table_x [expr {100.0 * ($table_x - $core_x0) / ($core_x1 - $core_x0)}] $bank_x0 [expr {$band_y1 - $band_y0}]]

# Insert taps, then fill the rows that the tap command leaves bare
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block placement and the lower layers at the keep-out, after the taps, which ignore it
set box [lmap value [list [expr {$keepout_cx - $half}] [expr {$keepout_cy - $half}] \
    [expr {$keepout_cx + $half}] [expr {$keepout_cy + $half}]] { um $value }]
odb::dbBlockage_create $block {*}$box
lassign $box left bottom right top
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
foreach name $keepout_layers {
    odb::dbObstruction_create $block [[$block getTech] findLayer $name] {*}$box
}
puts [format "keep-out %.1f x %.1f um centred at %.2f %.2f, %d taps taken out of it" $keepout_size $keepout_size $keepout_cx $keepout_cy $dropped]

set tap_master [$db findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}
set added 0
set limit [um $tap_distance]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [expr {[$box xMax] - $tap_width}]
    set y [$box yMin]
    if {$x1 < $x0} continue
    set xs {}
    if {[dict exists $taps_by_row $y]} {
        set xs [lsort -integer [lmap x [dict get $taps_by_row $y] { expr {$x >= $x0 && $x <= $x1 ? $x : [continue]} }]]
    }
    set wanted {}
    set last [expr {$x0 - $limit - 1}]
    foreach x [concat $xs [list [expr {$x1 + $limit + 1}]]] {
        while {$x - $last > 2 * $limit} {
            set next [expr {min($last + 2 * $limit, $x1)}]
            if {$last < $x0} { set next $x0 }
            lappend wanted $next
            set last $next
        }
        set last $x
    }
    set site_step [[$row getSite] getWidth]
    foreach x $wanted {
        set round 0
        if {$x + $tap_width > $left && $x < $right && $y + [[$row getSite] getHeight] > $bottom && $y < $top} {
            if {$x - $left < $right - $x && $left - $tap_width >= $x0} {
                set x [expr {$left - $tap_width}]
            } else {
                set x $right
                set round [expr {$site_step - 1}]
            }
        }
        set x [expr {$x0 + $site_step * (($x - $x0 + $round) / $site_step)}]
        set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "taps: $added added in rows that the tap command left bare"

# Place the pins by edge; the core clock enters at the middle of the north edge
set west {}
set east {}
set north {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set edge ""
    foreach {patterns side} [list $west_pins west $east_pins east $north_pins north] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set edge $side } }
        if {$edge ne ""} break
    }
    if {$edge eq ""} { error "floorplan: port $name has no edge" }
    lappend $edge $name
}
set band_low [expr {$band_y0 + 1.0}]
set band_high [expr {$band_y1 - 1.0}]
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list [expr {$die_width / 2.0}] [expr {$die_height - 0.2}]] \
    -pin_size {0.048 0.4}

# Pair each chain's ports on the north edge, west to east in chain order
set step [expr {($core_x1 - $core_x0) / $core_chains}]
for {set index 0} {$index < $core_chains} {incr index} {
    set x [expr {$core_x0 + ($index + 0.5) * $step}]
    place_pin -pin_name "scan_in\[$index\]" -layer $pin_ver_layer -location [list [expr {$x - 0.48}] [expr {$die_height - 0.2}]] -pin_size {0.048 0.4}
    place_pin -pin_name "scan_out\[$index\]" -layer $pin_ver_layer -location [list [expr {$x + 0.48}] [expr {$die_height - 0.2}]] -pin_size {0.048 0.4}
}
set north [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $north {scan_in*}] {scan_out*}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [lsearch -all -inline -not $north core_clk] -region top:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# Record the checkpoint
puts [format "floorplan: utilization %.1f%% of the core (cells and macros, before scan)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
write_db $::env(FLOW_OUT)
