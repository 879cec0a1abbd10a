# Scan stitch by location, after global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_global_place
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a driver whose net has lost its last load, and what fed only it
proc remove_dead_driver {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "scan: removed [$driver getName] ([[$driver getMaster] getName]), which drove nothing"
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Order flip-flops along bands of the die, west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Split a list of pins into groups of at most size pins by halving the
# longer side of their box at the median, for a balanced tree
proc bisect {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [bisect [lrange $sorted $half end] $size]]
}

# Collect the scan flip-flops of each clock. The synchronizers kept their
# plain flip-flops, so no chain can hold or end on one of their stages.
set band [ord::microns_to_dbu $scan_band_height]
set scan_insts {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_insts $inst
  }
}
set assigned 0
foreach clock $scan_clocks {
  set flops($clock) {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops($clock) $inst
    }
  }
  incr assigned [llength $flops($clock)]
}
if {$assigned != [llength $scan_insts]} {
  error "scan: $assigned scan flip-flops belong to the scan clocks, of [llength $scan_insts]"
}

# Stitch each clock's flip-flops into its chains, in location order
set scan_enable [port_net scan_en]
$scan_enable setDoNotTouch 0
set scan_out_gates {}
set order [open $scan_order_file w]
puts $order "# Scan chains of the scg block, written by flow/scan_stitch.tcl"
puts $order "# Every stage is an SDFH, whose QN feeds the next stage's SI, so each stage inverts."
puts $order "# scan_out\[i\] is scan_en AND the last stage's QN. Lines: chain, position from scan_in,"
puts $order "# instance name as in the netlist."
foreach clock $scan_clocks {
  set ordered [serpentine $flops($clock) $band]
  set chains $scan_chains($clock)
  set total [llength $ordered]
  set first 0
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set last [expr {($index + 1) * $total / [llength $chains] - 1}]
    set stages [lrange $ordered $first $last]
    set first [expr {$last + 1}]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $stages {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$qn getNet]
    }

    # Gate the chain's end with scan_en so that scan_out is constant in func
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_driver $old_net
    }
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
    set out_net [odb::dbNet_create $block scan_out_$chain]
    [$gate findITerm Y] connect $out_net
    $out_port connect $out_net
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $previous
    lassign [centre [lindex $stages end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend scan_out_gates $gate

    puts $order "chain $chain clock $clock length [llength $stages] in scan_in\[$chain\] out scan_out\[$chain\]"
    set position 0
    foreach inst $stages {
      puts $order "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    puts [format "scan: chain %d on %s, %d stages" $chain $clock [llength $stages]]
  }
}
close $order

# Take down any buffering that scan_en has, keeping its polarity
set sinks {}
set level [list [list $scan_enable 0]]
set removed 0
while {[llength $level] > 0} {
  set next {}
  foreach entry $level {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        set output [[$inst findITerm Y] getNet]
        lappend next [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        odb::dbInst_destroy $inst
        incr removed
      } elseif {$inverted} {
        error "scan: [$inst getName] takes scan_en inverted"
      } else {
        lappend sinks $iterm
      }
    }
    if {$net ne $scan_enable} {
      odb::dbNet_destroy $net
    }
  }
  set level $next
}
foreach iterm $sinks {
  $iterm connect $scan_enable
}
puts "scan: scan_en has [llength $sinks] loads, $removed buffers and inverters removed"

# Buffer scan_en as a tree, leaves first. Repair keeps off the tree and the
# scan_out gates, which are constant in func and would be taken apart.
set pins {}
foreach iterm [$scan_enable getITerms] {
  lassign [centre [$iterm getInst]] x y
  lappend pins [list $iterm $x $y]
}
set tree [concat $scan_enable $scan_out_gates]
set level 0
set fanout $scan_enable_fanout
while {[llength $pins] > $fanout} {
  incr level
  set buffer_master [$db findMaster [expr {$level == 1 ? $scan_enable_buffer : $scan_enable_trunk_buffer}]]
  set parents {}
  set group_index 0
  foreach group [bisect $pins $fanout] {
    set name scan_enable_l${level}_[incr group_index]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    lappend tree $buffer $net
    set sx 0
    set sy 0
    foreach pin $group {
      lassign $pin iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $scan_enable
    lappend parents [list $input $x $y]
  }
  puts "scan: scan_en tree level $level has [llength $parents] [$buffer_master getName]"
  set pins $parents
  set fanout $scan_enable_trunk_fanout
}
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect

# Legalize the new gates and buffers with the rest
set_routing_layers -signal $min_signal_layer-$max_signal_layer
detailed_placement
check_placement

check_constraints
check_supply_pins
save_stage 4_scan_stitch def verilog
