# Timing model with the popcount inputs' setup 15 ps looser

lassign $argv source_file target_file
set channel [open $source_file]
set text [read $channel]
close $channel

# Take 15 ps off every setup table of the s_axis_tuser pins, which stands clear of the
# check's 10 ps whatever the layout's own difference within the allowance
set changed ""
set pins 0
set rows 0
set pin ""
set inside 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set inside 0
  }
  if {[string match {s_axis_tuser\[*\]} $pin]} {
    if {[regexp {timing_type : setup_rising;} $line]} {
      set inside 1
      incr pins
    } elseif {[regexp {timing_type : } $line]} {
      set inside 0
    }
    if {$inside && [regexp {^\s*(values\()?"} $line]} {
      set line [regsub -all {[-0-9.]+(?=[,"])} $line {[expr {\0 - 15}]}]
      set line [subst -nobackslashes -novariables $line]
      incr rows
    }
  }
  append changed $line "\n"
}
if {$pins == 0 || $rows == 0} {
  puts "timing_model_setup_loosened: no setup table on the s_axis_tuser pins of $source_file"
  exit 1
}
set channel [open $target_file w]
puts -nonewline $channel [string range $changed 0 end-1]
close $channel
puts "timing_model_setup_loosened: $pins setup arcs of s_axis_tuser 15 ps looser in $rows table rows, written to $target_file"
