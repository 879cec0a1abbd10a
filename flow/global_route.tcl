# Global routing

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 7_2_cts_repair

# Route, holding back part of each layer for detailed routing
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -congestion_report_file $build_dir/8_1_congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_corner_slacks "global route"

# Repair design rules, setup and hold on the routes, then route the changes.
# The hold cells from behind the tree are held from the setup repair, which
# otherwise turns them into SLVT buffers and leaves new hold misses to pad.
global_route -start_incremental
set held_cells [hold_cell_instances]
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $setup_margin
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
repair_hold_with_delay_cells $hold_margin
join_channel_hold_cells "after repair on the routes"
detailed_placement

# Repair the slew of what the hold repair put in, since a delay cell that
# legalization moved away from its load drives a long wire weakly
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_1_congestion_repair.rpt

# Check and report
check_placement
estimate_parasitics -global_routing
report_corner_slacks "global route repair"
report_macro_clock_lead
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 8_1_global_route
