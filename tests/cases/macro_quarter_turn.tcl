# Quarter-turned macro against the floorplan check

set check_floorplan_procs_only 1
source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
open_stage 1_floorplan

# Check the macros as placed, which must pass for the turn below to prove anything
puts "macro_quarter_turn: checking the macros as placed"
check_macro_placement
if {$faults > 0} {
  puts "macro_quarter_turn: FAIL, the macros as placed already fail the check"
  exit 1
}

# Turn half 0 of bank 2 by 90 degrees in memory and check again
set turned $pair(2,0)
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM
puts "macro_quarter_turn: checking with [$turned getName] turned R90"
check_macro_placement
set pattern "macros: [string map {\\ \\\\ \[ \\\[ \] \\\] * \\* ? \\?} [$turned getName]] *R90, a quarter turn that the kit does not allow*"
if {$faults == 0 || [lsearch -glob $fault_messages $pattern] < 0} {
  puts "macro_quarter_turn: FAIL, the check took the quarter turn"
  exit 1
}
puts "macro_quarter_turn: PASS, the check refused the quarter turn with $faults faults"
