# Macros turned away from their channel or the band against the floorplan check

set check_floorplan_procs_only 1
source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
open_stage 1_floorplan

# Check the macros as placed, which must pass
puts "macro_facing: checking the macros as placed"
check_macro_placement
if {$faults > 0} {
  puts "macro_facing: FAIL, the macros as placed already fail the check"
  exit 1
}
set turned $pair(2,0)
set placed_orient [$turned getOrient]

# Turn the macro in place to an allowed orientation and look for the message
proc check_turn {orient pattern} {
  global turned faults fault_messages
  set faults 0
  set fault_messages {}
  lassign [$turned getLocation] x y
  $turned setPlacementStatus PLACED
  $turned setOrient $orient
  $turned setLocation $x $y
  $turned setPlacementStatus FIRM
  puts "macro_facing: checking with [$turned getName] turned $orient"
  check_macro_placement
  if {[lsearch -glob $fault_messages $pattern] < 0} {
    puts "macro_facing: FAIL, the check took the macro turned $orient"
    exit 1
  }
}

# Mirror half 0 of bank 2 so that its read data faces the south edge
check_turn MY "macros: bank 2 half 0 (MY) has * read-data pins away from the datapath band"

# Mirror it so that its pins face the core's west edge
check_turn MX "macros: bank 2 half 0 (MX) has its pins away from its channel"
puts "macro_facing: PASS, the check refused both turns of [$turned getName] from $placed_orient"
