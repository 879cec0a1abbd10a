# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap
check_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Hold each bank's channel logic in its channel
hold_channel_logic

# Keep global placement off the macro corners that face the band. The gcells
# there lose their M2 and M4 tracks to the macro, and the nets that turn round
# the corner crowd them.
set corner_size 5.0
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}] mx0 my0 mx1 my1
  if {$my1 < [lindex $core_area 3] / 2} {
    set y0 [expr {$my1 + $macro_halo}]
    set y1 [expr {$y0 + $corner_size}]
  } else {
    set y1 [expr {$my0 - $macro_halo}]
    set y0 [expr {$y1 - $corner_size}]
  }
  foreach x [list $mx0 $mx1] {
    set x0 [expr {max($x - $corner_size, [lindex $core_area 0])}]
    set x1 [expr {min($x + $corner_size, [lindex $core_area 2])}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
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
