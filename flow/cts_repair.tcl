# Timing repair behind the clock tree

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 7_1_cts
set block [ord::get_db_block]

# Reorder the scan chains along the clock tree
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]

# Hold the channel logic in its channels again, now that the tree stands,
# so that repair and legalization cannot move it into the band
hold_channel_logic

# Take into each channel's region the cells that the tree put in it
join_channel_regions "after the tree"
estimate_parasitics -placement
report_corner_slacks "clock tree"

# Repair setup at the slow corner, then hold at both
set before [$block getInsts]
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells $hold_margin
puts "repair: [expr {[llength [$block getInsts]] - [llength $before]}] cells added behind the tree"
join_channel_hold_cells "after repair"

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement
report_corner_slacks "clock tree repair"
report_macro_clock_lead
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_design_area
save_stage 7_2_cts_repair
