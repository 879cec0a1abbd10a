# Release 1.2 change from spare cells

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set base_dir [file normalize $::env(ECO_BASE)]
read_physical_libraries
read_db $base_dir/6_final.odb
set block [ord::get_db_block]

# Index the spare groups
set groups [spare_groups]
puts "eco: [dict size $groups] spare groups in the base"

# Find the registers that the change joins
set sticky [find_instance {regs.sticky[0]$_SDFF_PP0_}]
set response2 [find_instance {regs.response_data[2]$_SDFF_PP0_}]
set read0 [find_instance {apb.read_data[0]$_SDFF_PP0_}]
set read1 [find_instance {apb.read_data[1]$_SDFF_PP0_}]
set armed [find_instance {regs.armed$_SDFF_PP0_}]
set response1 [find_instance {regs.response_data[1]$_SDFF_PP0_}]
set scratch1 [find_instance {apb.scratch[1]$_SDFF_PP0_}]

# Find the tile-end event: the AND of egress.out_valid, egress.out_last and
# m_axis_tready that also counts TILES
set event_net [tile_end_event_net]
puts "eco: tile-end event [$event_net getName], driven by [driver_name $event_net]"

# Find the sticky clear: the sticky bits take (bit OR fault) AND clear_n, so
# the OA21 before each has the clear (rst_n and no CMD bit 2 write) on B
set sticky_gate [expect_driver [pin_net $sticky D] OA21]
set clear_n_net [pin_net $sticky_gate B]
foreach bit {1 2} {
  set gate [expect_driver [pin_net [find_instance "regs.sticky\[$bit\]\$_SDFF_PP0_"] D] OA21]
  if {[pin_net $gate B] ne $clear_n_net} {
    error "eco: regs.sticky\[$bit\] does not share the clear of regs.sticky\[0\]"
  }
}
puts "eco: sticky clear [$clear_n_net getName]"

# Find the STATUS read: the snapshot takes armed AND (index == STATUS) AND done
set armed_net [inverted_output_net $armed]
set not_status_net [status_decode_net]
puts "eco: armed [$armed_net getName], index not STATUS [$not_status_net getName]"

# Find the ID read terms of apb.read_data[0], a bit that is 1 in the old ID:
# D = NOT AO221(capture, NOT response, NOT scratch, scratch select, idle or reset)
set read0_inverter [expect_driver [pin_net $read0 D] INV]
set read0_terms [expect_driver [pin_net $read0_inverter A] AO221]
set capture_net [pin_net $read0_terms A1]
set scratch_select_net [pin_net $read0_terms B2]
set idle_or_reset_net [pin_net $read0_terms C]
puts "eco: capture [$capture_net getName], scratch select [$scratch_select_net getName],\
  idle or reset [$idle_or_reset_net getName]"

# Choose the groups nearest to each part of the change
set done_group [nearest_group $groups [list $sticky $response2] {sdff inv_0 oa21 nor2_0 ao22}]
set id_group [nearest_group $groups [list $read0 $read1] {oa21 ao22 nor2_0} [list $done_group]]
puts "eco: done and STATUS in $done_group, ID in $id_group"

# Find the clock leaf: an ungated clk register of the same event, nearest the spare flip-flop
set done_flop [group_member $groups $done_group sdff]
set clock_source [nearest_ungated_event_register $event_net $done_flop]
set clock_net [pin_net $clock_source CLK]
set scan_enable_net [pin_net $clock_source SE]
puts "eco: clock from [$clock_source getName] on [$clock_net getName], scan enable [$scan_enable_net getName]"

# Take the used inputs off the tie cells
set used {}
foreach {group kinds} [list $done_group {sdff inv_0 oa21 nor2_0 ao22} $id_group {oa21 ao22 nor2_0}] {
  foreach kind $kinds {
    set inst [group_member $groups $group $kind]
    untie_inputs $inst
    lappend used $inst
  }
}

# Hold done in the spare flip-flop. Its QN gives NOT done
set done_inverter [group_member $groups $done_group inv_0]
set done_next [group_member $groups $done_group oa21]
set done_qn [eco_net eco_done_n]
set done_net [eco_net eco_done]
set done_d [eco_net eco_done_next]
connect_pin $done_flop QN $done_qn
connect_pin $done_flop CLK $clock_net
connect_pin $done_flop SE $scan_enable_net
connect_pin $done_inverter A $done_qn
connect_pin $done_inverter Y $done_net

# Set done on the event and clear it with the sticky bits: (done OR event) AND clear_n
connect_pin $done_next A1 $done_net
connect_pin $done_next A2 $event_net
connect_pin $done_next B $clear_n_net
drive_pin $done_next $done_flop D $done_d

# Add done to bit 2 of the STATUS snapshot: old D OR (armed AND STATUS AND done)
set status_gate [group_member $groups $done_group nor2_0]
set status_or [group_member $groups $done_group ao22]
set status_done [eco_net eco_status_done]
set response2_old [pin_net $response2 D]
set response2_d [eco_net eco_response_data_2]
connect_pin $status_gate A $not_status_net
connect_pin $status_gate B $done_qn
connect_pin $status_gate Y $status_done
connect_pin $status_or A1 $response2_old
connect_pin $status_or A2 $response2_old
connect_pin $status_or B1 $armed_net
connect_pin $status_or B2 $status_done
drive_pin $status_or $response2 D $response2_d

# Turn ID bit 0 into a 0: keep the old D only for a capture or a scratch read
set id0_gate [group_member $groups $id_group oa21]
set read0_old [pin_net $read0 D]
set read0_d [eco_net eco_read_data_0]
connect_pin $id0_gate A1 $capture_net
connect_pin $id0_gate A2 $scratch_select_net
connect_pin $id0_gate B $read0_old
drive_pin $id0_gate $read0 D $read0_d

# Turn ID bit 1 into a 1 with bit 0's old form on bit 1's response and scratch
set id1_terms_gate [group_member $groups $id_group ao22]
set id1_gate [group_member $groups $id_group nor2_0]
set id1_terms [eco_net eco_read_data_1_terms]
set read1_old [pin_net $read1 D]
set read1_d [eco_net eco_read_data_1]
connect_pin $id1_terms_gate A1 $capture_net
connect_pin $id1_terms_gate A2 [pin_net $response1 QN]
connect_pin $id1_terms_gate B1 [pin_net $scratch1 QN]
connect_pin $id1_terms_gate B2 $scratch_select_net
drive_pin $id1_terms_gate $id1_gate A $id1_terms
connect_pin $id1_gate B $idle_or_reset_net
drive_pin $id1_gate $read1 D $read1_d

# Stitch the flip-flop into the nearest link of a shortest clk chain
set chains [read_scan_chains $base_dir/scan_chains_tree.txt]
set link [nearest_chain_link $chains $done_flop]
lassign $link chain position before after
set before_inst [find_instance $before]
set after_inst [find_instance $after]
set link_net [pin_net $before_inst QN]
puts "eco: stitched into chain $chain between $before and $after ([$link_net getName])"
connect_pin $after_inst SI $done_qn
connect_pin $done_flop SI $link_net
write_scan_chains $chains $chain $position [$done_flop getName] $::env(FLOW_BUILD)/scan_chains_tree.txt

# Report the spare cells taken and the nets changed. A net that only gains
# pins keeps its wiring and gets branches; the others lose their wiring.
report_used_spares $used
set changed [changed_nets]
set channel [open $::env(FLOW_BUILD)/eco_nets.txt w]
set branched {}
set rerouted {}
foreach net $changed {
  if {[net_keeps_wiring $net]} {
    puts $channel "[$net getName] branch [new_pins $net]"
    lappend branched [$net getName]
  } else {
    puts $channel "[$net getName] route"
    lappend rerouted [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
close $channel
puts "eco: [llength $changed] nets changed"
puts "eco: [llength $rerouted] new or rewired nets to route whole: $rerouted"
puts "eco: [llength $branched] nets that keep their wiring and get a branch: $branched"

write_def $::env(FLOW_BUILD)/eco_edit.def
puts "eco: wrote the edited layout"
