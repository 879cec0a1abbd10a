# Scan swap: every flip-flop but the synchronizers' becomes its scan twin

source [file join [file dirname [info script]] common.tcl]

# Read the floorplan without the constraints, which would lose the exceptions
# on the flip-flops that are replaced; they are read once the swap is done
read_libraries
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc is_synchronizer {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Sort the registers into flip-flops to swap and synchronizer stages to keep
set scan_enable [port_net $block scan_en]
set swaps {}
set kept {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[is_synchronizer [$inst getName]]} {
    lappend kept $inst
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base vt]
      || ![dict exists $scan_swap_map $base]} {
    error "scan: [$inst getName] is a $master, which has no scan twin"
  }
  lappend swaps $inst [dict get $scan_swap_map $base]$vt
}
puts "scan: [llength $kept] synchronizer stages keep their flip-flops"
foreach inst $kept {
  puts "  [$inst getName] ([[$inst getMaster] getName])"
}

# Replace each flip-flop by a new scan instance under the same name. Until
# the chains are stitched, each scan input takes the flip-flop's own output,
# which keeps every data pin timed and adds no pull in global placement.
set count 0
foreach {inst twin} $swaps {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "scan: no master $twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set scan [odb::dbInst_create $block $master ${name}_scan]
  odb::dbInst_destroy $inst
  $scan rename $name
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr count
}
global_connect
puts "scan: $count flip-flops swapped to their scan twins"

# Keep repair in global placement off scan_en, whose tree comes with the stitch
$scan_enable setDoNotTouch 1

read_constraints
check_constraints
check_supply_pins unplaced
save_stage 2_scan_swap
