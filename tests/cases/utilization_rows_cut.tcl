# Rows taken away under placed cells against the utilization check

set check_floorplan_procs_only 1
source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
open_stage 6_detail_place

# Check the placement as it stands, which must pass for the cut below to prove anything
puts "utilization_rows_cut: checking the detailed placement"
check_utilization
if {$faults > 0} {
  puts "utilization_rows_cut: FAIL, the placement already fails the check"
  exit 1
}

# Destroy every row between y = 20 and 60 um in memory, so that the same cells stand on less row area
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um 20] && [$box yMax] <= [um 60]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "utilization_rows_cut: $removed rows between 20 and 60 um destroyed, checking again"
check_utilization
if {$faults == 0 || [lsearch -glob $fault_messages "utilization: datapath *target 48%*"] < 0} {
  puts "utilization_rows_cut: FAIL, the check took the cut rows"
  exit 1
}
puts "utilization_rows_cut: PASS, the check refused the raised utilization"
