# Threshold swap on the routed database

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 8_2_detail_route
set block [ord::get_db_block]

# The cells whose outputs lie on setup paths under the floor at the slow corner
proc cells_under_floor {floor} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] $iterm
      }
    }
  }
  return [dict values $cells]
}

# Worst setup slack at a cell's outputs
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

# Move cells with setup slack to spare at the slow corner to the RVT flavour.
# The flavours share footprint and pins, so no wire changes. Cells on paths
# that then fall under the floor go back, a few rounds until none does.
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
    foreach iterm [cells_under_floor $floor] {
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]]} {
        $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
        dict unset swapped [$inst getName]
        incr restored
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
    foreach iterm [cells_under_floor $floor] {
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
write_db $build_dir/8_3_eco_swap.odb
puts "saved the swapped layout"
