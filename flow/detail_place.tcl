# Detailed placement

source [file join [file dirname [info script]] common.tcl]
set utilization_procs_only 1
source [file join $flow_dir .. scripts utilization.tcl]

load_stage 5_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Place the spare cells
source [file join $flow_dir spares.tcl]
place_spare_cells

# Legalize, then improve wire length and timing
detailed_placement
improve_placement
check_placement -verbose

# Check macros and supplies
check_macros
check_supply_pins

# Report the worst paths and the read cycle
estimate_parasitics -placement
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -path_group apb_pclk -group_path_count 1 -digits 1
report_checks -path_delay max -from [get_cells -hierarchical -filter "ref_name == $macro_master"] \
  -group_path_count 1 -fields {fanout capacitance slew} -digits 1
report_worst_slack -max
report_tns -max
report_design_area
report_utilization [utilization_figures]
save_stage 6_detail_place def verilog
