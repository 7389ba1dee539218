# Connectivity of the routed base

source [file join [file dirname [info script]] settings.tcl]

# Read the routed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set out [open $::env(FLOW_OUT) w]

# Write each master's signal pins with their direction and function
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        puts $out "master $name [$master getType]"
        set cell [sta::find_liberty_cell $name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set function ""
            if {$cell ne "NULL" && $cell ne ""} {
                set port [$cell find_liberty_port [$mterm getName]]
                if {$port ne "NULL" && $port ne ""} { set function [$port function] }
            }
            puts $out "pin $name [$mterm getName] [$mterm getIoType] [string map {{ } {}} $function]"
        }
    }
}

# Write the ports, then every cell with a function and its connections
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    puts $out "port [$term getName] [$term getIoType] [$net getName]"
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    lassign [$inst getLocation] x y
    puts $out "inst [$inst getName] [$master getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        puts $out "conn [[$iterm getMTerm] getName] [$net getName]"
    }
    incr cells
}
close $out
puts "eco dump: $cells cells and [llength [$block getBTerms]] ports written to $::env(FLOW_OUT)"
