# Hand-off views check

lassign $argv top dir ports_file corners
set files [lrange $argv 4 end]
set failures 0
proc verdict {ok text} {
    puts "views check: [expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr ::failures }
}
proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc short_list {items} {
    if {[llength $items] > 6} { return "[join [lrange $items 0 5] {, }] and [expr {[llength $items] - 6}] more" }
    join $items {, }
}

# Compare a view's ports with the block's
proc compare_ports {view found} {
    set missing {}
    set wrong {}
    dict for {name direction} $::block_ports {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend wrong "$name ([dict get $found $name])"
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $::block_ports $name]} { lappend extra $name }
    }
    verdict [expr {![llength $missing]}] "$view has every port of the block[expr {[llength $missing] ? ", missing [short_list $missing]" : ""}]"
    verdict [expr {![llength $extra]}] "$view has no other port[expr {[llength $extra] ? ", extra [short_list $extra]" : ""}]"
    verdict [expr {![llength $wrong]}] "$view gives each port its direction[expr {[llength $wrong] ? ", wrong [short_list $wrong]" : ""}]"
}

# Split a text at each match of a pattern
proc regsplit {pattern text} {
    set pieces {}
    set from 0
    foreach pair [regexp -all -inline -indices $pattern $text] {
        lappend pieces [string range $text $from [expr {[lindex $pair 0] - 1}]]
        set from [expr {[lindex $pair 1] + 1}]
    }
    lappend pieces [string range $text $from end]
}

# Collect the first value of each clock-to-output table, by pin, clock, arc and edge
proc output_arcs {text} {
    set arcs [dict create]
    set starts [lmap pair [regexp -all -inline -indices {pin\("[^"]+"\)} $text] { lindex $pair 0 }]
    foreach start $starts end [lrange $starts 1 end] {
        set group [string range $text $start [expr {$end eq "" ? "end" : $end - 1}]]
        if {![regexp {^pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output} $group -> pin]} continue
        set count 0
        foreach timing [lrange [regsplit {timing\(\)\s*\{} $group] 1 end] {
            if {![regexp {timing_type\s*:\s*(rising_edge|falling_edge)} $timing -> type]} continue
            regexp {related_pin\s*:\s*"([^"]+)"} $timing -> clock
            incr count
            foreach edge {cell_rise cell_fall} {
                set pattern [string map [list EDGE $edge] {EDGE\([^)]*\)\s*\{\s*values\("\s*([-+0-9.eE]+)}]
                if {[regexp $pattern $timing -> value]} {
                    dict set arcs "$pin from $clock $type arc $count $edge" $value
                }
            }
        }
    }
    return $arcs
}

puts "views check: $dir"

# Check that every view is there
foreach name $files {
    set path [file join $dir $name]
    verdict [expr {[file isfile $path] && [file size $path] > 0}] "$name exists and is not empty"
}

# Read the block's ports
set block_ports [dict create]
foreach line [split [string trim [slurp $ports_file]] \n] {
    lassign $line name direction
    dict set block_ports $name $direction
}
puts "views check: [dict size $block_ports] signal ports in the block"

# Check the abstract's pins
set lef [file join $dir $top.lef]
if {[file isfile $lef]} {
    set found [dict create]
    foreach {-> name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} [slurp $lef]] {
        if {$use ni {POWER GROUND}} { dict set found $name [string tolower $direction] }
    }
    compare_ports $top.lef $found
}

# Check each corner's ports and clock-to-output arcs
set arcs [dict create]
foreach corner $corners {
    set name ${top}_$corner.lib
    set path [file join $dir $name]
    if {![file isfile $path]} {
        verdict 0 "$name can be read"
        continue
    }
    set text [slurp $path]
    verdict [regexp "cell \\(\"$top\"\\)" $text] "$name holds the cell $top"
    set found [dict create]
    foreach {-> pin direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
        dict set found $pin $direction
    }
    compare_ports $name $found
    dict set arcs $corner [output_arcs $text]
    puts "views check: $name has [dict size [dict get $arcs $corner]] clock-to-output tables"
}

# Check that each clock-to-output table slows from the fast corner to the slow one
if {[dict size $arcs] != [llength $corners]} {
    verdict 0 "clock-to-output arcs compared at [join $corners {, }]"
} else {
    set keys [dict keys [dict get $arcs [lindex $corners 0]]]
    set unordered {}
    set unmatched {}
    foreach corner [lrange $corners 1 end] {
        foreach key [dict keys [dict get $arcs $corner]] {
            if {$key ni $keys} { lappend unmatched "$key at $corner" }
        }
    }
    foreach key $keys {
        set values {}
        foreach corner $corners {
            if {![dict exists $arcs $corner $key]} {
                lappend unmatched "$key at $corner"
                break
            }
            lappend values [dict get $arcs $corner $key]
        }
        if {[llength $values] != [llength $corners]} continue
        foreach slower [lrange $values 0 end-1] faster [lrange $values 1 end] {
            if {!($slower > $faster)} {
                lappend unordered "$key ([join $values { > }])"
                break
            }
        }
    }
    verdict [expr {[llength $keys] > 0}] "[llength $keys] clock-to-output tables to compare"
    verdict [expr {![llength $unmatched]}] "the same arcs at every corner[expr {[llength $unmatched] ? ", unmatched [short_list $unmatched]" : ""}]"
    verdict [expr {![llength $unordered]}] "each arc is slower at [join $corners { than }][expr {[llength $unordered] ? ", not [short_list $unordered]" : ""}]"
    foreach key [lsearch -all -inline $keys "m_axis_tvalid * cell_rise"] {
        set values [lmap corner $corners { expr {[dict exists $arcs $corner $key] ? "$corner [dict get $arcs $corner $key] ps" : "$corner none"} }]
        puts "views check: $key: [join $values {, }]"
    }
}

if {$failures} {
    puts "views check: $failures failed"
    exit 1
}
puts "views check: all passed"
