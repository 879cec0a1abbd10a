# Engineering change on the routed database

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 8_2_detail_route
set block [ord::get_db_block]

# Edits of this round, each a Tcl command on the database that appends the
# nets whose pins it changes or moves to eco_nets. The list is empty while
# the routed block meets its limits.
set edits {}
set eco_nets {}

if {[llength $edits] > 0} {
  global_route -start_incremental
  foreach edit $edits {
    puts "eco: $edit"
    eval $edit
  }

  # Legalize the new and resized cells, then reroute what the edits touched
  detailed_placement
  foreach net [lsort -unique $eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect

  # A pin that the router finds no way into (DRT-1231) can stop this route
  # on a net that no edit touched; destroy that net's wire too and run again.
  detailed_route -output_drc $build_dir/8_3_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}
puts "eco: [llength $edits] edits, [llength [lsort -unique $eco_nets]] nets rerouted"

save_stage 8_3_eco
