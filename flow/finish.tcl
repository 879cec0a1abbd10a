# Fill, final checks and the final database

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 8_3_eco
set block [ord::get_db_block]

# Fill every gap in the rows and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Check supplies, macros and antennas
check_supply_pins
check_macros
set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
puts "antennas: $antennas nets break the rules"

# Save before extraction, which drops the router's patches. The netlist leaves
# out the cells without logic.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
puts "saved stage 6_final"

# Report timing, clocks and area on the extracted wires
report_routed_timing "final"
report_clock_figures
report_macro_clock_lead
report_port_register_clocks
report_port_group_spread "final" "" $build_dir/7_1_cts_port_clocks.tsv
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
