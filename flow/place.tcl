# Placement repair: design rules, then setup

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Buffer the ports. Sign-off wants a buffer between every switching port and
# the logic, and repair puts in none of its own. The small RVT buffer keeps
# their area and the SLVT share down.
buffer_ports -buffer_cell $port_buffer

# Hold the buffer on each port from repair: the one that buffer_ports put
# in, or the one that timing-driven placement put in first. Setup repair on
# the global routes took the buffer of s_axis_tvalid into a rebuilt cone,
# which left the port on logic with no buffer between.
set buffer_masters [lmap cell [get_lib_cells -quiet */BUF*] {get_property $cell name}]
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $buffer_masters} {
    continue
  }
  lappend port_buffers [$inst getName]
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers held from repair"

# Buffer the scan outputs by hand, at their pins, and keep repair off the
# buffers. The outputs are constant in this mode, so buffer_ports leaves them
# out, but they switch in scan shift. Their gates are held from repair, which
# would take them apart, so the hold is lifted while each buffer goes in.
foreach port [get_ports scan_out*] {
  set index [regsub -all {[^0-9]} [get_full_name $port] {}]
  set gate [get_cells scan_out_gate_$index]
  set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
  set location [lmap v [list [$box xCenter] [$box yCenter]] {ord::dbu_to_microns $v}]
  unset_dont_touch $gate
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -location $location \
    -buffer_name scan_out_buffer_$index -net_name scan_out_port_$index]
  set_dont_touch [list $gate $buffer]
}

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin

# Report timing and area
report_worst_slack -max
report_tns -max
report_design_area
save_stage 5_place
