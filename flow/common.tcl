# Steps common to the flow stages

source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
    read_lef $lef
  }
}

# Read the constraints and stop on any warning, since a warning there
# means an object that matches nothing or a command that does nothing.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::sdc_file]
  if {[regexp {WARNING|ERROR} $messages]} {
    error "constraints: $::sdc_file gives warnings (see above)"
  }
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
}

# Stop on endpoints that no constraint reaches
proc check_constraints {} {
  tee -variable messages {check_setup -unconstrained_endpoints -no_clock -verbose}
  if {[regexp {There (is|are) ([0-9]+)} $messages -> verb count] && $count > 0} {
    error "constraints: $count unconstrained endpoints or unclocked registers"
  }
  puts "constraints: every endpoint is constrained"
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name args} {
  write_db $::build_dir/$name.odb
  if {"def" in $args} {
    write_def $::build_dir/$name.def
  }
  if {"verilog" in $args} {
    write_verilog $::build_dir/$name.v
  }
  puts "saved stage $name"
}

# Every supply pin of every instance must sit on its net. Before the cells are
# legal their rails miss the grid, so the grid alone is checked then.
proc check_supply_pins {{stage legal}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "supplies: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  set mode [expr {$stage eq "legal" ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$mode
  check_power_grid -net VSS {*}$mode
  puts "supplies: every supply pin is connected and both grids are whole"
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Every macro fixed, inside the core, clear of the notch, unturned, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  lassign [lmap v $::notch_area {ord::microns_to_dbu $v}] nx0 ny0 nx1 ny1
  set faults {}
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMax] > $nx0 && [$box yMax] > $ny0} {
      lappend faults "$name reaches into the neighbouring block's quarter"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name is turned [$inst getOrient], a quarter turn that the kit does not allow"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] fixed inside the core, unturned, on the grid, apart"
}

# A macro's bank and half, from its instance name
proc macro_bank_half {inst} {
  if {![regexp $::macro_bank_regexp [$inst getName] -> bank half]} {
    error "macros: cannot tell the bank and half of [$inst getName]"
  }
  return [list $bank $half]
}

# The channel between the facing edges of a bank's two macros, in microns
proc channel_box {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} {
    set box [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
      [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
  } else {
    set box [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
      [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
  }
  return [lmap v $box {ord::dbu_to_microns $v}]
}

# Channel boxes of the placed banks, by bank
proc bank_channels {} {
  foreach inst [macro_instances] {
    lassign [macro_bank_half $inst] bank half
    set pair($bank,$half) $inst
  }
  set channels [dict create]
  foreach bank {0 1 2 3} {
    if {![info exists pair($bank,0)] || ![info exists pair($bank,1)]} {
      error "macros: bank $bank lacks a macro"
    }
    dict set channels $bank [channel_box $pair($bank,0) $pair($bank,1)]
  }
  return $channels
}

# A bank's channel logic: the cells of its bank instance (macro controls,
# addresses, write data, select alignment) and the word select, which is every
# gate behind the bank's read data whose inputs all come from the bank itself
proc bank_channel_cells {bank} {
  set block [ord::get_db_block]
  set pattern [string map [list %b $bank] $::bank_cell_pattern]
  set own [dict create]
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      dict set own $inst 1
    }
  }
  set cells [lmap inst [dict keys $own] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
  set frontier [dict keys $own]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[dict exists $own $inst] || [$master isSequential] || [$master isBlock] || ![$load isInputSignal]} {
            continue
          }
          set inside 1
          foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
              continue
            }
            set source [[$input getNet] getFirstDriverInst]
            if {$source ne "NULL" && ![dict exists $own $source]} {
              set inside 0
              break
            }
          }
          if {$inside} {
            dict set own $inst 1
            lappend cells $inst
            lappend next $inst
          }
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# Hold each bank's channel logic in its channel. The region is inclusive, so
# that hold buffers and the clock tree's buffers can join these cells there.
proc hold_channel_logic {} {
  set block [ord::get_db_block]
  dict for {bank channel} [bank_channels] {
    set region [odb::dbRegion_create $block channel_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap v $channel {ord::microns_to_dbu $v}]
    set cells [bank_channel_cells $bank]
    foreach inst $cells {
      $region addInst $inst
    }
    set registers [llength [lmap inst $cells {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]]
    puts "place: bank $bank channel holds $registers registers and [expr {[llength $cells] - $registers}] other cells"
  }
}

# Make every cell that stands wholly in a channel a member of its region.
# Legalization moves the cells that are not members out of a region, which
# took the macros' clock buffers 65 to 86 um from their pins, and repair's
# hold cells on the macro inputs out of their channels.
proc join_channel_regions {label} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$bbox xMin] < [$box xMin] ||
          [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
        continue
      }
      $region addInst $inst
      incr joined
    }
    puts "place: [$region getName] takes $joined more cells that stand in it $label"
  }
}

# Repair hold with the RVT delay cells alone, which dont_use bars elsewhere as
# weak cells. They give two to three times a buffer's delay for less area and
# a third of its leakage, so buffers are kept out of this repair.
proc repair_hold_with_delay_cells {margin} {
  # Take out the buffers that setup repair put in for hold. Setup repair mends
  # the hold misses that its own moves make, with the cells that dont_use
  # leaves it, which are buffers, and names them as hold cells. The repair
  # below pads those ends again with delay cells.
  set buffers {}
  foreach inst [hold_cell_instances] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers [$inst getName]
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers [get_cells $buffers]
  }
  puts "hold: [llength $buffers] buffers that setup repair put in for hold taken out"

  # Pad hold with the delay cells alone
  set_dont_use {BUF*}
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  unset_dont_use {BUF*}
  set_dont_use [concat $::dont_use_cells $::hold_cells]
}

# The hold cells that repair has put in so far, by their names
proc hold_cell_instances {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::hold_cell_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Move a cell to the mean of its load pins, inside a box, so that legalization
# puts it beside its loads and not at the edge of the box nearest to where
# repair left it
proc place_at_loads {inst box} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        lappend xs [[$load getBBox] xCenter]
        lappend ys [[$load getBBox] yCenter]
      }
    }
  }
  if {[llength $xs] == 0} {
    return
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(round([mean $xs]), [$box xMin]), [$box xMax] - $width)}]
  set y [expr {min(max(round([mean $ys]), [$box yMin]), [$box yMax] - $height)}]
  $inst setLocation $x $y
}

# Give each hold cell that repair put on a channel's nets the region of its
# loads: a macro of the bank, or a cell that is already a member. Repair puts
# these cells at the channel's mouth, outside its box, and legalization would
# keep them there, though the channel has room for them. Chains of hold cells
# join from the macro back, a link at a time.
proc join_channel_hold_cells {label} {
  set block [ord::get_db_block]
  set macro_region [dict create]
  foreach inst [macro_instances] {
    lassign [macro_bank_half $inst] bank half
    dict set macro_region [$inst getName] [$block findRegion channel_$bank]
  }
  set joined 0
  while {1} {
    set added 0
    foreach inst [hold_cell_instances] {
      if {[$inst getRegion] ne "NULL"} {
        continue
      }
      set regions [dict create]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[dict exists $macro_region [$cell getName]]} {
            dict set regions [dict get $macro_region [$cell getName]] 1
          } elseif {$cell ne $inst && [$cell getRegion] ne "NULL"} {
            dict set regions [$cell getRegion] 1
          }
        }
      }
      if {[dict size $regions] == 1} {
        set region [lindex [dict keys $regions] 0]
        $region addInst $inst
        place_at_loads $inst [lindex [$region getBoundaries] 0]
        incr added
      }
    }
    incr joined $added
    if {$added == 0} {
      break
    }
  }
  puts "place: $joined hold cells join the channel of their loads $label"
}
