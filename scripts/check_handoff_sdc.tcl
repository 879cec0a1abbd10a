# Hand-off constraints against the routed layout

source [file join [file dirname [info script]] .. flow common.tcl]

set role $::env(HANDOFF_ROLE)
set grade $::env(HANDOFF_GRADE)
set mode $::env(HANDOFF_MODE)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set check_work [file normalize $::env(HANDOFF_CHECK_WORK)]
set label "check_handoff_sdc $grade $mode"
set corners {slow typical fast}
set layout_figures_file $check_work/handoff_sdc_${grade}_${mode}_layout.txt
file mkdir $check_work

# Tolerance on each corner's worst slack, in ps
set tolerance 0.5

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

proc read_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $tech_cell_libs($corner) $tech_macro_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
suppress_message STA 1122

# Worst setup and hold slack of each corner, in ps
proc corner_figures {} {
  set figures [dict create]
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $side]
      # A corner without a path reports a slack of a huge number of seconds
      if {![string is double -strict $worst] || abs($worst) > 1e-6} {
        fail "no $check slack at [$scene name]"
      }
      dict set figures [$scene name]/$check [expr {$worst * 1e12}]
    }
  }
  if {[dict size $figures] != 2 * [llength $::corners]} {
    fail "[dict size $figures] figures for [llength $::corners] corners"
  }
  return $figures
}

# Time the routed database on its own extraction with the mode's committed
# constraints at the grade's period, read after the extraction as sign-off
# reads them, and write the worst slack of each corner for the hand-off run
if {$role eq "layout"} {
  puts "$label: routed layout $build_dir/6_final.odb with $sdc_file at the grade of $::env(SCG_CLK_PERIOD) ps"
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  read_constraints
  set figures [corner_figures]
  set channel [open $layout_figures_file w]
  puts $channel $figures
  close $channel
  dict for {name slack} $figures {
    puts [format "%s: layout %-14s %10.2f ps" $label $name $slack]
  }
  puts "$label: wrote $layout_figures_file"
  exit 0
}

if {$role ne "handoff"} {
  fail "unknown role $role"
}

# Time the hand-off netlist, SPEF and the grade's constraints alone
set netlist $handoff_dir/scg.v
set sdc [file normalize $::env(HANDOFF_SDC)]
foreach file [concat [list $netlist $sdc $layout_figures_file] [lmap corner $corners {set _ $handoff_dir/scg_$corner.spef}]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# The constraints must stand alone: no file sourced, no helper called
set text [read_text $sdc]
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp -line "^\\s*$word\\M|\\\[$word\\M" $text]} {
    fail "$sdc calls $word"
  }
}

puts "$label: hand-off netlist, SPEF of each corner and [file tail $sdc]"
read_verilog $netlist
link_design $design
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/scg_$corner.spef
}
tee -variable messages [list read_sdc $sdc]
if {[regexp {WARNING|ERROR} $messages]} {
  fail "$sdc gives warnings"
}

# Report the clocks, whose periods tell the grade
foreach clock [get_clocks *] {
  puts "$label: clock [get_property $clock name], period [format %.1f [get_property $clock period]] ps"
}

set figures [corner_figures]
set layout [read_text $layout_figures_file]
set faults 0
set worst_difference 0.0
puts [format "%s: %-14s %10s %10s %10s" $label figure "layout ps" "hand-off ps" "diff ps"]
foreach name [lsort [dict keys $layout]] {
  if {![dict exists $figures $name]} {
    puts "FAIL $name: no hand-off figure"
    incr faults
    continue
  }
  set difference [expr {[dict get $figures $name] - [dict get $layout $name]}]
  set worst_difference [expr {max($worst_difference, abs($difference))}]
  puts [format "%s: %-14s %10.2f %10.2f %+10.2f" $label $name [dict get $layout $name] [dict get $figures $name] $difference]
  if {abs($difference) > $tolerance} {
    puts [format "FAIL %s: the hand-off worst slack is %+.2f ps off the layout's, over %.1f ps" $name $difference $tolerance]
    incr faults
  }
}
if {$faults > 0} {
  fail "$faults of [dict size $layout] figures off, worst difference [format %.2f $worst_difference] ps"
}
puts "$label: PASS, [dict size $layout] figures within $tolerance ps, worst difference [format %.2f $worst_difference] ps"
