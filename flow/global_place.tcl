# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap
check_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Hold each bank's channel logic in its channel
hold_channel_logic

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
