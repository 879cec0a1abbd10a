# Queries and edits for the spare-cell change

set ::eco_changed_nets [dict create]
set ::eco_rewired_nets [dict create]
set ::eco_new_pins [dict create]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the base has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# The net on a cell's output Y, or NULL where it has none
proc gate_output_net {inst} {
  set out [$inst findITerm Y]
  if {$out eq "NULL"} {
    return NULL
  }
  return [$out getNet]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  set iterm [driver_iterm $net]
  if {$iterm eq "NULL"} {
    error "eco: net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc driver_name {net} {
  set inst [driver_inst $net]
  return "[$inst getName] ([[$inst getMaster] getName])"
}

# The cell that drives a net, which must be of the given kind
proc expect_driver {net kind} {
  set inst [driver_inst $net]
  if {![string match "${kind}x*" [[$inst getMaster] getName]]} {
    error "eco: [$net getName] is driven by [driver_name $net], not by an $kind"
  }
  return $inst
}

# The net of a register's true value: the inverter on its QN
proc inverted_output_net {flop} {
  set best NULL
  set most -1
  foreach iterm [[pin_net $flop QN] getITerms] {
    set inst [$iterm getInst]
    if {[string match INVx* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set net [pin_net $inst Y]
      set loads [llength [$net getITerms]]
      if {$loads > $most} {
        set best $net
        set most $loads
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no inverter gives the value of [$flop getName]"
  }
  return $best
}

# Evaluate a standard cell by its name: INV, BUF, AND, NAND, OR, NOR and the
# AO, OA, AOI and OAI families, whose digits give the size of each input group
proc cell_value {master values} {
  set kind [lindex [split [regsub {x[0-9].*$} $master {}] _] 0]
  switch -regexp -matchvar match -- $kind {
    {^(INV)$} { return [expr {![dict get $values A]}] }
    {^(BUF|HB[1-4])$} { return [dict get $values A] }
    {^(N?)(AND|OR)[2-5]$} {
      set inputs [lmap pin {A B C D E} {expr {[dict exists $values $pin] ? [dict get $values $pin] : [list]}}]
      set inputs [concat {*}$inputs]
      set result [expr {[lindex $match 2] eq "AND" ? [expr [join $inputs &&]] : [expr [join $inputs ||]]}]
      return [expr {[lindex $match 1] eq "N" ? !$result : $result}]
    }
    {^(AO|OA)(I?)([1-3]+)$} {
      set groups {}
      foreach size [split [lindex $match 3] {}] letter {A B C D E} {
        if {$size eq ""} {
          break
        }
        if {$size == 1 && [dict exists $values $letter]} {
          lappend groups [dict get $values $letter]
        } else {
          set members {}
          for {set k 1} {$k <= $size} {incr k} {
            lappend members [dict get $values $letter$k]
          }
          lappend groups [expr [join $members [expr {[lindex $match 1] eq "AO" ? "&&" : "||"}]]]
        }
      }
      set result [expr [join $groups [expr {[lindex $match 1] eq "AO" ? "||" : "&&"}]]]
      return [expr {[lindex $match 2] eq "I" ? !$result : $result}]
    }
  }
  error "eco: no logic function known for $master"
}

# Value of a net for given values of some leaf nets, through the cells between
proc net_value {net leaves {depth 0}} {
  if {[dict exists $leaves [$net getName]]} {
    return [dict get $leaves [$net getName]]
  }
  set iterm [driver_iterm $net]
  if {$iterm eq "NULL" || $depth > 8 || [[$iterm getMTerm] getName] ne "Y"} {
    error "eco: [$net getName] depends on more than the leaves given"
  }
  set inst [$iterm getInst]
  set values [dict create]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      dict set values [[$input getMTerm] getName] [net_value [$input getNet] $leaves [expr {$depth + 1}]]
    }
  }
  return [cell_value [[$inst getMaster] getName] $values]
}

# The net that is 0 exactly when the captured register index reads STATUS
# (4), searched among the gates fed by the index registers
proc status_decode_net {} {
  set leaves {}
  foreach bit {0 1 2 3} {
    lappend leaves [pin_net [find_instance "apb.request_index\[$bit\]\$_DFF_P_"] QN]
  }
  set candidates {}
  set frontier $leaves
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
          set out [gate_output_net [$iterm getInst]]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set frontier [lsort -unique $next]
    lappend candidates {*}$frontier
  }
  foreach net [lsort -unique $candidates] {
    set match 1
    for {set index 0} {$index < 16 && $match} {incr index} {
      set values [dict create]
      foreach bit {0 1 2 3} leaf $leaves {
        dict set values [$leaf getName] [expr {!(($index >> $bit) & 1)}]
      }
      if {[catch {net_value $net $values} value] || $value != ($index != 4)} {
        set match 0
      }
    }
    if {$match} {
      return $net
    }
  }
  error "eco: no net decodes the STATUS index"
}

# The AND of egress.out_valid, egress.out_last and m_axis_tready, found from
# the port through its buffers
proc tile_end_event_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm m_axis_tready]
  set nets [list [$port getNet]]
  set valid [pin_net [find_instance {egress.out_valid$_SDFFE_PP0P_}] QN]
  set last [pin_net [find_instance {egress.out_last$_SDFFE_PP0P_}] QN]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set out [gate_output_net $inst]
        if {$out eq "NULL"} {
          continue
        }
        if {[string match BUFx* $master]} {
          lappend next $out
        } elseif {[string match AND3x* $master]} {
          set values [dict create [$net getName] 1 [$valid getName] 0 [$last getName] 0]
          if {![catch {net_value $out $values}]} {
            set all 1
            foreach {v l r} {1 0 0  0 0 0  1 1 0  1 0 1} {
              dict set values [$net getName] $v
              dict set values [$valid getName] $l
              dict set values [$last getName] $r
              if {[net_value $out $values] != ($v && !$l && !$r)} {
                set all 0
              }
            }
            if {$all} {
              return $out
            }
          }
        }
      }
    }
    set nets $next
  }
  error "eco: no AND of out_valid, out_last and m_axis_tready"
}

# A clock net is ungated when the path back to the clk port holds only buffers and inverters
proc clock_is_ungated {net} {
  for {set level 0} {$level < 40} {incr level} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
      return 0
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [pin_net $inst A]
  }
  return 0
}

proc distance {a b} {
  set pa [[$a getBBox] xCenter]
  set qa [[$a getBBox] yCenter]
  set pb [[$b getBBox] xCenter]
  set qb [[$b getBBox] yCenter]
  return [expr {hypot($pa - $pb, $qa - $qb)}]
}

# The register on an ungated clk leaf whose D the event reaches within three
# gates, nearest to a given cell
proc nearest_ungated_event_register {event_net near} {
  set registers {}
  set nets [list $event_net]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend registers $inst
          }
        } else {
          set out [gate_output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  set best NULL
  foreach inst [lsort -unique $registers] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![clock_is_ungated [pin_net $inst CLK]]} {
      continue
    }
    if {$best eq "NULL" || [distance $inst $near] < [distance $best $near]} {
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "eco: no register on an ungated clk leaf takes the event"
  }
  return $best
}

# Spare groups: group name to a dictionary of member kind to instance
proc spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_g[0-9]+)_([a-z0-9]+_[0-9]+)$} [$inst getName] -> group kind]} {
      dict set groups $group $kind $inst
    }
  }
  if {[dict size $groups] == 0} {
    error "eco: the base holds no spare cells"
  }
  return $groups
}

proc group_member {groups group kind} {
  if {![regexp {_[0-9]+$} $kind]} {
    set kind ${kind}_0
  }
  if {![dict exists $groups $group $kind]} {
    error "eco: group $group has no $kind"
  }
  return [dict get $groups $group $kind]
}

# The group nearest to the middle of some cells, among those not excluded,
# whose members of the kinds given are still free (all inputs on the tie net)
proc nearest_group {groups cells kinds {excluded {}}} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set x [expr {$x + [[$cell getBBox] xCenter]}]
    set y [expr {$y + [[$cell getBBox] yCenter]}]
  }
  set x [expr {$x / [llength $cells]}]
  set y [expr {$y / [llength $cells]}]
  set best ""
  set best_distance 0
  dict for {group members} $groups {
    if {$group in $excluded} {
      continue
    }
    set tie [pin_net [group_member $groups $group tie] L]
    set free 1
    foreach kind $kinds {
      foreach iterm [[group_member $groups $group $kind] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
          set free 0
        }
      }
    }
    set box [[group_member $groups $group tie] getBBox]
    set d [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]
    if {$free && ($best eq "" || $d < $best_distance)} {
      set best $group
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no free spare group holds $kinds"
  }
  puts [format "eco: group %s is %.1f um from the middle of %s" $best \
    [ord::dbu_to_microns [expr {round($best_distance)}]] [lmap cell $cells {$cell getName}]]
  return $best
}

proc note_changed {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed_nets [$net getName] $net
  }
}

proc changed_nets {} {
  return [dict values $::eco_changed_nets]
}

# A changed net that only gains pins keeps its wiring and gets a branch to
# each new pin when it is a clock net or its wiring reaches above M3, so that
# neither its other sinks nor the upper masks change. M1 to M3 and their vias
# change wherever a pin is joined, so a lower net is routed again whole, as is
# a new net and one that loses a pin.
proc net_keeps_wiring {net} {
  if {[dict exists $::eco_rewired_nets [$net getName]] || [$net getWire] eq "NULL"} {
    return 0
  }
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  set top 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return [expr {$top > 3}]
}

proc new_pins {net} {
  if {![dict exists $::eco_new_pins [$net getName]]} {
    return {}
  }
  return [dict get $::eco_new_pins [$net getName]]
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: the base already has a net $name"
  }
  set net [odb::dbNet_create $block $name]
  note_changed $net
  dict set ::eco_rewired_nets $name 1
  return $net
}

# Change a connection. The flow holds some nets and cells (the scan enable
# tree, port buffers) with dont_touch, which is lifted for the edit alone.
proc with_touch {objects script} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc disconnect_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  note_changed $net
  dict set ::eco_rewired_nets [$net getName] 1
  with_touch [list $inst $net] {
    $iterm disconnect
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    disconnect_pin $inst $pin
  }
  with_touch [list $inst $net] {
    $iterm connect $net
  }
  note_changed $net
  dict lappend ::eco_new_pins [$net getName] [list [$inst getName] $pin]
}

# Drive a pin from a gate's output over a net
proc drive_pin {gate inst pin net} {
  connect_pin $gate Y $net
  connect_pin $inst $pin $net
}

# Free a spare cell's inputs from its group's tie net
proc untie_inputs {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      note_changed $net
      dict set ::eco_rewired_nets [$net getName] 1
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

proc report_used_spares {used} {
  puts "eco: spare cells used"
  foreach inst $used {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts [format "  %-22s %-20s (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [join $pins " "]]
  }
}

# Scan chains as written by the flow: a list of {chain header members}
proc read_scan_chains {file} {
  set channel [open $file]
  set comments {}
  set chains [dict create]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      lappend comments $line
    } elseif {[regexp {^chain ([0-9]+) (.*)$} $line -> chain rest]} {
      dict set chains $chain header $rest
      dict set chains $chain members {}
    } elseif {[regexp {^([0-9]+) ([0-9]+) (.+)$} $line -> chain position name]} {
      dict with chains $chain {
        if {$position != [llength $members]} {
          error "eco: $file: chain $chain has position $position out of order"
        }
        lappend members $name
      }
    } elseif {$line ne ""} {
      error "eco: $file: unread line: $line"
    }
  }
  close $channel
  dict set chains comments $comments
  return $chains
}

# The link of a shortest clk chain that the flip-flop lengthens least
proc nearest_chain_link {chains flop} {
  set shortest {}
  dict for {chain entry} $chains {
    if {$chain eq "comments"} {
      continue
    }
    if {![regexp {clock clk length ([0-9]+)} [dict get $entry header] -> length]} {
      continue
    }
    lappend shortest [list $chain $length]
  }
  set least [tcl::mathfunc::min {*}[lmap item $shortest {lindex $item 1}]]
  set best {}
  set best_detour 0
  foreach item $shortest {
    lassign $item chain length
    if {$length != $least} {
      continue
    }
    set members [dict get $chains $chain members]
    for {set k 0} {$k + 1 < [llength $members]} {incr k} {
      set a [find_instance [lindex $members $k]]
      set b [find_instance [lindex $members $k+1]]
      set detour [expr {[distance $a $flop] + [distance $flop $b] - [distance $a $b]}]
      if {$best eq "" || $detour < $best_detour} {
        set best [list $chain [expr {$k + 1}] [lindex $members $k] [lindex $members $k+1]]
        set best_detour $detour
      }
    }
  }
  set candidates {}
  foreach item $shortest {
    if {[lindex $item 1] == $least} {
      lappend candidates [lindex $item 0]
    }
  }
  puts [format "eco: clk chains of %d stages: %s, detour %.1f um" $least $candidates \
    [ord::dbu_to_microns [expr {round($best_detour)}]]]
  return $best
}

# Write the chains again with the flip-flop at its position in one chain
proc write_scan_chains {chains chain position name file} {
  set members [linsert [dict get $chains $chain members] $position $name]
  dict set chains $chain members $members
  set header [dict get $chains $chain header]
  regsub {length [0-9]+} $header "length [llength $members]" header
  dict set chains $chain header $header
  set channel [open $file w]
  foreach line [dict get $chains comments] {
    puts $channel $line
  }
  foreach key [lsort -integer [lsearch -all -inline -not [dict keys $chains] comments]] {
    puts $channel "chain $key [dict get $chains $key header]"
    set k 0
    foreach member [dict get $chains $key members] {
      puts $channel "$key $k $member"
      incr k
    }
  }
  close $channel
  puts "eco: wrote $file, chain $chain now [llength $members] stages"
}
