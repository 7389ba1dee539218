# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }

# Swap every flop for its scan twin; D, CLK and QN keep their nets, SE goes to scan_en
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} $name -> flop vt]} {
        if {[string match DFF* $name]} { lappend kept $name }
        continue
    }
    set twin [$db findMaster "[dict get $scan_map $flop]_ASAP7_75t_$vt"]
    set nets {}
    foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $kept]} { error "scan swap: flops without a scan twin: [lsort -unique $kept]" }
puts "scan swap: $swapped flops now scan flops"

# Record the checkpoint
write_db $::env(FLOW_OUT)
