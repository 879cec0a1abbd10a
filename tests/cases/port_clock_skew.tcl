# Port register check with one late ingress register

set port_clock_procs_only 1
source [file join [file dirname [info script]] .. .. scripts check_port_clocks.tcl]

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "6_final"}]
puts "port_clock_skew: reading $build_dir/$stage.odb"
load_layout_stage $stage

# Pick the first ingress register by name
set found [port_group_registers ingress]
set named [lsort -index 0 [lmap pin [dict get $found registers] {list [get_full_name $pin] $pin}]]
if {[llength $named] == 0} {
  puts "port_clock_skew: no ingress register to delay"
  exit 2
}
lassign [lindex $named 0] name pin

# Delay its clock by a chain of delay cells beside it. The database is
# changed in memory only and never written.
set delay_cell HB1xp67_ASAP7_75t_R
set delay_cells 2
set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
set location [lmap value $location {ord::dbu_to_microns $value}]
for {set i 0} {$i < $delay_cells} {incr i} {
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location -buffer_name port_clock_skew
}
puts "port_clock_skew: $delay_cells $delay_cell cells before $name"

exit [expr {[check_port_clocks $stage] > 0}]
