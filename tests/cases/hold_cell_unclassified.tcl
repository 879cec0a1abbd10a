# Hold cells that the hold cell count cannot classify

set hold_cells_procs_only 1
source [file join [file dirname [info script]] .. .. scripts hold_cells.tcl]
set stage $::env(HOLD_STAGE)
load_layout_stage $stage
set block [ord::get_db_block]

# Put a cell named as a hold cell in front of every load of a net
proc insert_named_cell {net master name} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  foreach iterm $loads {
    # Port buffers are held from repair, which the move of their input must lift
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Count the stage as it is, which must classify every hold cell
puts "hold_cell_unclassified: counting $stage as it is, timed on its [time_stage $stage]"
if {[report_hold_cells $stage] > 0} {
  puts "hold_cell_unclassified: FAIL, the stage as it is already has cells that cannot be classified"
  exit 1
}

# Buffer the reset input, whose paths have no hold check, and invert the
# input of one flip-flop, each with a cell named as a hold cell
set reset [[$block findBTerm rst_n] getNet]
insert_named_cell $reset BUFx2_ASAP7_75t_R hold0_reset
set flop [lindex [get_cells -hierarchical {ingress.beat_data[0]*}] 0]
set data [[sta::sta_to_db_pin [get_pins -of_objects $flop -filter "name == D"]] getNet]
insert_named_cell $data INVx1_ASAP7_75t_R hold0_inverter
estimate_parasitics -placement

# Count again, which must fail on both cells
puts "hold_cell_unclassified: counting with a hold cell on rst_n and an inverting one"
set failures [report_hold_cells "$stage with two cells added"]
if {$failures != 2} {
  puts "hold_cell_unclassified: FAIL, $failures cells could not be classified, not the 2 added"
  exit 1
}
puts "hold_cell_unclassified: PASS, the count refused the buffer on rst_n and the inverter"
