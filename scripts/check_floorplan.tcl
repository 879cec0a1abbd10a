# Floorplan and scan check of the placed design

source [file join [file dirname [info script]] .. flow common.tcl]
set utilization_procs_only 1
source [file join [file dirname [info script]] utilization.tcl]

# Stages in flow order. The finished database is 6_final, which comes after
# routing, so a stage's number alone does not order it.
set flow_stages {1_floorplan 2_scan_swap 3_global_place 4_scan_stitch 5_place 6_detail_place
  7_1_cts 7_2_cts_repair 8_1_global_route 8_2_detail_route 8_3_eco 6_final}

proc stage_index {stage} {
  set index [lsearch -exact $::flow_stages $stage]
  if {$index < 0} {
    error "check_floorplan: $stage is not a stage of the flow ($::flow_stages)"
  }
  return $index
}

proc stage_from {first} {
  return [expr {[stage_index $::check_stage] >= [stage_index $first]}]
}

# Detailed placement makes the cells legal at 4_scan_stitch and again at
# 6_detail_place. The cells that repair adds at 5_place wait for the second.
proc cells_legal {} {
  return [expr {[stage_from 4_scan_stitch] && $::check_stage ne "5_place"}]
}

# Print the first faults of each item, and count the rest
set faults 0
set fault_messages {}
array set item_faults {}
proc fail {item message} {
  incr ::faults
  lappend ::fault_messages "$item: $message"
  if {[incr ::item_faults($item)] <= 20} {
    puts "FAIL $item: $message"
  }
}
proc pass {item message} {
  puts "PASS $item: $message"
}
set skipped_items {}
proc not_applicable {item message} {
  lappend ::skipped_items $item
  puts "N/A  $item: $message"
}
proc info_line {item message} {
  puts "INFO $item: $message"
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc rect_box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc to_microns {values} {
  return [lmap v $values {ord::dbu_to_microns $v}]
}

# Open a saved stage with the slow libraries and the functional constraints
proc open_stage {name} {
  set ::check_stage $name
  stage_index $name
  puts "check_floorplan: reading $::build_dir/$name.odb"
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
  set ::block [ord::get_db_block]
  set ::tech [ord::get_db_tech]
  set ::notch [lmap v $::notch_area {um $v}]
  set ::core [rect_box [$::block getCoreArea]]
  set ::halo [um $::macro_halo]
  find_banks
}

# Each bank's two macros by half, and the channel box between them. A pair
# that does not stand side by side gets no vertical channel.
proc find_banks {} {
  global pair channels
  array unset pair
  set channels [dict create]
  foreach inst [macro_instances] {
    lassign [macro_bank_half $inst] bank half
    set pair($bank,$half) $inst
  }
  foreach bank {0 1 2 3} {
    if {![info exists pair($bank,0)] || ![info exists pair($bank,1)]} {
      continue
    }
    set west [$pair($bank,0) getBBox]
    set east [$pair($bank,1) getBBox]
    if {[$west xMax] <= [$east xMin] && [$west yMin] < [$east yMax] && [$east yMin] < [$west yMax]} {
      dict set channels $bank [lmap v [channel_box $pair($bank,0) $pair($bank,1)] {um $v}]
    }
  }
}

# Outline: the die is the settings' box and the notch its northeast quarter
proc check_outline {} {
  global block notch
  set first $::faults
  set die [rect_box [$block getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  lassign $notch nx0 ny0 nx1 ny1
  if {$die ne [lmap v $::die_area {um $v}]} {
    fail outline "die [to_microns $die] differs from the settings' $::die_area"
  }
  if {$nx0 != ($dx0 + $dx1) / 2 || $ny0 != ($dy0 + $dy1) / 2 || $nx1 != $dx1 || $ny1 != $dy1} {
    fail outline "notch $::notch_area is not the die's northeast quarter"
  }
  if {$::faults == $first} {
    pass outline "die $::die_area, notch $::notch_area"
  }
}

# Notch: no rows, cells, pins or supply wires, and blocked on every layer
proc check_notch {} {
  global block tech notch
  set first $::faults
  lassign $notch nx0 ny0 nx1 ny1
  set keepout [um $::notch_keepout]
  set notch_rows [list [expr {$nx0 - $keepout}] [expr {$ny0 - $keepout}] $nx1 $ny1]
  foreach row [$block getRows] {
    if {[overlaps [rect_box [$row getBBox]] $notch_rows]} {
      fail notch "row [$row getName] reaches into the notch or its keep-out"
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    lassign [rect_box [$blockage getBBox]] bx0 by0 bx1 by1
    if {$bx0 <= $nx0 && $by0 <= $ny0 && $bx1 >= $nx1 && $by1 >= $ny1} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail notch "no placement blockage covers the notch"
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    lassign [rect_box [$obstruction getBBox]] bx0 by0 bx1 by1
    if {$bx0 <= $nx0 && $by0 <= $ny0 && $bx1 >= $nx1 && $by1 >= $ny1} {
      lappend obstructed [[$obstruction getBBox] getTechLayer]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch $obstructed $layer] < 0} {
      fail notch "no obstruction covers the notch on [$layer getName]"
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps [rect_box $wire] $notch]} {
          fail notch "supply wire of [$net getName] on [[$wire getTechLayer] getName] inside the notch"
          break
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [inside [$box xCenter] [$box yCenter] $notch]} {
      fail notch "[$inst getName] lies in the notch"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[overlaps [rect_box $shape] $notch]} {
          fail notch "pin [$bterm getName] lies on the notch's edge"
        }
      }
    }
  }
  if {$::faults == $first} {
    pass notch "no rows, cells, pins or supply wires, blocked on every routing layer"
  }
}

# Macros: no quarter turn, banks 0 and 1 against the north edge and banks 2
# and 3 below them against the south edge, each pair side by side around a
# vertical channel with its pins facing the channel and its read data facing
# the datapath band between the north and south banks
proc check_macro_placement {} {
  global pair channels notch core halo
  set first $::faults
  find_banks
  if {[catch {check_macros} message]} {
    fail macros $message
  }
  lassign $core cx0 cy0 cx1 cy1
  lassign $notch nx0 ny0 nx1 ny1

  # Check each macro's turn and place
  foreach inst [macro_instances] {
    lassign [macro_bank_half $inst] bank half
    lassign [rect_box [$inst getBBox]] mx0 my0 mx1 my1
    set orient [$inst getOrient]
    set name [$inst getName]
    if {$orient ni {R0 MY MX R180}} {
      fail macros "$name of bank $bank is $orient, a quarter turn that the kit does not allow"
    }
    if {$bank in {0 1}} {
      if {$mx1 > $nx0 || $my0 < $ny0 || $cy1 - $my1 > $halo} {
        fail macros "$name of bank $bank is not in the upper-left quarter against the north edge"
      }
    } else {
      if {$my1 > $ny0 || $my0 - $cy0 > $halo} {
        fail macros "$name of bank $bank is not in the lower leg against the south edge"
      }
      set above [expr {$bank - 2}]
      if {[info exists pair($above,$half)] && [[$pair($above,$half) getBBox] xMin] != $mx0} {
        fail macros "$name of bank $bank does not stand directly below half $half of bank $above"
      }
    }
    if {$bank in {0 2} && $half == 0 && $mx0 - $cx0 > $halo} {
      fail macros "$name of bank $bank is not against the core's west edge"
    }
  }

  # Check each pair's channel, pin side and read-data end
  foreach bank {0 1 2 3} {
    if {![info exists pair($bank,0)] || ![info exists pair($bank,1)]} {
      fail macros "bank $bank lacks a macro"
      continue
    }
    if {![dict exists $channels $bank]} {
      fail macros "bank $bank's macros do not stand side by side, half 0 to the west, around a vertical channel"
      continue
    }
    lassign [dict get $channels $bank] chx0 chy0 chx1 chy1
    set width [expr {$chx1 - $chx0}]
    if {abs($width - [um $::channel_width]) > [um 0.1]} {
      fail macros "bank $bank channel is [ord::dbu_to_microns $width] um wide, not $::channel_width"
    }
    if {[[$pair($bank,0) getBBox] yMin] != [[$pair($bank,1) getBBox] yMin]} {
      fail macros "bank $bank's macros are not level with each other"
    }
    foreach half {0 1} {
      set inst $pair($bank,$half)
      set pin [[$inst findITerm clk] getBBox]
      if {![inside [$pin xCenter] [$pin yCenter] [grow [dict get $channels $bank] [um 0.1]]]} {
        fail macros "bank $bank half $half ([$inst getOrient]) has its pins away from its channel"
      }
      set middle [[$inst getBBox] yCenter]
      set reads 0
      set away 0
      foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} {
          continue
        }
        incr reads
        set y [[$iterm getBBox] yCenter]
        if {($bank in {0 1} && $y > $middle) || ($bank in {2 3} && $y < $middle)} {
          incr away
        }
      }
      if {$reads == 0} {
        fail macros "bank $bank half $half has no read-data pins"
      } elseif {$away > 0} {
        fail macros "bank $bank half $half ([$inst getOrient]) has $away of $reads read-data pins away from the datapath band"
      }
    }
  }
  if {$::faults == $first} {
    set band [list [[$pair(2,0) getBBox] yMax] [[$pair(0,0) getBBox] yMin]]
    pass macros "banks 0 and 1 at the north edge, 2 and 3 below them at the south edge, no quarter turn,\
      pins facing 10 um vertical channels, read data facing the band from [join [to_microns $band] { to }] um"
  }
}

# Keep-outs: no rows or cells in the macros' halos or the column beside bank 1
proc check_keepouts {} {
  global block pair notch core halo
  set first $::faults
  lassign $notch nx0 ny0 nx1 ny1
  lassign $core cx0 cy0 cx1 cy1
  set keepout [um $::notch_keepout]
  set halos {}
  set bodies {}
  foreach inst [macro_instances] {
    lassign [rect_box [$inst getBBox]] mx0 my0 mx1 my1
    lappend halos [list [expr {$mx0 - $halo + 1}] [expr {$my0 - $halo + 1}] [expr {$mx1 + $halo - 1}] [expr {$my1 + $halo - 1}]]
    lappend bodies [list [expr {$mx0 + 1}] [expr {$my0 + 1}] [expr {$mx1 - 1}] [expr {$my1 - 1}]]
  }
  set columns {}
  if {[info exists pair(1,1)]} {
    lassign [rect_box [$pair(1,1) getBBox]] mx0 my0 mx1 my1
    set column [list [expr {$mx1 + $halo + 1}] [expr {$my0 - $halo + 1}] [expr {$nx0 - $keepout - 1}] [expr {$cy1 - 1}]]
    lappend columns $column
    set blocked 0
    foreach blockage [$block getBlockages] {
      lassign [rect_box [$blockage getBBox]] bx0 by0 bx1 by1
      lassign $column kx0 ky0 kx1 ky1
      if {$bx0 <= $kx0 && $by0 <= $ky0 && $bx1 >= $kx1 && $by1 >= $ky1} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail keepouts "no placement blockage covers the column between bank 1 and the notch"
    }
  }
  foreach row [$block getRows] {
    foreach box [concat $halos $columns] {
      if {[overlaps [rect_box [$row getBBox]] $box]} {
        fail keepouts "row [$row getName] reaches into a macro halo or the blocked column"
      }
    }
  }

  # Before the cells are legal they may lean into a halo, so only the macros
  # themselves and the blocked column are held then
  set legal [cells_legal]
  set keepouts [concat [expr {$legal ? $halos : $bodies}] $columns]
  set misplaced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[inside [$box xCenter] [$box yCenter] $keepout]} {
        if {[incr misplaced] <= 5} {
          fail keepouts "[$inst getName] stands in a macro halo or the blocked column"
        }
      }
    }
  }
  if {$misplaced > 5} {
    fail keepouts "[expr {$misplaced - 5}] more cells stand in keep-outs"
  }
  if {$::faults == $first} {
    pass keepouts "no rows or cells in macro halos or the column between bank 1 and the notch"
  }
}

# Channel taps: every channel row holds a tap
proc check_taps {} {
  global block channels
  set first $::faults
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps_by_row $y $x
    }
  }
  if {[dict size $channels] == 0} {
    fail taps "no bank has a channel to check"
  }
  set channel_rows 0
  dict for {bank channel} $channels {
    lassign $channel chx0 chy0 chx1 chy1
    set rows_here 0
    foreach row [$block getRows] {
      set rect [$row getBBox]
      if {![overlaps [rect_box $rect] $channel]} {
        continue
      }
      incr rows_here
      set tapped 0
      if {[dict exists $taps_by_row [$rect yMin]]} {
        foreach x [dict get $taps_by_row [$rect yMin]] {
          if {$x >= max([$rect xMin], $chx0) && $x < min([$rect xMax], $chx1)} {
            set tapped 1
            break
          }
        }
      }
      if {!$tapped} {
        fail taps "channel row [$row getName] of bank $bank has no tap inside the channel"
      }
    }
    if {$rows_here == 0} {
      fail taps "bank $bank channel has no rows"
    }
    incr channel_rows $rows_here
  }
  if {$::faults == $first} {
    pass taps "each of $channel_rows channel rows holds a tap"
  }
}

# Placed centres of the detailed placement's cells, by instance name, from
# its DEF, which later stages are held to
proc placement_centres {} {
  global block
  set file $::build_dir/6_detail_place.def
  if {![file exists $file]} {
    error "no detailed placement in $file to compare with"
  }
  set db [ord::get_db]
  set scale 1.0
  set declared -1
  set centres [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
    } elseif {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
      break
    }
  }
  while {[gets $channel line] >= 0 && ![string match "END COMPONENTS*" $line]} {
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)} $line -> name master status x y]} {
      close $channel
      error "unreadable component in $file: [string range $line 0 99]"
    }
    if {![info exists size($master)]} {
      set found [$db findMaster $master]
      set size($master) [expr {$found eq "NULL" ? {0 0} : [list [$found getWidth] [$found getHeight]]}]
    }
    lassign $size($master) width height
    dict set centres $name [list [expr {round($x * $scale) + $width / 2}] [expr {round($y * $scale) + $height / 2}] \
      [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
  }
  close $channel
  if {$declared < 0 || [dict size $centres] != $declared} {
    error "read [dict size $centres] placed components of [expr {max($declared, 0)}] declared in $file"
  }
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {![dict exists $centres $name] || [lrange [dict get $centres $name] 2 3] ne [$inst getLocation]} {
      error "$file places $name elsewhere, so it is not this layout's placement"
    }
  }
  return $centres
}

# Channels: from global placement to detailed placement each bank's registers
# and word select stand in its channel region. The registers are found by
# name, the word select as the region's members, which repair buffers do not
# join. The clock tree stage removes the regions, so from then on the bank's
# channel logic is traced again, and each of its cells that stood in the
# channel at detailed placement must still stand there.
proc check_channels {} {
  global block channels
  if {![stage_from 3_global_place]} {
    not_applicable channels "the channel regions are made at 3_global_place"
    return
  }
  set first $::faults
  if {[stage_from 7_1_cts]} {
    set placed [placement_centres]
  }
  set legal [cells_legal]
  set held {}
  foreach bank {0 1 2 3} {
    if {![dict exists $channels $bank]} {
      fail channels "bank $bank has no channel to hold its logic"
      continue
    }
    set channel [dict get $channels $bank]
    if {![stage_from 7_1_cts]} {
      set pattern [string map [list %b $bank] $::bank_cell_pattern]
      set registers {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
          lappend registers $inst
        }
      }
      set region [$block findRegion channel_$bank]
      set members [expr {$region eq "NULL" ? {} : [$region getRegionInsts]}]
      if {[llength $registers] == 0} {
        fail channels "bank $bank has no registers of its own"
      }
      if {$region eq "NULL" || [llength $members] == 0} {
        fail channels "bank $bank has no channel region"
      }
      set outside 0
      foreach inst [lsort -unique [concat $registers $members]] {
        set box [$inst getBBox]
        if {$legal && ![inside [$box xCenter] [$box yCenter] $channel]} {
          if {[incr outside] <= 3} {
            puts "  outside: [$inst getName] at [to_microns [list [$box xCenter] [$box yCenter]]]"
          }
        }
      }
      if {$outside > 0} {
        fail channels "$outside of bank $bank's channel cells stand outside its channel"
      }
      lappend held "[llength $registers] registers and [expr {[llength $members] - [llength $registers]}] gates"
      continue
    }

    # Sort the channel logic by where it stood at detailed placement
    set cells [bank_channel_cells $bank]
    set registers 0
    set kept 0
    set moved 0
    set added_outside 0
    set earlier_outside 0
    set outside 0
    foreach inst $cells {
      if {[[$inst getMaster] isSequential]} {
        incr registers
      }
      set box [$inst getBBox]
      set in_channel [inside [$box xCenter] [$box yCenter] $channel]
      incr outside [expr {!$in_channel}]
      set name [$inst getName]
      if {![dict exists $placed $name]} {
        incr added_outside [expr {!$in_channel}]
        continue
      }
      lassign [dict get $placed $name] x y
      if {![inside $x $y $channel]} {
        incr earlier_outside [expr {!$in_channel}]
        continue
      }
      incr kept
      if {!$in_channel && [incr moved] <= 3} {
        puts "  moved out: $name ([[$inst getMaster] getName]) at [to_microns [list [$box xCenter] [$box yCenter]]]"
      }
    }
    if {$registers == 0} {
      fail channels "bank $bank has no registers of its own"
    }
    if {$moved > 0} {
      fail channels "$moved of the $kept cells that bank $bank's channel held at detailed placement now stand outside it"
    }
    info_line channels "bank $bank has $outside of its [llength $cells] channel cells outside its channel:\
      $moved moved out, $added_outside added after detailed placement, $earlier_outside outside already then"
    lappend held "$kept of [llength $cells]"
  }
  if {$::faults == $first} {
    if {[stage_from 7_1_cts]} {
      pass channels "banks 0 to 3 still hold the [join $held {, }] channel cells that stood in their channels at detailed placement"
    } else {
      pass channels "banks 0 to 3 hold [join $held {, }] in their channel regions"
    }
  }
}

proc pin_place {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return {}
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [$shape xCenter] [$shape yCenter] [[$shape getTechLayer] getName]]
}

# Each ingress lane and each egress row enters together
proc check_groups {pins groups what} {
  set order [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
  dict for {group members} $groups {
    set positions [lsort -integer [lmap member $members {lsearch -exact $order $member}]]
    if {[lindex $positions 0] < 0} {
      fail pins "$what $group is incomplete"
      continue
    }
    if {[lindex $positions end] - [lindex $positions 0] != [llength $members] - 1} {
      fail pins "$what $group does not enter together"
    }
  }
}

# Pins: ingress on the west face between banks 2 and 0, egress on the east
# face of the lower leg, both on M4 and M6, and APB, scan, clock and reset on
# the south edge east of bank 3 on M5 and M7
proc check_pins {} {
  global block pair notch
  set first $::faults
  lassign [rect_box [$block getDieArea]] dx0 dy0 dx1 dy1
  lassign $notch nx0 ny0 nx1 ny1
  set edge [um 0.5]
  set west_low $dy0
  set west_high $dy1
  set south_low $dx0
  foreach half {0 1} {
    if {[info exists pair(2,$half)]} {
      set west_low [expr {max($west_low, [[$pair(2,$half) getBBox] yMax])}]
    }
    if {[info exists pair(0,$half)]} {
      set west_high [expr {min($west_high, [[$pair(0,$half) getBBox] yMin])}]
    }
    if {[info exists pair(3,$half)]} {
      set south_low [expr {max($south_low, [[$pair(3,$half) getBBox] xMax])}]
    }
  }
  set west {}
  set east {}
  set south 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set place [pin_place $bterm]
    if {$place eq {}} {
      fail pins "$name has no pin"
      continue
    }
    lassign $place x y layer
    if {[string match s_axis_* $name]} {
      if {$x > $dx0 + $edge || $y < $west_low || $y > $west_high || $layer ni {M4 M6}} {
        fail pins "$name is not on the west face between banks 2 and 0 on M4 or M6"
      }
      lappend west [list $y $name]
    } elseif {[string match m_axis_* $name]} {
      if {$x < $dx1 - $edge || $y > $ny0 || $layer ni {M4 M6}} {
        fail pins "$name is not on the east face of the lower leg on M4 or M6"
      }
      lappend east [list $y $name]
    } elseif {[regexp {^(apb_|scan_|clk$|rst_n$)} $name]} {
      if {$y > $dy0 + $edge || $x < $south_low || $x > $dx1 || $layer ni {M5 M7}} {
        fail pins "$name is not on the south edge east of bank 3 on M5 or M7"
      }
      incr south
    } else {
      fail pins "$name belongs to no edge of the plan"
    }
  }

  set lanes [dict create]
  for {set lane 0} {$lane < 16} {incr lane} {
    set members [list "s_axis_tuser\[[expr {$lane + 1}]\]"]
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend members "s_axis_tdata\[[expr {32 * $lane + $bit}]\]"
    }
    dict set lanes $lane $members
  }
  check_groups $west $lanes "ingress lane"
  set rows [dict create]
  for {set row 0} {$row < 8} {incr row} {
    set members {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend members "m_axis_tkeep\[[expr {8 * $row + $bit}]\]"
    }
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend members "m_axis_tdata\[[expr {64 * $row + $bit}]\]"
    }
    dict set rows $row $members
  }
  check_groups $east $rows "egress row"
  if {$::faults == $first} {
    pass pins "[llength $west] ingress west between banks 2 and 0 by lane, [llength $east] egress east of the lower leg by row,\
      both on M4 and M6, $south APB, scan, clk and rst_n south east of bank 3 on M5 and M7"
  }
}

# Routing layers: signals on M1 to M7, supplies' pins on M9 and straps up to M9
proc check_layers {} {
  global block tech
  set first $::faults
  set top_signal [[$tech findLayer $::max_signal_layer] getRoutingLevel]
  set bottom_signal [[$tech findLayer $::min_signal_layer] getRoutingLevel]
  if {$top_signal > 7 || $bottom_signal < 1} {
    fail layers "the flow routes signals on $::min_signal_layer to $::max_signal_layer, outside M1 to M7"
  }
  foreach bterm [$block getBTerms] {
    set place [pin_place $bterm]
    if {$place eq {}} {
      continue
    }
    set level [[$tech findLayer [lindex $place 2]] getRoutingLevel]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M9"} {
            fail layers "supply pin [$bterm getName] on [[$shape getTechLayer] getName], not M9"
          }
        }
      }
    } elseif {$level > 7} {
      fail layers "signal pin [$bterm getName] on [lindex $place 2], above M7"
    }
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      fail layers "no supply net $supply"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
      if {$layer ni $layers} {
        fail layers "$supply has no straps on $layer"
      }
    }
    if {[llength [$net getBTerms]] == 0} {
      fail layers "$supply has no block pins"
    }
  }
  if {$::faults == $first} {
    pass layers "signals within $::min_signal_layer to $::max_signal_layer, supply pins on M9, supply straps on M1, M2 and M5 to M9"
  }
}

# Macro straps: the macro grid's M5 straps cross every macro's M4 stripes,
# which run east to west in each allowed orientation, with vias down to them
# on both supplies. The macro grid's 2.7 um pitch puts six straps of each
# supply across a macro 16.72 um wide.
set macro_strap_pitch 2.7
set min_macro_vias 100
proc check_macro_straps {} {
  global block halo
  set first $::faults
  set straps {}
  set landings {}
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      fail straps "no supply net $supply"
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          if {[[$wire getTechLayer] getName] eq "M5"} {
            lappend straps [list $supply {*}[rect_box $wire]]
          }
          continue
        }
        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
        if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} {
          lappend landings [list $supply [$wire xCenter] [$wire yCenter]]
        }
      }
    }
  }
  set fewest_straps {}
  set fewest_vias {}
  foreach inst [macro_instances] {
    set box [rect_box [$inst getBBox]]
    lassign $box mx0 my0 mx1 my1
    set expected [expr {int(([ord::dbu_to_microns [expr {$mx1 - $mx0}]] / $::macro_strap_pitch))}]
    foreach supply {VDD VSS} {
      set across 0
      foreach strap $straps {
        lassign $strap net sx0 sy0 sx1 sy1
        if {$net eq $supply && $sx0 >= $mx0 && $sx1 <= $mx1 && $sy0 <= $my0 + $halo && $sy1 >= $my1 - $halo} {
          incr across
        }
      }
      if {$across < $expected} {
        fail straps "[$inst getName] ([$inst getOrient]) has $across $supply straps on M5 across it, not $expected"
      }
      set vias 0
      foreach landing $landings {
        lassign $landing net x y
        if {$net eq $supply && [inside $x $y $box]} {
          incr vias
        }
      }
      if {$vias < $::min_macro_vias} {
        fail straps "[$inst getName] has $vias vias from its $supply stripes on M4 up to M5"
      }
      lappend fewest_straps $across
      lappend fewest_vias $vias
    }
  }
  if {[llength $fewest_straps] == 0} {
    fail straps "no macros to check"
  }
  if {$::faults == $first} {
    pass straps "each of [llength [macro_instances]] macros has at least [tcl::mathfunc::min {*}$fewest_straps] M5 straps\
      and [tcl::mathfunc::min {*}$fewest_vias] vias down to its M4 stripes on each supply"
  }
}

proc is_synchronizer {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Whether a single-input cell inverts, from its Liberty function. An empty
# answer means the cell neither buffers nor inverts its input.
proc cell_polarity {master input output} {
  set key [$master getName]/$input
  if {![info exists ::polarity($key)]} {
    set port [lindex [get_lib_pins -quiet */[$master getName]/$output] 0]
    set function [expr {$port eq "" ? "" : [string map {( {} ) {} " " {}} [get_property $port function]]}]
    set ::polarity($key) [expr {$function eq $input ? 0 : $function eq "!$input" ? 1 : ""}]
  }
  return $::polarity($key)
}

# Trace a net back through the buffers, delay cells and inverters that repair
# puts on a net, to the net of the cell or port that drives it. Returns that
# net, the count of inverters passed and the count of cells passed.
proc trace_back {net} {
  set inverted 0
  set passed 0
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      break
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      break
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      break
    }
    set input [lindex $inputs 0]
    set polarity [cell_polarity $master [[$input getMTerm] getName] [[[lindex $outputs 0] getMTerm] getName]]
    if {$polarity eq ""} {
      break
    }
    incr inverted $polarity
    incr passed
    set net [$input getNet]
  }
  return [list $net $inverted $passed]
}

proc port_net_of {name} {
  set bterm [$::block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

# Scan chains: every flip-flop but the synchronizers' in one chain of one
# clock, stitched QN to SI as the chain file records, and each chain's end
# gated by scan_en. Links are traced through the buffers and delay cells that
# repair puts on them.
proc check_chains {} {
  global block
  if {![stage_from 4_scan_stitch]} {
    not_applicable chains "the chains are stitched at 4_scan_stitch"
    return
  }
  set first $::faults
  set chains [dict create]
  set chain_clock [dict create]

  # Take the order along the clock tree from the repair behind the tree on
  set order_file [expr {[stage_from 7_2_cts_repair] ? $::scan_tree_order_file : $::scan_order_file}]
  if {![file exists $order_file]} {
    fail chains "no chain order in $order_file"
    return
  }
  set channel [open $order_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
      dict set chain_clock $chain $clock
    } elseif {[regexp {^(\d+) (\d+) (.+)$} $line -> chain position name]} {
      dict lappend chains $chain $name
    } elseif {$line ne "" && [string index $line 0] ne "#"} {
      fail chains "unreadable line in $order_file: $line"
    }
  }
  close $channel
  set expected_chains {}
  foreach clock $::scan_clocks {
    foreach chain $::scan_chains($clock) {
      lappend expected_chains $chain
      if {![dict exists $chain_clock $chain] || [dict get $chain_clock $chain] ne $clock} {
        fail chains "chain $chain is not on $clock"
      }
    }
  }
  foreach clock $::scan_clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set clocked([$block findInst [get_full_name $cell]]) $clock
    }
  }
  set scan_enable [port_net_of scan_en]
  set link_cells 0
  array set chain_of {}
  dict for {chain stages} $chains {
    if {$chain ni $expected_chains} {
      fail chains "chain $chain is not planned"
      continue
    }
    set clock [dict get $chain_clock $chain]
    set previous [port_net_of "scan_in\[$chain\]"]
    set position 0
    foreach name $stages {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail chains "chain $chain stage $position $name is not in the design"
        set previous NULL
        incr position
        continue
      }
      if {[info exists chain_of($inst)]} {
        fail chains "$name is in chains $chain_of($inst) and $chain"
      }
      set chain_of($inst) $chain
      if {![info exists clocked($inst)] || $clocked($inst) ne $clock} {
        fail chains "chain $chain changes clock at $name"
      }
      if {[is_synchronizer $name]} {
        fail chains "chain $chain holds the synchronizer stage $name"
      }
      set si [$inst findITerm SI]
      set source [expr {$si eq "NULL" || [$si getNet] eq "NULL" ? {NULL 0 0} : [trace_back [$si getNet]]}]
      lassign $source net inverted passed
      if {$previous eq "NULL" || $net eq "NULL" || $net ne [lindex [trace_back $previous] 0]} {
        fail chains "chain $chain breaks before stage $position $name"
      } elseif {$inverted % 2 != 0} {
        fail chains "chain $chain link into stage $position $name has an odd count of inverters ($inverted), which the chain file does not record"
      }
      incr link_cells $passed
      set qn [$inst findITerm QN]
      set previous [expr {$qn eq "NULL" ? "NULL" : [$qn getNet]}]
      incr position
    }

    # Check the chain's end: scan_en AND the last stage, behind any buffers
    set gated 0
    set out_net [port_net_of "scan_out\[$chain\]"]
    if {$out_net ne "NULL" && $previous ne "NULL"} {
      lassign [trace_back $out_net] gate_net inverted
      set gate [expr {$gate_net eq "NULL" ? "NULL" : [$gate_net getFirstDriverInst]}]
      if {$gate ne "NULL" && $inverted % 2 == 0 && [string match AND2* [[$gate getMaster] getName]]} {
        set inputs {}
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lassign [trace_back [$iterm getNet]] source inverted
            lappend inputs [expr {$inverted % 2 ? "!$source" : $source}]
          }
        }
        set gated [expr {[lindex [trace_back $previous] 0] in $inputs && [lindex [trace_back $scan_enable] 0] in $inputs}]
      }
    }
    if {!$gated} {
      fail chains "scan_out\[$chain\] is not scan_en AND the last stage of chain $chain"
    }
  }
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![is_synchronizer $name] && ![string match spare_* $name] && ![info exists chain_of($inst)]} {
      fail chains "$name ([[$inst getMaster] getName]) is in no chain"
    }
  }

  # Walk scan_en's buffer tree out to every scan enable
  set reached 0
  set clock_gates 0
  set widest 0
  set depth 0
  set level [list $scan_enable]
  while {[llength $level] > 0 && $scan_enable ne "NULL"} {
    set next {}
    foreach net $level {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set widest [expr {max($widest, [llength $loads])}]
      foreach iterm $loads {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SE" && [string match SDFH* [$master getName]]} {
          incr reached
        } elseif {$pin eq "SE"} {
          incr clock_gates
        } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          lappend next [[$iterm getInst] findITerm Y]
        }
      }
    }
    set level [lmap iterm $next {$iterm getNet}]
    incr depth
  }
  set scan_flops [llength [array names chain_of]]
  if {$reached != $scan_flops} {
    fail chains "scan_en reaches $reached scan enables of $scan_flops chained flip-flops"
  }
  if {$widest > 2 * $::scan_enable_fanout} {
    fail chains "a net of the scan_en tree drives $widest pins"
  }
  if {$::faults == $first} {
    pass chains "[dict size $chains] chains of [join [lmap {chain stages} $chains {llength $stages}] {, }] stages,\
      $link_cells buffers and delay cells on their links, scan_en tree $depth levels deep with at most $widest loads\
      a net, also to $clock_gates clock gates"
  }
}

# Utilization: the datapath figure is held to 48 % at placement only
set utilization_target 48.0
set utilization_tolerance 2.0
proc check_utilization {} {
  if {![stage_from 3_global_place]} {
    not_applicable utilization "the cells are not placed before 3_global_place"
    return
  }

  # The target holds at the detailed placement, once repair has sized the
  # cells. Global placement reads lower: with the bank pairs kept as modules
  # their logic joins the channels, and the stitched placement read 45.9%
  # where the detailed placement read 46.7%.
  set figures [utilization_figures]
  report_utilization $figures
  set datapath [dict get $figures datapath_pct]
  if {[stage_from 7_1_cts] || ![stage_from 6_detail_place]} {
    info_line utilization [format "datapath %.1f%%, held to no target, since the %.0f%% target is set at placement" \
      $datapath $::utilization_target]
  } elseif {abs($datapath - $::utilization_target) > $::utilization_tolerance} {
    fail utilization [format "datapath %.1f%%, target %.0f%% within %.0f points" \
      $datapath $::utilization_target $::utilization_tolerance]
  } else {
    pass utilization [format "datapath %.1f%%, within %.0f points of %.0f%%" \
      $datapath $::utilization_tolerance $::utilization_target]
  }
}

# Run every item on one stage. A check that stops with an error is a fault of its item.
set check_items {outline outline notch notch macros macro_placement keepouts keepouts taps taps
  channels channels pins pins layers layers straps macro_straps chains chains utilization utilization}
proc run_checks {} {
  foreach {item check} $::check_items {
    if {[catch {check_$check} message]} {
      fail $item "the check stopped: $message"
    }
  }
  foreach item [lsort [array names ::item_faults]] {
    if {$::item_faults($item) > 20} {
      puts "FAIL $item: [expr {$::item_faults($item) - 20}] more faults of this kind"
    }
  }
}

if {![info exists check_floorplan_procs_only]} {
  if {[catch {open_stage $::env(FLOW_CHECK_STAGE)} message]} {
    puts "FAIL stage: cannot open the stage: $message"
    exit 1
  }
  run_checks
  if {$faults > 0} {
    puts "check_floorplan: $faults faults in $check_stage"
    exit 1
  }
  set skipped [expr {[llength $skipped_items] > 0 ? " ([join $skipped_items {, }] not applicable)" : ""}]
  puts "check_floorplan: $check_stage meets the floorplan and scan targets that apply to it$skipped"
}
