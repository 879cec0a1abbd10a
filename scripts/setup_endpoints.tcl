# Setup endpoints by unit

source [file join [file dirname [info script]] .. flow layout_common.tcl]

# Thresholds in ps. The first is the loss of every path between the grades'
# periods (1,000 - 909 ps), so endpoints under it at 1.0 GHz fail at 1.1 GHz.
set thresholds {0 30 91 120}
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "6_final"}]
set path_count [expr {[info exists ::env(SETUP_PATH_COUNT)] ? $::env(SETUP_PATH_COUNT) : 10}]

# Load the stage on its extracted wires. A stage before routing has no wires to
# extract and no tree to propagate, so it is refused.
load_layout_stage $stage
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] eq "NULL"} {
  puts "FAIL setup_endpoints: $stage is not routed (clk has no wire)"
  exit 1
}
set refusal [extract_routed_parasitics]
if {$refusal ne ""} {
  puts "FAIL setup_endpoints: extraction refused $stage ($refusal)"
  exit 1
}
set period [get_property [get_clocks clk] period]
puts [format "setup_endpoints: %s at SS, clk period %.0f ps" $stage $period]

# Gather every endpoint's setup slack at the slow corner
set vertices [sta::endpoints]
if {[llength $vertices] == 0} {
  puts "FAIL setup_endpoints: the timer gives no endpoint"
  exit 1
}
set slacks {}
foreach vertex $vertices {
  set pin [$vertex pin]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e6} {
    continue
  }
  lappend slacks [list $slack [get_full_name $pin]]
}
set slacks [lsort -real -index 0 $slacks]
puts "setup_endpoints: [llength $slacks] timed endpoints"

# Count endpoints under each threshold, by unit
foreach threshold $thresholds {
  set count 0
  set units [dict create]
  foreach entry $slacks {
    lassign $entry slack name
    if {$slack >= $threshold} {
      break
    }
    incr count
    set unit [expr {[string first . $name] < 0 ? "ports" : [lindex [split $name .] 0]}]
    dict incr units $unit
  }
  set by_unit [lmap {unit number} [dict get $units] {format "%s %d" $unit $number}]
  puts [format "setup_endpoints: %4d under %3d ps  %s" $count $threshold [join [lsort $by_unit] ", "]]
}

# List the worst endpoints
puts "setup_endpoints: worst $path_count endpoints"
foreach entry [lrange $slacks 0 [expr {$path_count - 1}]] {
  puts [format "  %7.1f ps  %s" {*}$entry]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  -scenes slow -digits 1
