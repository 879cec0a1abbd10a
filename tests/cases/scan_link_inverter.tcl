# Cells on scan chain links against the floorplan check

set check_floorplan_procs_only 1
source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
open_stage 4_scan_stitch

# Put a string of cells between a chain stage's SI and the net that feeds it
proc insert_on_link {stage masters} {
  set si [$stage findITerm SI]
  set net [$si getNet]
  $si disconnect
  lassign [$stage getLocation] x y
  foreach master $masters {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "link_test_[incr ::inserted]"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::block "link_test_net_$::inserted"]
    [$cell findITerm Y] connect $net
  }
  $si connect $net
}

proc stage_of_chain {chain position} {
  set channel [open $::scan_order_file]
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) (\d+) (.+)$} $line -> c p name] && $c == $chain && $p == $position} {
      set found $name
      break
    }
  }
  close $channel
  if {$found eq {}} {
    error "no stage $position in chain $chain"
  }
  return [$::block findInst $found]
}

# Check the chains as stitched, which must pass
set inserted 0
puts "scan_link_inverter: checking the chains as stitched"
check_chains
if {$faults > 0} {
  puts "scan_link_inverter: FAIL, the chains as stitched already fail the check"
  exit 1
}

# Put a delay cell on one link and an inverter pair on another, which keep
# the chains' polarity and must pass
insert_on_link [stage_of_chain 0 5] {HB1xp67_ASAP7_75t_R}
insert_on_link [stage_of_chain 1 7] {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R}
puts "scan_link_inverter: checking with a delay cell and an inverter pair on two links"
check_chains
if {$faults > 0} {
  puts "scan_link_inverter: FAIL, the check refused cells that keep the chain's polarity"
  exit 1
}

# Put a single inverter on a third link, which the chain file does not record
set inverted_stage [stage_of_chain 2 9]
insert_on_link $inverted_stage {INVx1_ASAP7_75t_R}
puts "scan_link_inverter: checking with an inverter on the link into [$inverted_stage getName]"
check_chains
set pattern "chains: chain 2 link into stage 9 * has an odd count of inverters (1), which the chain file does not record"
if {$faults == 0 || [lsearch -glob $fault_messages $pattern] < 0} {
  puts "scan_link_inverter: FAIL, the check took the inverted link"
  exit 1
}
puts "scan_link_inverter: PASS, the check followed the delay cell and the inverter pair and refused the inverted link"
