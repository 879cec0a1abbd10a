# Picture of the spare-cell change

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $build_dir/6_final.def
set block [ord::get_db_block]

# Frame the pins of the nets routed whole, with a margin
set channel [open $build_dir/eco_nets.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set box {}
foreach line $lines {
  if {[lindex $line 1] ne "route"} {
    continue
  }
  foreach iterm [[$block findNet [lindex $line 0]] getITerms] {
    set pin [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
}
set margin [ord::microns_to_dbu 3.0]
lassign $box x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {ord::dbu_to_microns $value}]
puts "eco picture: area $area"

# Draw the cells, and the changed nets and used spare cells highlighted
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach line $lines {
  select -type Net -name [lindex $line 0] -highlight 0
}
foreach line [split [string trim [read [set channel [open $build_dir/eco_edit.log]]][close $channel]] \n] {
  if {[regexp {^  (spare_g[0-9]+_[a-z0-9]+_[0-9]+) } $line -> name]} {
    select -type Inst -name $name -highlight 1
  }
}
save_image -resolution 0.02 -area $area $build_dir/eco_change.png
exit
