# Hand-off views of the routed block

source [file join [file dirname [info script]] common.tcl]

# Write one view a session. A timing model is written in a session that holds
# its corner alone, since with several loaded every model takes the slow
# corner's clock-to-output.
set view $::env(FLOW_VIEW)
set view_dir [file normalize $::env(FLOW_VIEW_DIR)]
file mkdir $view_dir
set ::clock_tree_built 1

switch $view {
  model {
    set corners [list $::env(FLOW_VIEW_CORNER)]
  }
  spef {
    set corners [list $::env(FLOW_VIEW_CORNER)]
  }
  sdc {
    # The port budgets take the register nearest the mean arrival at every corner loaded
    set corners {slow typical fast}
  }
  abstract {
    set corners {slow}
  }
  default {
    error "views: unknown view $view"
  }
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib [concat $tech_cell_libs($corner) $tech_macro_libs($corner)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $build_dir/6_final.odb

# Keep the fast corner's extra XOR arc group out of the constraint check, as the layout stages do
suppress_message STA 1122

if {$view eq "model"} {
  # Hand the extraction to the timer at once, or the model would see no wires.
  # The constraints lack the ports' driving cell, which the model would
  # otherwise count into every arc.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_constraints
  set mode $::env(FLOW_VIEW_MODE)
  set corner [lindex $corners 0]
  set model_file $view_dir/scg_${mode}_$corner.lib
  write_timing_model -library_name scg_${mode}_$corner -cell_name $design $model_file
  puts "views: wrote $model_file with clk at $::env(SCG_CLK_PERIOD) ps"
  exit
}

if {$view eq "spef"} {
  # Extract with the rules' model of this corner. The kit has one model, which
  # every corner of sign-off takes.
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $view_dir/scg_[lindex $corners 0].spef
  write_spef $spef_file
  puts "views: wrote $spef_file"
  exit
}

if {$view eq "sdc"} {
  # Read the mode's constraints of the grade on the extracted layout, so that
  # the port budgets take the routed clock arrival, then write them out evaluated
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_constraints
  set mode $::env(FLOW_VIEW_MODE)
  set sdc_out [file normalize $::env(FLOW_VIEW_FILE)]
  write_sdc -digits 6 $sdc_out

  # Drop the library name from the driving cells, which names the slow corner's
  # library and would stop a session of another corner
  set channel [open $sdc_out]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  if {[regexp -line {^\s*source\s} $text]} {
    error "views: $sdc_out still sources a file"
  }
  set channel [open $sdc_out w]
  puts -nonewline $channel $text
  close $channel
  puts "views: wrote $sdc_out, the $mode mode at the grade of $::env(SCG_CLK_PERIOD) ps"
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
