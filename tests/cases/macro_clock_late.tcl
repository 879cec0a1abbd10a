# Macro clock check with one macro's clock made late

set port_clock_procs_only 1
source [file join [file dirname [info script]] .. .. scripts check_port_clocks.tcl]

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "6_final"}]
puts "macro_clock_late: reading $build_dir/$stage.odb"
load_layout_stage $stage

# Take the first macro by name
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]]
if {[llength $macros] == 0} {
  puts "macro_clock_late: no macro to delay"
  exit 2
}
set macro [lindex $macros 0]

# Delay its clock pin by a chain of delay cells beside it. The database is
# changed in memory only and never written.
set delay_cell HB4xp67_ASAP7_75t_R
set delay_cells 3
set pin [get_pins [$macro getName]/clk]
[[$macro findITerm clk] getNet] setDoNotTouch 0
set location [lmap value [$macro getLocation] {ord::dbu_to_microns $value}]
for {set i 0} {$i < $delay_cells} {incr i} {
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location -buffer_name macro_clock_late \
    -net_name macro_clock_late
}
puts "macro_clock_late: $delay_cells $delay_cell cells before [$macro getName]/clk"

exit [expr {[check_port_clocks $stage] > 0}]
