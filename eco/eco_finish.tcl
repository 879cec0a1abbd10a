# Final database of the spare-cell change

source [file join [file dirname [info script]] .. flow layout_common.tcl]

set work $::env(FLOW_BUILD)
set ::clock_tree_built 1
read_corner_libraries
read_physical_libraries
read_def $work/eco_final.def
set block [ord::get_db_block]

# Check the layout before it is saved
check_placement
check_supply_pins
set antennas [check_antennas -report_file $work/6_final_antenna.rpt]
puts "antennas: $antennas nets break the rules"
if {$antennas > 0} {
  error "eco: $antennas nets break the antenna rules"
}

write_db $work/6_final.odb
write_def $work/6_final.def
write_verilog -remove_cells $physical_cells $work/6_final.v
puts "saved stage 6_final"

# Report timing and the port registers' clocks on the extracted wires
suppress_message STA 1122
read_constraints
set_wire_rc -clock -layer $::clock_wire_layer
report_routed_timing "eco"
report_clock_figures
report_port_register_clocks
foreach line [split [string trim [read [set channel [open $work/eco_nets.txt]]][close $channel]] \n] {
  set name [lindex $line 0]
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $pins] > 0} {
      report_checks -path_delay max -scenes slow -through $net -digits 1 -format end
      report_checks -path_delay min -scenes fast -through $net -digits 1 -format end
    }
  }
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
