# Detailed routing and antenna repair

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 8_1_global_route

# Route on the global routes' guides
detailed_route -output_drc $build_dir/8_2_detail_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# Count what the router left
proc routing_violations {} {
  set channel [open $::build_dir/8_2_detail_route_drc.rpt]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}
puts "route: [routing_violations] violations left"

# Check antennas, and bridge any that are found and route again. The kit has
# no diode cell, so the repair uses metal alone.
set antennas [check_antennas -report_file $build_dir/8_2_detail_route_antenna.rpt]
puts "antennas: $antennas nets break the rules"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/8_2_detail_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  set antennas [check_antennas -report_file $build_dir/8_2_detail_route_antenna.rpt]
  puts "antennas: $antennas nets break the rules after repair"
  puts "route: [routing_violations] violations left after antenna repair"
}

# Save before extraction, which drops the router's patches
save_stage 8_2_detail_route

# Time on the extracted wires
report_routed_timing "detailed route"
report_macro_clock_lead
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
