# Timing model with one arc 100 ps slower

lassign $argv source_file target_file
set channel [open $source_file]
set text [read $channel]
close $channel

# Find the late clock-to-output arc of s_axis_tready: the rising_edge group without an sdf_cond
set pin_start [string first "pin(\"s_axis_tready\")" $text]
if {$pin_start < 0} {
  puts "timing_model_arc_changed: no pin s_axis_tready in $source_file"
  exit 1
}
set search $pin_start
set arc_start -1
while {1} {
  set start [string first "timing()" $text $search]
  if {$start < 0} break
  set end [string first "\n      \}\n" $text $start]
  set group [string range $text $start $end]
  if {[string first "timing_type : rising_edge;" $group] >= 0 && [string first "sdf_cond" $group] < 0} {
    set arc_start $start
    set arc_end $end
    break
  }
  set search $end
}
if {$arc_start < 0} {
  puts "timing_model_arc_changed: no late rising_edge arc on s_axis_tready"
  exit 1
}

# Add 100 ps to every delay of the arc, leaving its transitions alone
set changed ""
set count 0
foreach line [split [string range $text $arc_start $arc_end] "\n"] {
  if {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
    set inside 1
  } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
    set inside 0
  }
  if {[info exists inside] && $inside && [regexp {^\s*(values\()?"} $line]} {
    set line [regsub -all {[-0-9.]+(?=[,"])} $line {[expr {\0 + 100}]}]
    set line [subst -nobackslashes -novariables $line]
    incr count
  }
  append changed $line "\n"
}
if {$count == 0} {
  puts "timing_model_arc_changed: no delay table in the arc"
  exit 1
}
set text "[string range $text 0 $arc_start-1][string range $changed 0 end-1][string range $text $arc_end+1 end]"
set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "timing_model_arc_changed: s_axis_tready clock-to-output 100 ps slower in $count table rows, written to $target_file"
