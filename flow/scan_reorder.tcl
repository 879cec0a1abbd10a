# Scan chain order along the clock tree

# Read the chains, their clocks and lengths
set channel [open $scan_order_file]
set chain_order {}
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> chain clock length in out]} {
    lappend chain_order $chain
    set chain_clock($chain) $clock
    set chain_length($chain) $length
    set chain_ports($chain) [list $in $out]
    set chain_stages($chain) {}
  } elseif {[regexp {^(\d+) (\d+) (.+)$} $line -> chain position name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: chain $chain stage $position $name is not in the design"
    }
    lappend chain_stages($chain) $inst
  } elseif {$line ne "" && [string index $line 0] ne "#"} {
    error "scan: unreadable line in $scan_order_file: $line"
  }
}
close $channel

# The clock path of a flip-flop, as the drivers from the root down to its clock pin
proc clock_drivers {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      break
    }
    set drivers [linsert $drivers 0 [$driver getName]]
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      error "scan: cannot walk the clock tree up through [$driver getName]"
    }
    set net [$input getNet]
  }
  return $drivers
}

# Order a subtree's flip-flops from the point (order_x, order_y). Branches go
# latest first, so that a link from one branch into the next is launched no
# earlier than it is captured. Branches that arrive within arrival_band ps of
# the latest left go nearest first, since the common clock path takes back
# most of their difference, and the flip-flops of one clock net go by nearest
# neighbour.
set arrival_band 5.0
proc order_subtree {entries depth} {
  set branches [dict create]
  foreach entry $entries {
    lassign $entry inst drivers
    set key [expr {[llength $drivers] > $depth ? [lindex $drivers $depth] : ""}]
    dict lappend branches $key $entry
  }
  set left {}
  dict for {key members} $branches {
    set arrival [mean [lmap entry $members {lindex $entry 2}]]
    set x [mean [lmap entry $members {lindex [[lindex $entry 0] getLocation] 0}]]
    set y [mean [lmap entry $members {lindex [[lindex $entry 0] getLocation] 1}]]
    lappend left [list $arrival $key $members $x $y]
  }
  set ordered {}
  while {[llength $left] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap branch $left {lindex $branch 0}]]
    set best -1
    set index 0
    foreach branch $left {
      lassign $branch arrival key members x y
      set distance [expr {abs($x - $::order_x) + abs($y - $::order_y)}]
      if {$arrival >= $latest - $::arrival_band && ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] arrival key members
    set left [lreplace $left $best $best]
    if {$key eq ""} {
      lappend ordered {*}[order_by_distance [lmap entry $members {lindex $entry 0}]]
    } else {
      lappend ordered {*}[order_subtree $members [expr {$depth + 1}]]
    }
  }
  return $ordered
}

# Order the flip-flops on one clock net by nearest neighbour from the point
# (order_x, order_y), which moves to the last of them
proc order_by_distance {insts} {
  set ordered {}
  while {[llength $insts] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $::order_x) + abs($y - $::order_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend ordered $inst
    lassign [$inst getLocation] ::order_x ::order_y
    set insts [lreplace $insts $best $best]
  }
  return $ordered
}

# The net that a chain's scan_in port feeds, behind any port buffers
proc chain_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no net on the port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Remove a driver whose net has lost its last load, and what fed only it
proc remove_dead_link {net} {
  if {[$net getBTermCount] > 0} {
    return 0
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return 0
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  set removed 1
  foreach input $inputs {
    incr removed [remove_dead_link $input]
  }
  return $removed
}

# Order each clock's flip-flops along its tree, then cut the order into the
# clock's chains at their stitched lengths
set removed 0
set moved 0
foreach clock $scan_clocks {
  set chains [lmap chain $chain_order {expr {$chain_clock($chain) eq $clock ? $chain : [continue]}}]
  set entries {}
  set net_arrival [dict create]
  foreach chain $chains {
    foreach inst $chain_stages($chain) {
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $net_arrival $net]} {
        dict set net_arrival $net [clock_arrival [get_pins "[$inst getName]/CLK"] fast]
      }
      lappend entries [list $inst [clock_drivers $inst] [dict get $net_arrival $net]]
    }
  }
  lassign [[lindex $chain_stages([lindex $chains 0]) 0] getLocation] order_x order_y
  set ordered [order_subtree $entries 0]

  # Take every stage off its link, keeping each chain's input net
  set dead {}
  foreach chain $chains {
    set chain_input($chain) [chain_input_net [lindex $chain_ports($chain) 0]]
  }
  foreach chain $chains {
    foreach inst $chain_stages($chain) {
      set si [$inst findITerm SI]
      lappend dead [$si getNet]
      $si disconnect
    }
  }
  set first 0
  foreach chain $chains {
    set stages [lrange $ordered $first [expr {$first + $chain_length($chain) - 1}]]
    incr first $chain_length($chain)
    foreach inst $stages old $chain_stages($chain) {
      incr moved [expr {$inst ne $old}]
    }

    # Stitch the new order, QN to SI
    set previous $chain_input($chain)
    foreach inst $stages {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Feed the scan_out gate from the new last stage, and stand it there
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} {
      error "scan: chain $chain has no scan_out gate"
    }
    set input [$gate findITerm B]
    lappend dead [$input getNet]
    $gate setDoNotTouch 0
    $input disconnect
    $input connect $previous
    $gate setLocation {*}[[lindex $stages end] getLocation]
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    set chain_stages($chain) $stages
  }
  if {$first != [llength $ordered]} {
    error "scan: the chains of $clock hold $first stages of [llength $ordered]"
  }

  # Remove the cells that only drove old links
  foreach net [lsort -unique $dead] {
    if {[$net getITermCount] > 0 || [$net getBTermCount] > 0} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} {
        incr removed [remove_dead_link $net]
      }
    }
  }
  puts "scan: [llength $ordered] stages of [llength $chains] chains on $clock ordered along the clock tree"
}
puts "scan: $moved stages changed place, $removed link cells removed"

# Write the new order beside the stitched one, which the stitched netlist keeps
set order [open $scan_tree_order_file w]
puts $order "# Scan chains of the scg block, ordered along the clock tree by flow/scan_reorder.tcl"
puts $order "# Every stage is an SDFH, whose QN feeds the next stage's SI, so each stage inverts."
puts $order "# scan_out\[i\] is scan_en AND the last stage's QN. Lines: chain, position from scan_in,"
puts $order "# instance name as in the netlist."
foreach chain $chain_order {
  lassign $chain_ports($chain) in out
  puts $order "chain $chain clock $chain_clock($chain) length [llength $chain_stages($chain)] in $in out $out"
  set position 0
  foreach inst $chain_stages($chain) {
    puts $order "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $order
