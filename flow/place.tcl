# Placement repair: design rules, then setup

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin

# Report timing and area
report_worst_slack -max
report_tns -max
report_design_area
save_stage 5_place
