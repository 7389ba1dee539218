# Clock tree check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Limits in ps at both corners, which the environment can override
set max_skew [expr {[info exists ::env(CLOCK_CHECK_MAX_SKEW)] ? $::env(CLOCK_CHECK_MAX_SKEW) : 75.0}]
set max_insertion [expr {[info exists ::env(CLOCK_CHECK_MAX_INSERTION)] ? $::env(CLOCK_CHECK_MAX_INSERTION) : 500.0}]
set corners {ss ff}

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr ::failures }
}

# Stop with a failure where an input is missing, because no figure can stand for it
proc give_up {text} {
    puts "FAIL: $text"
    puts "clock check: could not run"
    exit 2
}

# Check the inputs
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : [file join [file dirname [info script]] .. constraints func.sdc]}]
set rules $platform_dir/rcx_patterns.rules
if {![info exists ::env(FLOW_IN)]} { give_up "FLOW_IN names no routed database" }
foreach file [concat [list $::env(FLOW_IN) $sdc $rules $tech_lef] $cell_lefs $macro_lefs $slow_libs [corner_libs FF]] {
    if {![file readable $file]} { give_up "$file is missing" }
}
puts "clock check: $::env(FLOW_IN)"
puts "clock check: limits skew $max_skew ps, insertion $max_insertion ps"

# Read the routed design with the three corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ss tt ff
foreach corner {ss tt ff} upper {SS TT FF} {
    foreach lib [expr {$corner eq "ss" ? $slow_libs : [corner_libs $upper]}] { read_liberty -corner $corner $lib }
}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set scenes [lmap scene [get_scenes] { get_name $scene }]
foreach corner $corners {
    if {$corner ni $scenes} { give_up "corner $corner is not defined (have $scenes)" }
}

# Extract the routed wires
set start [clock seconds]
extract_parasitics -ext_model_file $rules -for_timing
puts "clock check: extracted in [expr {[clock seconds] - $start}] s"

# Collect the clock pins of the registers and the SRAMs. Clock gates are left out, because they
# sit inside the tree ahead of the registers they feed.
set block [ord::get_db_block]
set sinks [dict create]
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::db_to_sta_pin [$inst findITerm clk]]
    dict set sinks [get_full_name $pin] $pin
    incr macros
}
puts "clock check: [dict size $sinks] clock pins, $macros of them on SRAMs"

# Mark the sinks behind a clock delay that the flow put in on purpose, for a gate's enable or
# a register's data. Their lateness is planned, so the skew is taken over the other sinks.
proc planned_delay {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return 0 }
        if {[string match *clock_delay_* [$driver getName]]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
set planned [dict create]
dict for {name pin} $sinks {
    if {[planned_delay [sta::sta_to_db_pin $pin]]} { dict set planned $name 1 }
}
puts "clock check: [dict size $planned] clock pins behind a planned delay"
if {![dict size $sinks]} { give_up "no register clock pins found" }

# Read the arrival of each clock's rising edge at every sink, early and late, per corner.
# An inverting stage would turn it into a fall at the pin, so either transition is taken.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set arrivals [dict create]
set unclocked {}
foreach corner $corners {
    set start [clock seconds]
    dict for {pin object} $sinks {
        ::sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $object }
        set found 0
        foreach line [split $text \n] {
            if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
            if {$clock ni $clocks} continue
            if {[string is double -strict $rise_late]} {
                set early $rise_early
                set late $rise_late
            } elseif {[string is double -strict $fall_late]} {
                set early $fall_early
                set late $fall_late
            } else {
                continue
            }
            dict lappend arrivals [list $clock $corner] [list $pin $early $late]
            set found 1
        }
        if {!$found} { lappend unclocked "$pin ($corner)" }
    }
    puts "clock check: arrivals at $corner read in [expr {[clock seconds] - $start}] s"
}
verdict [expr {![llength $unclocked]}] "[llength $unclocked] clock pins without a clock arrival[expr {[llength $unclocked] ? ", first [lrange $unclocked 0 4]" : ""}]"

# Take the figures of each clock and corner
set rows {}
foreach clock $clocks {
    foreach corner $corners {
        set key [list $clock $corner]
        if {![dict exists $arrivals $key]} {
            verdict 0 "$clock at $corner: no sinks"
            continue
        }
        set entries [dict get $arrivals $key]
        lassign [lindex $entries 0] latest_pin earliest latest
        set first_pin $latest_pin
        set first_late $latest
        set balanced_latest -1e9
        set sum 0.0
        foreach entry $entries {
            lassign $entry pin early late
            set sum [expr {$sum + $late}]
            if {$early < $earliest} { set earliest $early }
            if {$late > $latest} { set latest $late; set latest_pin $pin }
            if {$late < $first_late} { set first_late $late; set first_pin $pin }
            if {![dict exists $planned $pin] && $late > $balanced_latest} { set balanced_latest $late }
        }
        set mean [expr {$sum / [llength $entries]}]
        set skew [expr {$balanced_latest - $first_late}]

        # Take the timer's own skew figure for reference, setup at the slow corner and hold at the fast one
        set check [expr {$corner eq "ss" ? "setup" : "hold"}]
        ::sta::with_output_to_variable text { report_clock_skew -$check -corner $corner -clock $clock -digits 3 }
        set sta_skew none
        if {![regexp "(-?\[0-9.\]+) $check skew" $text -> sta_skew]} { verdict 0 "$clock at $corner: no $check skew from the timer" }

        lappend rows [list $clock $corner [llength $entries] $earliest $first_late $mean $latest $skew $sta_skew $check]
        puts "clock check: $clock $corner latest at $latest_pin, first late arrival at $first_pin"
    }
}

# Print the table
puts ""
puts [format "%-9s %-6s %6s %9s %9s %9s %9s %8s %14s" clock corner sinks earliest min_late mean max_late skew timer_skew]
foreach row $rows {
    lassign $row clock corner count earliest first_late mean latest skew sta_skew check
    if {[string is double -strict $sta_skew]} { set sta_skew [format %.1f $sta_skew] }
    puts [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f %8.1f %8s %-5s" $clock $corner $count $earliest $first_late $mean $latest $skew $sta_skew $check]
}
puts ""
puts "Times in ps from the clock port. earliest is the earliest early arrival, min_late and max_late"
puts "bound the late arrivals, mean is their mean (the insertion delay), and skew is the latest late arrival"
puts "of the sinks with no planned delay - min_late."

# Compare with the limits
foreach row $rows {
    lassign $row clock corner count earliest first_late mean latest skew
    verdict [expr {$skew <= $max_skew}] [format "%s %s skew %.1f ps (limit %.1f)" $clock $corner $skew $max_skew]
    verdict [expr {$latest <= $max_insertion}] [format "%s %s insertion delay %.1f ps mean, %.1f max (limit %.1f)" $clock $corner $mean $latest $max_insertion]
}

puts "clock check: $failures failed"
if {$failures} { exit 1 }
