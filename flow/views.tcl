# Hand-off views of the routed block

source [file join [file dirname [info script]] common.tcl]

# Each corner's timing model is written in a session that holds that corner
# alone, since with several loaded every model takes the slow corner's
# clock-to-output. The constraints lack the ports' driving cell, which the
# model would otherwise count into every arc.
set view $::env(FLOW_VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

if {$view eq "abstract"} {
  set corner slow
} else {
  set corner $view
  set sdc_file $::env(FLOW_VIEW_SDC)
}
foreach lib [concat $tech_cell_libs($corner) $tech_macro_libs($corner)] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_constraints

if {$view ne "abstract"} {
  # Hand the extraction to the timer at once, or the model would see no wires
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

  # Write the timing model of this corner
  write_timing_model -library_name scg_$corner -cell_name $design $view_dir/scg_$corner.lib
  puts "views: wrote $view_dir/scg_$corner.lib"
  exit
}

# Write the abstract with each layer in use blocked, then cut the neighbouring
# block's quarter out of every blockage, so that the abstract carries the L.
# The kit's technology defines no overlap layer, so the L is drawn this way.
write_abstract_lef -bloat_occupied_layers $view_dir/scg.lef
lassign [lmap v $die_area {format %g $v}] x0 y0 x1 y1
lassign [lmap v $notch_area {format %g $v}] nx0 ny0 nx1 ny1
set channel [open $view_dir/scg.lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "views: the abstract has no blockages to cut"
}
set head [string range $text 0 $start-1]
set blockages [string range $text $start end]
set count [regsub -all {RECT\s+0\s+0\s+[0-9.]+\s+[0-9.]+\s+;} $blockages \
  "RECT  $x0 $y0 $x1 $ny0 ;\n     RECT  $x0 $ny0 $nx0 $y1 ;" blockages]
if {$count == 0} {
  error "views: the abstract has no blockage over the whole die"
}
set channel [open $view_dir/scg.lef w]
puts -nonewline $channel $head$blockages
close $channel
puts "views: wrote $view_dir/scg.lef, $count layers blocked over the L"

# Write the netlist, parasitics and constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_verilog -remove_cells $physical_cells $view_dir/scg.v
write_spef $view_dir/scg.spef
write_sdc $view_dir/scg.sdc
puts "views: wrote $view_dir/scg.v, scg.spef and scg.sdc"
