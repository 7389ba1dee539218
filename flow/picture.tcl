# Picture of the placed design

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_IN)

# Hide the wires and layers so the cells show
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Physical/*" visible false
save_image -width 2400 $::env(FLOW_OUT)
