# Engineering change on the routed database

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 8_2_detail_route
set block [ord::get_db_block]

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

# Move cells with setup slack to spare at the slow corner to the RVT flavour.
# The flavours share footprint and pins, so no wire changes. Cells on paths
# that then fall under the floor go back, a few rounds until none does.
proc output_slack {inst} {
  set worst {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc raise_thresholds {spare floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master isSequential] ||
        ![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    set target [$db findMaster ${base}_ASAP7_75t_R]
    if {$clocked || $target eq "NULL"} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $spare} {
      continue
    }
    dict set swapped [$inst getName] [$master getName]
    $inst swapMaster $target
  }
  puts "eco: [dict size $swapped] cells with more than $spare ps of setup slack move to RVT"

  for {set round 1} {$round <= 5} {incr round} {
    set restored 0
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor -group_path_count 1000 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $swapped [$inst getName]]} {
          $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
          dict unset swapped [$inst getName]
          incr restored
        }
      }
    }
    puts "eco: round $round puts $restored cells back on paths under $floor ps"
    if {$restored == 0} {
      break
    }
  }
  return [dict size $swapped]
}

# Move the RVT cells on paths under the floor at the slow corner to LVT, a
# few rounds until no path under it has one left. The RVT cells there come
# from synthesis, which maps much of the logic in RVT, and from repair; SLVT
# is left alone, so that its share of the cells does not grow.
proc lower_thresholds {floor} {
  set db [ord::get_db]
  set lowered 0
  for {set round 1} {$round <= 5} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor -group_path_count 1000 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || [$master isSequential] || [[$iterm getNet] getSigType] eq "CLOCK" ||
            ![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base] || [string match HB* $base]} {
          continue
        }
        set target [$db findMaster ${base}_ASAP7_75t_L]
        if {$target ne "NULL"} {
          $inst swapMaster $target
          incr count
        }
      }
    }
    puts "eco: round $round moves $count RVT cells on paths under $floor ps to LVT"
    incr lowered $count
    if {$count == 0} {
      break
    }
  }
  return $lowered
}

set refusal [extract_routed_parasitics]
if {$refusal ne ""} {
  error "eco: extraction refused the routed layout ($refusal)"
}
report_corner_slacks "before the swap"
set raised [raise_thresholds $vt_swap_slack $vt_swap_floor]
report_corner_slacks "after the swap"
set lowered [lower_thresholds $vt_swap_floor]
report_corner_slacks "after lowering"

# Find the hold endpoints at the fast corner that the extracted wires leave
# under the floor, and put one buffer in front of each. The floor covers the
# few ps by which sign-off's extraction and port clock reference differ from
# the flow's.
set edits {}
set eco_nets {}
set eco_pins {}
set hold_paths [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_floor \
    -group_path_count 200 -endpoint_path_count 1]

# Paths from the input ports get a wider floor. Sign-off times an input against
# the one register nearest the mean clock arrival over its three corners, which
# at FF can lie well ahead of the register that the flow takes at FF alone.
# A delay cell goes in only where the setup slack has room for it.
foreach path [find_timing_paths -path_delay min -scenes fast -from [all_inputs -no_clocks] \
    -slack_max $eco_port_hold_floor -group_path_count 200 -endpoint_path_count 1] {
  set pin_name [get_full_name [get_property $path endpoint]]
  set setup_slack [get_property [get_pins $pin_name] slack_max]
  if {$setup_slack < $vt_swap_floor} {
    puts [format "eco: hold at %s is %.1f ps from an input, left for its setup slack of %.1f ps" \
      $pin_name [get_property $path slack] $setup_slack]
    continue
  }
  lappend hold_paths $path
}
set hold_ends [dict create]
foreach path $hold_paths {
  set endpoint [get_property $path endpoint]
  set pin_name [get_full_name $endpoint]
  if {[dict exists $hold_ends $pin_name]} {
    continue
  }
  dict set hold_ends $pin_name 1
  if {[llength [get_ports -quiet $pin_name]] > 0} {
    error "eco: the output port $pin_name misses hold, which no buffer in front of a cell pin mends"
  }
  puts [format "eco: hold at %s is %.1f ps at the fast corner" $pin_name [get_property $path slack]]
  lappend edits [list eco_hold_buffer $pin_name $eco_hold_buffer]
}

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
foreach pin_name $eco_pins {
  report_checks -path_delay min -scenes fast -through [get_pins $pin_name] -digits 1
}
