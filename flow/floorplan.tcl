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

# Take the core fixed at RTL freeze, and report the utilization that the cells after scan and
# repair give it with the macros
set final_cells [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]
lassign $core_size core_width core_height
puts [format "floorplan: cells %.0f um2, scan adds %.0f, macros %.0f, core %.3f x %.3f um (ratio %.3f), %.1f%% full" \
    $cell_area $scan_growth $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($macro_area + $final_cells) / ($core_width * $core_height)}]]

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
    $inst setPlacementStatus PLACED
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

# Put the input store at the west edge
lassign [macro_size [lindex $inputs 0]] width height
set gap [expr {($core_y1 - $core_y0 - 2 * $height) / 3.0}]
set y $core_y0
foreach inst $inputs {
    set y [expr {$y + $gap}]
    put_macro $inst [expr {$core_x0 + $input_edge_gap}] $y MY
    set y [expr {$y + $height}]
}

# Lay out a row of macros westward from its east end: a channel wherever pins face, else the back gap
proc lay_row {insts orients x_east y channel back_gap} {
    set x $x_east
    set east_orient ""
    foreach inst [lreverse $insts] orient [lreverse $orients] {
        lassign [macro_size $inst] width height
        set gap [expr {$east_orient eq "R0" || $orient eq "MY" ? $channel : $back_gap}]
        if {$east_orient eq ""} { set gap 0.0 }
        set x [expr {$x - $gap - $width}]
        put_macro $inst $x $y $orient
        set east_orient $orient
    }
}

# Put the power table on the north edge above the multiplier, west of the store banks, pins east for now
set bank_x0 [expr {$core_x1 - $backfill_row_width}]
lassign [macro_size [lindex $tables 0]] width height
set table_y [expr {$core_y1 - $height}]
set table_x1 [expr {$bank_x0 - $table_channel}]
lay_row $tables {MY MY MY} $table_x1 $table_y $table_channel $back_gap

# Pair the store macros by the address net that they share
proc address_net {inst} { [$inst findITerm {addr_in[0]}] getNet }
set pairs {}
set paired {}
foreach inst $banks {
    if {$inst in $paired} continue
    set net [address_net $inst]
    set partner ""
    foreach other $banks {
        if {$other ne $inst && $other ni $paired && [address_net $other] eq $net} { set partner $other }
    }
    if {$partner eq ""} { error "floorplan: [$inst getName] shares its address with no other store macro" }
    lappend pairs [list $inst $partner]
    lappend paired $inst $partner
}
if {[llength $pairs] != 8} { error "floorplan: found [llength $pairs] store pairs, expected 8" }

# Put the store pairs in two rows of four, each pair facing its own channel, which holds the bank logic
lassign [macro_size [lindex $banks 0]] width height
set channel [expr {($backfill_row_width - 8 * $width - 3 * $back_gap) / 4.0}]
set pair_channels {}
for {set index 0} {$index < 8} {incr index} {
    set row [expr {$index / 4}]
    set x [expr {$bank_x0 + ($index % 4) * (2 * $width + $channel + $back_gap)}]
    set y [expr {$row == 0 ? $core_y1 - $height : $core_y0}]
    lassign [lindex $pairs $index] west east
    put_macro $west $x $y MY
    put_macro $east [expr {$x + $width + $channel}] $y R0
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    lappend pair_channels [list [$west_box xMax] [$east_box xMin] $row]
}
set band_y0 [expr {$core_y0 + $height}]
set band_y1 [expr {$core_y1 - $height}]
puts [format "floorplan: 8 store pairs, channels %.2f um wide" $channel]

# Put the scope stack at the west end of the middle band
lassign [macro_size [lindex $stacks 0]] width height
set y [expr {($band_y0 + $band_y1) / 2.0 - $height - 1.0}]
foreach inst $stacks {
    put_macro $inst [expr {$bank_x0 + 2.0}] $y MY
    set y [expr {$y + $height + 2.0}]
}

# Put the patch table west of the scope stack, at the west end of the band and clear of the
# banks' guides. In the middle of the band it stood where the banks' read buses cross the
# band, and global routing ran over on M6 along its east edge.
lassign [macro_size [lindex $patch_table 0]] width height
put_macro [lindex $patch_table 0] [expr {$bank_x0 + 2.0 - $macro_guide_width - $width}] \
    [expr {($band_y0 + $band_y1 - $height) / 2.0}] R0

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

# Snap a north pin to the nearest track of its layer, or the router leaves it off grid
set pin_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_ver_layer]] getGridX]
set track_origin [lindex $pin_tracks 0]
set track_step [expr {[lindex $pin_tracks 1] - $track_origin}]
proc on_track {x} {
    set steps [expr {round(([um $x] - $::track_origin) / double($::track_step))}]
    expr {($::track_origin + $steps * $::track_step) / double($::dbu)}
}

place_pin -pin_name core_clk -layer $pin_ver_layer -location [list [on_track [expr {$die_width / 2.0}]] [expr {$die_height - 0.2}]] \
    -pin_size {0.024 0.4}

# Pair each chain's ports on the north edge, west to east in chain order
set step [expr {($core_x1 - $core_x0) / $core_chains}]
for {set index 0} {$index < $core_chains} {incr index} {
    set x [expr {$core_x0 + ($index + 0.5) * $step}]
    place_pin -pin_name "scan_in\[$index\]" -layer $pin_ver_layer -location [list [on_track [expr {$x - 0.48}]] [expr {$die_height - 0.2}]] -pin_size {0.024 0.4}
    place_pin -pin_name "scan_out\[$index\]" -layer $pin_ver_layer -location [list [on_track [expr {$x + 0.48}]] [expr {$die_height - 0.2}]] -pin_size {0.024 0.4}
}
set north [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $north {scan_in*}] {scan_out*}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [lsearch -all -inline -not $north core_clk] -region top:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# Place the cells roughly, without timing, to see where each macro's logic lies
global_placement -density $place_density -overflow $trial_overflow

# Find the middle of the cells on a macro's signal pins, leaving out the clock and wide nets
set wide_net 64
proc logic_x {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "clk" || [llength [$net getITerms]] > $::wide_net} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} continue
            lassign [$other getAvgXY] ok x y
            set sum [expr {$sum + $x}]
            incr count
        }
    }
    if {!$count} { error "floorplan: [$inst getName] has no logic on its pins" }
    expr {$sum / $count / $::dbu}
}

# Turn the pins of every macro outside the store pairs toward its logic
proc facing {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set x [logic_x $inst]
    puts [format "floorplan: %s logic at x %.1f um, macro at %.1f" [$inst getName] $x $middle]
    expr {$x < $middle ? "R0" : "MY"}
}
set table_orients [lmap inst $tables { facing $inst }]
foreach inst [concat $inputs $stacks $patch_table] {
    lassign [$inst getLocation] x y
    put_macro $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [facing $inst]
}
lay_row $tables $table_orients $table_x1 $table_y $table_channel $back_gap

# Take the rough placement back
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus NONE }
}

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

# Note which macros each cell serves through their signal pins
set served [dict create]
foreach inst [concat $inputs $tables $banks $stacks $patch_table] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "clk" || [llength [$net getITerms]] > $wide_net} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![[$cell getMaster] isBlock]} { dict set served $cell $inst 1 }
        }
    }
}

# Guide a group of cells into a box; place.tcl lifts the guides after global placement, because
# the placer keeps every other cell out of a region, repair buffers included
set guide_count 0
proc guide {label box members} {
    set region [odb::dbRegion_create $::block "guide_$::guide_count"]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region "guide_group_$::guide_count"]
    set members [lsort -unique $members]
    foreach inst $members { $group addInst $inst }
    puts [format "floorplan: %s, %d cells guided into x %.1f to %.1f um, y %.1f to %.1f um" $label [llength $members] \
        [expr {$x0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
    incr ::guide_count
}

# Find the cells that serve only the given macros
proc own_cells {macros} {
    set cells {}
    dict for {cell served_macros} $::served {
        set own 1
        foreach inst [dict keys $served_macros] { if {$inst ni $macros} { set own 0 } }
        if {$own} { lappend cells $cell }
    }
    return $cells
}

# Guide each bank's own logic into its channel and a strip of the band beside it
foreach pair $pairs channel_box $pair_channels {
    lassign $pair west east
    lassign $channel_box x0 x1 row
    set prefix [string range [$west getName] 0 [string first .u_sram [$west getName]]]
    set members [own_cells $pair]
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} { lappend members $inst }
    }
    set depth [um [expr {[lindex [macro_size $west] 1] + $bank_region_depth}]]
    if {$row == 0} {
        set y1 [um $core_y1]
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 [um $core_y0]
        set y1 [expr {$y0 + $depth}]
    }
    guide "$prefix logic" [list $x0 $y0 $x1 $y1] $members
}

# Guide the logic of every other macro to its pin edge, up to the next macro or the guide width
set others [concat $inputs $tables $stacks $patch_table]
set guides [dict create]
foreach inst $others {
    set box [$inst getBBox]
    set east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    set limit [expr {$east ? $edge + [um $macro_guide_width] : $edge - [um $macro_guide_width]}]
    set limit [expr {$east ? min($limit, [um $core_x1]) : max($limit, [um $core_x0])}]
    foreach other [concat $inputs $tables $banks $stacks $patch_table] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$east && [$other_box xMin] >= $edge} { set limit [expr {min($limit, [$other_box xMin])}] }
        if {!$east && [$other_box xMax] <= $edge} { set limit [expr {max($limit, [$other_box xMax])}] }
    }
    set key [list [expr {min($edge, $limit)}] [$box yMin] [expr {max($edge, $limit)}] [$box yMax]]
    dict lappend guides $key $inst
}
dict for {box macros} $guides {
    guide "[join [lmap inst $macros { $inst getName }] {, }] logic" $box [own_cells $macros]
}

# Insert taps, then fill the rows that the tap command leaves bare
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block placement and the lower layers at the keep-out, after the taps, which ignore it.
# The placement blockage takes one more row above and below, because the grid cuts the rails
# that run along the keep-out's edges, and cells there would have no supply.
set box [lmap value [list [expr {$keepout_cx - $half}] [expr {$keepout_cy - $half}] \
    [expr {$keepout_cx + $half}] [expr {$keepout_cy + $half}]] { um $value }]
lassign $box left bottom right top
set bottom [expr {$bottom - [um $row_height]}]
set top [expr {$top + [um $row_height]}]
odb::dbBlockage_create $block $left $bottom $right $top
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

# Record the checkpoint
puts [format "floorplan: utilization %.1f%% of the core (cells and macros, before scan)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
write_db $::env(FLOW_OUT)
