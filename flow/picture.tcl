# Picture of the placed design

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_IN)

# Hide the wires and the grid so the cells and macros show
set hidden {}
foreach group {Signal Power Ground Clock Reset Analog Scan} { lappend hidden -display_option [list "Nets/$group" false] }
foreach layer $supply_layers { lappend hidden -display_option [list "Layers/$layer" false] }
save_image -width 2400 {*}$hidden $::env(FLOW_OUT)
