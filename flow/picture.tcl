# Layout picture of the detailed placement

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $build_dir/6_detail_place.def

# Draw cells, macros and blockages without the wiring
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.25 -area $die_area $build_dir/6_detail_place.png
exit
