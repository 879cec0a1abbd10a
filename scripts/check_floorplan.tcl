# Floorplan and scan check of the placed design

source [file join [file dirname [info script]] .. flow common.tcl]
set utilization_procs_only 1
source [file join [file dirname [info script]] utilization.tcl]

set stage $::env(FLOW_CHECK_STAGE)
puts "check_floorplan: reading $build_dir/$stage.odb"
read_libraries
read_db $build_dir/$stage.odb
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Print the first faults of each item, and count the rest
set faults 0
array set item_faults {}
proc fail {item message} {
  incr ::faults
  if {[incr ::item_faults($item)] <= 20} {
    puts "FAIL $item: $message"
  }
}
proc pass {item message} {
  puts "PASS $item: $message"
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

# Outline: the die is the settings' box and the notch its northeast quarter
set die [rect_box [$block getDieArea]]
lassign $die dx0 dy0 dx1 dy1
set notch [lmap v $notch_area {um $v}]
lassign $notch nx0 ny0 nx1 ny1
set outline_faults $faults
if {$die ne [lmap v $die_area {um $v}]} {
  fail outline "die [lmap v $die {ord::dbu_to_microns $v}] differs from the settings' $die_area"
}
if {$nx0 != ($dx0 + $dx1) / 2 || $ny0 != ($dy0 + $dy1) / 2 || $nx1 != $dx1 || $ny1 != $dy1} {
  fail outline "notch $notch_area is not the die's northeast quarter"
}
if {$faults == $outline_faults} {
  pass outline "die $die_area, notch $notch_area"
}

# Notch: no rows, cells, pins or supply wires, and blocked on every layer
set notch_faults $faults
set keepout [um $notch_keepout]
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
if {$faults == $notch_faults} {
  pass notch "no rows, cells, pins or supply wires, blocked on every routing layer"
}

# Macros: legal, banks 0 and 1 upright at the north edge, 2 and 3 rotated at the south edge
set macro_faults $faults
if {[catch {check_macros} message]} {
  fail macros $message
}
set core [rect_box [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
set halo [um $macro_halo]
foreach inst [macro_instances] {
  lassign [macro_bank_half $inst] bank half
  set pair($bank,$half) $inst
  set box [rect_box [$inst getBBox]]
  lassign $box mx0 my0 mx1 my1
  set orient [$inst getOrient]
  set name [$inst getName]
  if {$bank in {0 1}} {
    if {$orient ni {R0 MY}} {
      fail macros "$name of bank $bank is $orient, not upright"
    }
    if {$mx1 > $nx0 || $my0 < $ny0 || $cy1 - $my1 > $halo} {
      fail macros "$name of bank $bank is not in the upper-left quarter against the north edge"
    }
  } else {
    if {$orient ni {R90 R270}} {
      fail macros "$name of bank $bank is $orient, not rotated"
    }
    if {$my1 > $ny0 || ($half == 0 && $my0 - $cy0 > $halo)} {
      fail macros "$name of bank $bank is not in the lower leg against the south edge"
    }
  }
}
set channels [dict create]
foreach bank {0 1 2 3} {
  if {![info exists pair($bank,0)] || ![info exists pair($bank,1)]} {
    fail macros "bank $bank lacks a macro"
    continue
  }
  set channel [lmap v [channel_box $pair($bank,0) $pair($bank,1)] {um $v}]
  dict set channels $bank $channel
  lassign $channel chx0 chy0 chx1 chy1
  set width [expr {$bank in {0 1} ? $chx1 - $chx0 : $chy1 - $chy0}]
  if {abs($width - [um $channel_width]) > [um 0.1]} {
    fail macros "bank $bank channel is [ord::dbu_to_microns $width] um wide, not $channel_width"
  }
  foreach half {0 1} {
    set pin [[$pair($bank,$half) findITerm clk] getBBox]
    set near [um 0.1]
    if {![inside [$pin xCenter] [$pin yCenter] [list [expr {$chx0 - $near}] [expr {$chy0 - $near}] [expr {$chx1 + $near}] [expr {$chy1 + $near}]]]} {
      fail macros "bank $bank half $half has its pins away from its channel"
    }
  }
}
if {$faults == $macro_faults} {
  pass macros "banks 0 and 1 upright at the north edge, 2 and 3 rotated at the south edge, pins facing 10 um channels"
}

# Keep-outs: no rows or cells in the macros' halos or the column beside bank 1
set keepout_faults $faults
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

# Before detailed placement cells may lean into a halo, so only the macros
# themselves and the blocked column are held then
set legal [expr {[scan $stage %d] >= 4}]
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
if {$faults == $keepout_faults} {
  pass keepouts "no rows or cells in macro halos or the column between bank 1 and the notch"
}

# Channel taps: every channel row holds a tap
set tap_faults $faults
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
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
if {$faults == $tap_faults} {
  pass taps "each of $channel_rows channel rows holds a tap"
}

# Channels: each bank's registers and word select stand in its channel. The
# registers are found by name, the word select as the members of the bank's
# region, which repair buffers do not join.
set channel_faults $faults
set held {}
dict for {bank channel} $channels {
  set pattern [string map [list %b $bank] $bank_cell_pattern]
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
  foreach inst [concat $registers $members] {
    set box [$inst getBBox]
    if {$legal && ![inside [$box xCenter] [$box yCenter] $channel]} {
      if {[incr outside] <= 3} {
        puts "  outside: [$inst getName] at [lmap v [list [$box xCenter] [$box yCenter]] {ord::dbu_to_microns $v}]"
      }
    }
  }
  if {$outside > 0} {
    fail channels "$outside of bank $bank's channel cells stand outside its channel"
  }
  lappend held "[llength $registers] registers and [expr {[llength $members] - [llength $registers]}] gates"
}
if {$faults == $channel_faults} {
  pass channels "banks 0 to 3 hold [join $held {, }] in their channels"
}

# Pins: ingress west between the banks, egress east on the lower leg on M4 and M6,
# APB, scan, clock and reset south between banks 2 and 3
set pin_faults $faults
proc pin_place {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return {}
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [$shape xCenter] [$shape yCenter] [[$shape getTechLayer] getName]]
}
set west_low [expr {[info exists pair(2,1)] ? [[$pair(2,1) getBBox] yMax] : $dy0}]
set west_high [expr {[info exists pair(0,0)] ? [[$pair(0,0) getBBox] yMin] : $dy1}]
set south_low [expr {[info exists pair(2,0)] ? [[$pair(2,0) getBBox] xMax] : $dx0}]
set south_high [expr {[info exists pair(3,0)] ? [[$pair(3,0) getBBox] xMin] : $dx1}]
set west {}
set east {}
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
    if {$x > $dx0 + [um 0.5] || $y < $west_low || $y > $west_high} {
      fail pins "$name is not on the west face between the south banks and banks 0 and 1"
    }
    lappend west [list $y $name]
  } elseif {[string match m_axis_* $name]} {
    if {$x < $dx1 - [um 0.5] || $y > $ny0 || $layer ni {M4 M6}} {
      fail pins "$name is not on the east face of the lower leg on M4 or M6"
    }
    lappend east [list $y $name]
  } elseif {[regexp {^(apb_|scan_|clk$|rst_n$)} $name]} {
    if {$y > $dy0 + [um 0.5] || $x < $south_low || $x > $south_high} {
      fail pins "$name is not on the south edge between banks 2 and 3"
    }
  } else {
    fail pins "$name belongs to no edge of the plan"
  }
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
if {$faults == $pin_faults} {
  pass pins "ingress west by lane, egress east by row on M4 and M6, APB, scan, clk and rst_n south"
}

# Routing layers: signals on M1 to M7, supplies' pins on M9 and straps up to M9
set layer_faults $faults
set top_signal [[$tech findLayer $max_signal_layer] getRoutingLevel]
set bottom_signal [[$tech findLayer $min_signal_layer] getRoutingLevel]
if {$top_signal > 7 || $bottom_signal < 1} {
  fail layers "the flow routes signals on $min_signal_layer to $max_signal_layer, outside M1 to M7"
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

# Macro straps: M5 over the upright banks, M6 over the rotated ones, each
# joined to the macros' M4 stripes by vias on both supplies
set straps [dict create]
set landings {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend straps [[$wire getTechLayer] getName] [rect_box $wire]
        continue
      }
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend landings [list $supply [$wire xCenter] [$wire yCenter]]
      }
    }
  }
}
foreach inst [macro_instances] {
  set box [rect_box [$inst getBBox]]
  foreach supply {VDD VSS} {
    set count 0
    foreach landing $landings {
      lassign $landing net x y
      if {$net eq $supply && [inside $x $y $box]} {
        incr count
      }
    }
    if {$count < 100} {
      fail layers "[$inst getName] has $count vias from its $supply stripes up to the grid"
    }
  }
}
foreach inst [macro_instances] {
  set layer [expr {[$inst getOrient] in {R0 MY} ? "M5" : "M6"}]
  set count 0
  foreach box [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
    if {[overlaps $box [rect_box [$inst getBBox]]]} {
      incr count
    }
  }
  if {$count < 8} {
    fail layers "[$inst getName] has $count $layer straps across it"
  }
}
if {$faults == $layer_faults} {
  pass layers "signals within $min_signal_layer to $max_signal_layer, supply pins on M9, M5 and M6 straps across the banks with vias down to their M4 stripes"
}

# Scan chains: every flip-flop but the synchronizers' in one chain of one clock,
# stitched QN to SI, and each chain's end gated by scan_en
set scan_faults $faults
proc is_synchronizer {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The net behind the buffers and inverter pairs that repair put on a net.
# An odd count of inverters comes back as the net with a "!" in front.
proc source_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inverted ? "!$net" : $net}]
}
proc port_net_of {name} {
  set bterm [$::block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}
set chains [dict create]
set chain_clock [dict create]
if {![file exists $scan_order_file]} {
  fail chains "no chain order in $scan_order_file"
} else {
  set channel [open $scan_order_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
      dict set chain_clock $chain $clock
    } elseif {[regexp {^(\d+) (\d+) (.+)$} $line -> chain position name]} {
      dict lappend chains $chain $name
    }
  }
  close $channel
}
set expected_chains {}
foreach clock $scan_clocks {
  foreach chain $scan_chains($clock) {
    lappend expected_chains $chain
    if {![dict exists $chain_clock $chain] || [dict get $chain_clock $chain] ne $clock} {
      fail chains "chain $chain is not on $clock"
    }
  }
}
foreach clock $scan_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set clocked([$block findInst [get_full_name $cell]]) $clock
  }
}
set scan_enable [port_net_of scan_en]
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
      break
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
    if {$si eq "NULL" || [source_net [$si getNet]] ne [source_net $previous] || $previous eq "NULL"} {
      fail chains "chain $chain breaks before stage $position $name"
      break
    }
    set previous [[$inst findITerm QN] getNet]
    incr position
  }
  set out_net [port_net_of "scan_out\[$chain\]"]
  set out_net [expr {$out_net eq "NULL" ? "NULL" : [source_net $out_net]}]
  set gate [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstDriverInst]}]
  set gated 0
  if {$gate ne "NULL"} {
    set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [source_net [$iterm getNet]] : [continue]}}]
    set gated [expr {[string match AND2* [[$gate getMaster] getName]] && [source_net $previous] in $inputs
      && [source_net $scan_enable] in $inputs}]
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
  if {![is_synchronizer $name] && ![info exists chain_of($inst)]} {
    fail chains "$name ([[$inst getMaster] getName]) is in no chain"
  }
}

# scan_en reaches every scan enable through a tree of buffers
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
if {$widest > 2 * $scan_enable_fanout} {
  fail chains "a net of the scan_en tree drives $widest pins"
}
if {$faults == $scan_faults} {
  pass chains "[dict size $chains] chains of [join [lmap {chain stages} $chains {llength $stages}] {, }] stages, scan_en tree $depth levels deep with at most $widest loads a net, also to $clock_gates clock gates"
}

# Utilization: the datapath figure is held to 48 % at placement
set figures [utilization_figures]
report_utilization $figures
set target 48.0
set tolerance 2.0
if {abs([dict get $figures datapath_pct] - $target) > $tolerance} {
  fail utilization [format "datapath %.1f%%, target %.0f%% within %.0f points" [dict get $figures datapath_pct] $target $tolerance]
} else {
  pass utilization [format "datapath %.1f%%, within %.0f points of %.0f%%" [dict get $figures datapath_pct] $tolerance $target]
}

foreach item [array names item_faults] {
  if {$item_faults($item) > 20} {
    puts "FAIL $item: [expr {$item_faults($item) - 20}] more faults of this kind"
  }
}
if {$faults > 0} {
  puts "check_floorplan: $faults faults in $stage"
  exit 1
}
puts "check_floorplan: $stage meets the floorplan and scan targets"
