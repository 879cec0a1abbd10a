# Read cycle check with delay cells on one macro's read data

set read_cycle_procs_only 1
source [file join [file dirname [info script]] .. .. scripts check_read_cycle.tcl]

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "6_final"}]
puts "read_cycle_slow_read: reading $build_dir/$stage.odb"
load_layout_stage $stage

# Take the last macro by name
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]]
if {[llength $macros] == 0} {
  puts "read_cycle_slow_read: no macro to slow down"
  exit 2
}
set macro [lindex $macros end]
lassign [macro_bank_half $macro] bank half

# Find the first load on its worst read path, on the router's estimates,
# since the check extracts the wires only after the change
estimate_parasitics -placement
set path [lindex [find_timing_paths -from [get_cells [$macro getName]] -path_delay max -scenes slow -sort_by_slack] 0]
if {$path eq ""} {
  puts "read_cycle_slow_read: no read path from [$macro getName]"
  exit 2
}
set points [get_property $path points]
set output [get_property [lindex $points 0] pin]
set load [get_property [lindex $points 1] pin]

# Put a chain of delay cells in front of that load, as a hold repair on the
# read data would. Three of them add about 310 ps at SS, more than any
# macro's read slack at 0.909 ns. The database is changed in memory only and
# never written.
set delay_cell HB4xp67_ASAP7_75t_R
set delay_cells 3
set location [lmap value [[[sta::sta_to_db_pin $load] getInst] getLocation] {ord::dbu_to_microns $value}]
for {set i 0} {$i < $delay_cells} {incr i} {
  insert_buffer -buffer_cell $delay_cell -load_pins $load -location $location -buffer_name read_cycle_slow_read \
    -net_name read_cycle_slow_read
}
puts "read_cycle_slow_read: $delay_cells $delay_cell cells after [get_full_name $output], bank $bank half $half"

exit [expr {[check_read_cycle $stage] > 0}]
