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

# Make every other cell that stands in a channel a member of its region.
# Legalization moves the cells that are not members out of a region, which
# took the macros' clock buffers 65 to 86 um from their pins and clock leaf
# buffers up to 40 um from their registers.
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$bbox xMin] < [$box xMin] ||
        [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
      continue
    }
    $region addInst $inst
    incr joined
  }
  puts "place: [$region getName] takes $joined more cells that stand in it"
}
estimate_parasitics -placement
report_corner_slacks "clock tree"

# Repair setup at the slow corner, then hold at both. Hold repair may take the
# delay cells, which give two to three times a buffer's delay for less area
# and a third of its leakage; other repairs keep off them.
set before [$block getInsts]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts "repair: [expr {[llength [$block getInsts]] - [llength $before]}] cells added behind the tree"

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
