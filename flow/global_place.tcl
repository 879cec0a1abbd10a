# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap
check_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Hold each bank's channel logic in its channel. The region is inclusive, so
# that hold buffers can join these cells there later.
set block [ord::get_db_block]
dict for {bank channel} [bank_channels] {
  set region [odb::dbRegion_create $block channel_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap v $channel {ord::microns_to_dbu $v}]
  set cells [bank_channel_cells $bank]
  foreach inst $cells {
    $region addInst $inst
  }
  set registers [llength [lmap inst $cells {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]]
  puts "place: bank $bank channel holds $registers registers and [expr {[llength $cells] - $registers}] other cells"
}

# Place for timing at the slow corner
global_placement -timing_driven -density $place_density

# Check and report
check_macros
check_supply_pins unplaced
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
save_stage 3_global_place def verilog
