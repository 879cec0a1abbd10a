# Global routing

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 7_2_cts_repair

# Route, holding back part of each layer for detailed routing
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -congestion_report_file $build_dir/8_1_congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_corner_slacks "global route"

# Repair design rules, setup and hold on the routes, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
