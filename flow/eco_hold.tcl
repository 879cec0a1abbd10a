# Hold repair on the routed database

source [file join [file dirname [info script]] layout_common.tcl]

# Time the layout as sign-off does, at its three corners with the extracted
# wires read before the constraints. The ports' budgets then take the register
# nearest the mean routed clock arrival, which is sign-off's reference, where
# constraints read ahead of the wires pick one by arrivals without wires.
set ::clock_tree_built 1
define_corners {*}$eco_hold_corners
foreach corner $eco_hold_corners {
  foreach lib [concat $tech_cell_libs($corner) $tech_macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/8_3_eco_swap.odb
set block [ord::get_db_block]
suppress_message STA 1122
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing} message]} {
  error "eco: extraction refused the routed layout ($message)"
}
read_constraints
foreach inst [macro_instances] {
  set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins [$inst getName]/clk]
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
report_corner_slacks "before hold repair"

# Print the ports' reference register and its arrival at FF
set reference [lindex [at_mean_arrival clk] end]
puts [format "eco: clk ports are timed from %s, %.1f ps at FF" [get_full_name $reference] \
  [clock_arrival $reference fast]]

# Put a delay cell in front of a load pin, beside its cell, and note the pin and both nets
proc eco_hold_buffer {pin_name master} {
  lappend ::eco_pins $pin_name
  set pin [get_pins $pin_name]
  set old_net [[sta::sta_to_db_pin $pin] getNet]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set buffer [insert_buffer -buffer_cell $master -load_pins $pin -buffer_name eco_hold -net_name eco_hold \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  lappend ::eco_nets $old_net [[$inst findITerm Y] getNet]
}

# Find the hold endpoints at FF under their floor, internal and from the
# inputs, and put a delay cell in front of each where its setup slack at SS
# has room for it
set edits {}
set eco_nets {}
set eco_pins {}
set input_ends [dict create]
foreach path [find_timing_paths -path_delay min -scenes fast -from [all_inputs -no_clocks] \
    -slack_max $eco_port_hold_floor -group_path_count 5000 -endpoint_path_count 1] {
  dict set input_ends [get_full_name [get_property $path endpoint]] 1
}
set hold_paths [find_timing_paths -path_delay min -scenes fast -slack_max $eco_port_hold_floor \
  -group_path_count 5000 -endpoint_path_count 1]
set hold_ends [dict create]
set left 0
foreach path $hold_paths {
  set pin_name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[dict exists $hold_ends $pin_name] || ($slack >= $eco_hold_floor && ![dict exists $input_ends $pin_name])} {
    continue
  }
  dict set hold_ends $pin_name 1
  if {[llength [get_ports -quiet $pin_name]] > 0} {
    error "eco: the output port $pin_name misses hold, which no buffer in front of a cell pin mends"
  }
  set setup_slack [get_property [get_pins $pin_name] slack_max]
  if {$setup_slack < $vt_swap_floor} {
    puts [format "eco: hold at %s is %.1f ps at FF, left for its setup slack of %.1f ps" $pin_name $slack $setup_slack]
    incr left
    continue
  }
  puts [format "eco: hold at %s is %.1f ps at FF" $pin_name $slack]
  lappend edits [list eco_hold_buffer $pin_name $eco_hold_buffer]
}
puts "eco: [llength $edits] hold endpoints under [format %.1f $eco_hold_floor] ps, or [format %.1f $eco_port_hold_floor] ps\
  from an input, $left left for their setup slack"

if {[llength $edits] > 0} {
  # Lock every routed cell in place, so that legalizing moves only the new
  # cells and no wire loses its pin
  set routed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend routed_cells $inst
    }
  }

  global_route -start_incremental
  foreach edit $edits {
    puts "eco: $edit"
    eval $edit
  }

  # Legalize the new cells, then reroute what the edits touched
  detailed_placement
  foreach inst $routed_cells {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect

  # A pin that the router finds no way into (DRT-1231) can stop this route
  # on a net that no edit touched; destroy that net's wire too and run again.
  detailed_route -output_drc $build_dir/8_3_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set channel [open $build_dir/8_3_eco_drc.rpt]
  puts "eco: [regexp -all {violation type:} [read $channel]] violations left"
  close $channel
}
puts "eco: [llength $edits] edits, [llength [lsort -unique $eco_nets]] nets rerouted"

save_stage 8_3_eco

# Time the changed layout on its extracted wires
report_routed_timing "eco"
set reference [lindex [at_mean_arrival clk] end]
puts [format "eco: after the edits the clk ports would be timed from %s, %.1f ps at FF" [get_full_name $reference] \
  [clock_arrival $reference fast]]
foreach pin_name $eco_pins {
  report_checks -path_delay min -scenes fast -through [get_pins $pin_name] -digits 1
}

# Print the least hold slack at FF from each input bus, for comparison with
# sign-off's and the hand-off timing model's
set buses [dict create]
foreach port [all_inputs -no_clocks] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
  dict lappend buses $bus $port
}
puts [format "%-24s %6s %12s  %s" "input hold at FF" ports "least ps" "port"]
foreach bus [lsort [dict keys $buses]] {
  set least {}
  foreach path [find_timing_paths -path_delay min -scenes fast -from [dict get $buses $bus] -group_path_count 1 \
      -endpoint_path_count 1] {
    set least [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  if {$least eq ""} {
    puts [format "%-24s %6d %12s  %s" $bus [llength [dict get $buses $bus]] - "no hold path"]
  } else {
    puts [format "%-24s %6d %12.1f  %s" $bus [llength [dict get $buses $bus]] {*}$least]
  }
}
