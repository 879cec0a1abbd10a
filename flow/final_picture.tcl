# Layout picture of the routed block

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $build_dir/6_final.def

# Draw the signal wiring over the cells, without fill and the supply grid
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 -area $die_area $build_dir/6_final.png
exit
