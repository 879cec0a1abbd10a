# Timing model against the flat routed block

source [file join [file dirname [info script]] .. flow settings.tcl]

set role $::env(HANDOFF_ROLE)
set grade $::env(HANDOFF_GRADE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set check_work [file normalize $::env(HANDOFF_CHECK_WORK)]
set label "check_timing_model $grade $mode $corner"
file mkdir $check_work

# Tolerance on each group's and each port bus's worst slack, in ps: 10 either
# way, and 5 where the model is optimistic on hold, which keeps its error
# within the 8 ps of hold uncertainty
set tolerance 10.0
set optimistic_hold_tolerance 5.0

# The model writer leaves out the arcs from one output of a cell to another,
# the full adders' CON to SN, and keeps each output's arcs from the inputs
# alone. The flat timing takes the longer way through CON, so on the popcount
# paths the model is optimistic by the difference. The flat role therefore
# times the netlist again without those arcs, and a model optimistic on a
# figure is allowed what that takes off it, on top of the tolerance. This is a
# known limit of the models, and its figure is printed.

# Interface groups: inputs and outputs of each
set groups {ingress egress apb scan}
set group_inputs(ingress) {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}
set group_outputs(ingress) {s_axis_tready}
set group_inputs(egress) {m_axis_tready}
set group_outputs(egress) {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}
set group_inputs(apb) {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}
set group_outputs(apb) {apb_prdata[*] apb_pready apb_pslverr}
set group_inputs(scan) {scan_in[*]}
set group_outputs(scan) {scan_out[*]}

# Figures without a path: scan_out is held at 0 in the functional mode
set no_path(func) {scan/outputs/setup scan/outputs/hold}
set no_path(shift) {}

# Port buses are compared too, since a group's worst slack hides a model
# optimistic on a bus that is not the group's worst. A bus has no path where
# its group has none, and apb_pstrb has none in either mode, since the block
# ignores it and every write writes all 32 bits.
set no_path_buses {apb_pstrb/inputs/setup apb_pstrb/inputs/hold}

# Work files of the grade, since each grade has its own constraints
set work_name timing_model_${grade}_${mode}_$corner
set flat_figures_file $check_work/${work_name}_flat.txt
set port_sdc_file $check_work/${work_name}_ports.sdc
set without_arcs_file $check_work/${work_name}_flat_without_output_arcs.txt
set flat_buses_file $check_work/${work_name}_flat_buses.txt
set without_arcs_buses_file $check_work/${work_name}_flat_buses_without_output_arcs.txt

proc read_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

proc read_corner_cells {} {
  foreach lib [concat $::tech_cell_libs($::corner) $::tech_macro_libs($::corner)] {
    read_liberty $lib
  }
}

# Worst slack of the paths from or to some ports, in ps, or empty without a path
proc worst_slack {side ports delay} {
  set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Figures of every group: {group/inputs/setup slack ...}
proc group_figures {} {
  set figures [dict create]
  foreach group $::groups {
    foreach {kind side} {inputs from outputs to} {
      set names [set ::group_$kind\($group)]
      set ports [get_ports $names]
      if {[llength $ports] == 0} {
        fail "no port matches $names"
      }
      foreach {check delay} {setup max hold min} {
        dict set figures $group/$kind/$check [worst_slack $side $ports $delay]
      }
    }
  }
  return $figures
}

# Figures of every port bus, by the ports' base names: {s_axis_tuser/inputs/setup slack ...}.
# Each bus's group goes to bus_group.
proc bus_figures {} {
  set figures [dict create]
  foreach group $::groups {
    foreach {kind side} {inputs from outputs to} {
      set buses [dict create]
      foreach port [get_ports [set ::group_$kind\($group)]] {
        dict lappend buses [regsub {\[[0-9]+\]$} [get_property $port name] {}] $port
      }
      dict for {bus ports} $buses {
        set ::bus_group($bus/$kind) $group
        foreach {check delay} {setup max hold min} {
          dict set figures $bus/$kind/$check [worst_slack $side $ports $delay]
        }
      }
    }
  }
  return $figures
}

# Allowance for the left-out output arcs: what leaving them out adds to a slack
proc arcs_allowance {without_arcs_slack flat_slack} {
  return [expr {$without_arcs_slack eq "" ? 0.0 : max(0.0, $without_arcs_slack - $flat_slack)}]
}

# Limit on a difference: the tolerance, and the allowance on top where the model is optimistic
proc difference_limit {name difference allowance} {
  set limit [expr {[string match */hold $name] && $difference > 0 ? $::optimistic_hold_tolerance : $::tolerance}]
  if {$difference > 0} {
    set limit [expr {$limit + $allowance}]
  }
  return $limit
}

# Judge a figure of the model against the flat timing's. Returns the
# difference, the allowance for the left-out output arcs, the limit and the
# faults found, the first three empty where either side has no path, and keeps
# the worst difference and the worst excess over the allowance.
proc judge_figure {name flat_slack model_slack without_arcs_slack expected_none} {
  set faults {}
  if {$flat_slack eq "" || $model_slack eq ""} {
    if {!($flat_slack eq "" && $model_slack eq "" && $expected_none)} {
      lappend faults "a path on one side only, or none where one is expected"
    }
    return [list {} {} {} $faults]
  }
  if {$expected_none} {
    lappend faults "timed, though no path is expected in $::mode"
  }
  set difference [expr {$model_slack - $flat_slack}]
  set ::worst_difference [expr {max($::worst_difference, abs($difference))}]

  # Allow an optimistic model what the left-out output arcs take off this figure
  set allowance [arcs_allowance $without_arcs_slack $flat_slack]
  set limit [difference_limit $name $difference $allowance]
  set beyond_allowance [expr {$difference > 0 ? max(0.0, $difference - $allowance) : -$difference}]
  set ::worst_beyond_allowance [expr {max($::worst_beyond_allowance, $beyond_allowance)}]
  if {abs($difference) > $limit} {
    lappend faults [format "the model's worst slack is %+.2f ps off the flat timing's, over %.2f ps%s" $difference $limit \
      [expr {$difference > 0 && $allowance >= 0.005 ? [format " (%.2f ps of it for the left-out output arcs)" $allowance] : ""}]]
  }
  return [list $difference $allowance $limit $faults]
}

# Time the hand-off netlist with its SPEF and the grade's hand-off constraints,
# and write the worst slack of each group and port bus and the port
# constraints for the model's run
if {$role eq "flat"} {
  set netlist $handoff_dir/scg.v
  set spef $handoff_dir/scg_$corner.spef
  set sdc [file normalize $::env(HANDOFF_SDC)]
  foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  puts "$label: flat timing of $netlist with [file tail $spef] and [file tail $sdc]"
  read_corner_cells
  read_verilog $netlist
  link_design $design
  read_spef $spef

  # Split the constraints into whole commands, and set the port delays apart
  set commands {}
  set command ""
  foreach line [split [read_text $sdc] "\n"] {
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line
    if {![info complete $command]} {
      append command "\n"
      continue
    }
    if {[string trim $command] ne "" && [string index [string trim $command] 0] ne "#"} {
      lappend commands [string trim $command]
    }
    set command ""
  }
  set delays [lmap command $commands {expr {[regexp {^set_(input|output)_delay } $command] ? $command : [continue]}}]
  set others [lmap command $commands {expr {[regexp {^set_(input|output)_delay } $command] ? [continue] : $command}}]
  if {[llength $delays] == 0} {
    fail "$sdc sets no port delay"
  }
  write_text $check_work/${work_name}_base.sdc "[join $others \n]\n"
  read_sdc $check_work/${work_name}_base.sdc

  # Report the clocks, whose periods tell the grade
  foreach clock [get_clocks *] {
    puts "$label: clock [get_property $clock name], period [format %.1f [get_property $clock period]] ps"
  }

  # Turn each delay against a reference pin into a number. An input delay gains
  # the pin's clock arrival at this corner and an output delay loses it, late
  # for a launch and early for a capture, as the timer takes it.
  set port_delays {}
  set arrivals [dict create]
  foreach command $delays {
    if {![regexp {^(set_\S+_delay) (\S+) -clock (\[get_clocks \{\S+\}\]) (-min|-max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
        $command -> verb value clock side pin ports]} {
      if {[string first -reference_pin $command] >= 0} {
        fail "unparsed port delay: $command"
      }
      lappend port_delays $command
      continue
    }
    if {![dict exists $arrivals $pin]} {
      with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
      if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at $pin"
      }
      dict set arrivals $pin [list $early $late]
      puts "$label: reference pin $pin, clock arrival $early to $late ps"
    }
    lassign [dict get $arrivals $pin] early late
    if {$verb eq "set_input_delay"} {
      set number [expr {$value + ($side eq "-max" ? $late : $early)}]
    } else {
      set number [expr {$value - ($side eq "-max" ? $early : $late)}]
    }
    lappend port_delays [format "%s %.6f -clock %s %s -add_delay %s" $verb $number $clock $side $ports]
  }
  write_text $check_work/${work_name}_delays.sdc "[join $port_delays \n]\n"
  read_sdc $check_work/${work_name}_delays.sdc

  # Keep for the model the constraints that name ports and clocks only
  set port_commands [lmap command $others {
    expr {[regexp {get_pins|get_cells|get_nets|get_lib_cells|^current_design} $command] ? [continue] : $command}
  }]
  write_text $port_sdc_file "[join [concat $port_commands $port_delays] \n]\n"

  set figures [group_figures]
  write_text $flat_figures_file "$figures\n"
  dict for {name slack} $figures {
    puts [format "%s: flat %-22s %s" $label $name [expr {$slack eq "" ? "no path" : [format "%.2f ps" $slack]}]]
  }
  set buses [bus_figures]
  write_text $flat_buses_file "$buses\n"
  puts "$label: flat timing of [dict size $buses] port bus figures"

  # Find the arcs from one output to another, one instance of each cell
  set output_arcs [dict create]
  foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {[dict exists $output_arcs $cell]} {
      continue
    }
    dict set output_arcs $cell {}
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    foreach from $outputs {
      foreach to $outputs {
        if {$from ne $to && [llength [get_timing_edges -from $from -to $to]] > 0} {
          dict lappend output_arcs $cell [list [get_property $from lib_pin_name] [get_property $to lib_pin_name]]
        }
      }
    }
  }

  # Time the netlist again without them, as the model writer reads the cells
  dict for {cell arcs} $output_arcs {
    foreach arc $arcs {
      lassign $arc from to
      set_disable_timing -from $from -to $to [get_lib_cells */$cell]
      puts "$label: left out $cell $from to $to"
    }
  }
  set without_arcs [group_figures]
  write_text $without_arcs_file "$without_arcs\n"
  dict for {name slack} $without_arcs {
    set full [dict get $figures $name]
    if {$slack ne "" && $full ne "" && abs($slack - $full) >= 0.005} {
      puts [format "%s: flat without output arcs %-22s %.2f ps, %+.2f ps" $label $name $slack [expr {$slack - $full}]]
    }
  }
  set without_arcs_buses [bus_figures]
  write_text $without_arcs_buses_file "$without_arcs_buses\n"
  dict for {name slack} $without_arcs_buses {
    set full [dict get $buses $name]
    if {$slack ne "" && $full ne "" && abs($slack - $full) >= 0.005} {
      puts [format "%s: flat without output arcs, port %-26s %.2f ps, %+.2f ps" $label $name $slack [expr {$slack - $full}]]
    }
  }
  puts "$label: wrote $flat_figures_file, $without_arcs_file, $flat_buses_file, $without_arcs_buses_file and $port_sdc_file"
  exit 0
}

if {$role ne "model"} {
  fail "unknown role $role"
}

# Time a one-instance top of the model with the flat role's port constraints
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? [file normalize $::env(HANDOFF_MODEL)] : "$handoff_dir/scg_${mode}_$corner.lib"}]
set case_work [expr {[info exists ::env(HANDOFF_CASE_WORK)] ? [file normalize $::env(HANDOFF_CASE_WORK)] : $check_work}]
file mkdir $case_work
foreach file [list $model $flat_figures_file $without_arcs_file $flat_buses_file $without_arcs_buses_file $port_sdc_file \
    $handoff_dir/scg.v] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
puts "$label: model timing of $model"

# Write the top from the netlist's port declarations
set declarations {}
set connections {}
set channel [open $handoff_dir/scg.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations " $direction $range$name;"
    lappend connections "    .${name}(${name})"
  } elseif {[regexp {^\s*(wire|[A-Za-z_].*\()} $line] && [llength $declarations] > 0} {
    break
  }
}
close $channel
if {[llength $declarations] == 0} {
  fail "no port declaration in $handoff_dir/scg.v"
}
set top_file $case_work/scg_model_top.v
set names [lmap connection $connections {regsub {^\s*\.(\S+)\(.*$} $connection {\1}}]
write_text $top_file "module scg_model_top ([join $names {, }]);\n[join $declarations \n]\n\n  $design u_scg (\n[join $connections ,\n]\n  );\nendmodule\n"

read_corner_cells
read_liberty $model
read_verilog $top_file
link_design scg_model_top
read_sdc $port_sdc_file
if {[llength [get_cells u_scg]] != 1 || [get_property [get_cells u_scg] ref_name] ne $design} {
  fail "the top does not hold one instance of the model cell $design"
}

set figures [group_figures]
set flat [read_text $flat_figures_file]
set without_arcs [read_text $without_arcs_file]
set faults 0
set below_zero 0
set compared 0
set worst_difference 0.0
set least_flat {}
set least_model {}
set worst_beyond_allowance 0.0
set allowed_figures {}
puts [format "%s: %-22s %10s %10s %10s %10s" $label figure "flat ps" "model ps" "diff ps" "arcs ps"]
foreach name [lsort [dict keys $flat]] {
  set flat_slack [dict get $flat $name]
  if {![dict exists $without_arcs $name]} {
    fail "$without_arcs_file lacks $name"
  }
  set without_arcs_slack [dict get $without_arcs $name]
  set model_slack [expr {[dict exists $figures $name] ? [dict get $figures $name] : ""}]
  set expected_none [expr {$name in $no_path($mode)}]
  lassign [judge_figure $name $flat_slack $model_slack $without_arcs_slack $expected_none] difference allowance limit figure_faults
  if {$difference eq ""} {
    puts [format "%s: %-22s %10s %10s" $label $name \
      [expr {$flat_slack eq "" ? "no path" : [format %.2f $flat_slack]}] \
      [expr {$model_slack eq "" ? "no path" : [format %.2f $model_slack]}]]
  } else {
    puts [format "%s: %-22s %10.2f %10.2f %+10.2f %10.2f" $label $name $flat_slack $model_slack $difference $allowance]
  }
  foreach fault $figure_faults {
    puts "FAIL $name: $fault"
    incr faults
  }
  if {$difference eq ""} {
    continue
  }
  incr compared
  if {$allowance >= 0.005} {
    lappend allowed_figures [format "%s %.2f ps" $name $allowance]
  }

  # Judge the slack itself: at the grade's period the block meets every port
  # budget, in its flat timing and in its model
  if {$least_flat eq "" || $flat_slack < [lindex $least_flat 1]} {
    set least_flat [list $name $flat_slack]
  }
  if {$least_model eq "" || $model_slack < [lindex $least_model 1]} {
    set least_model [list $name $model_slack]
  }
  if {$flat_slack < 0 || $model_slack < 0} {
    puts [format "FAIL %s: negative port slack, %.2f ps in the flat timing and %.2f ps in the model" $name $flat_slack $model_slack]
    incr below_zero
  }
}
if {[llength $allowed_figures] > 0} {
  puts "$label: known limit, the model leaves out the cells' arcs from one output to another, allowed on [join $allowed_figures {, }]"
}
if {$compared == 0} {
  fail "no figure was compared"
}

# Compare each port bus with the same tolerance and allowance. One line per
# bus and kind gives hold and setup: flat, model, difference and allowance.
set buses [bus_figures]
set flat_buses [read_text $flat_buses_file]
set without_arcs_buses [read_text $without_arcs_buses_file]
set bus_faults 0
set bus_compared 0
set bus_allowed {}
set least_margin {}
set rows [dict create]
foreach name [lsort [dict keys $flat_buses]] {
  set flat_slack [dict get $flat_buses $name]
  if {![dict exists $without_arcs_buses $name]} {
    fail "$without_arcs_buses_file lacks $name"
  }
  set without_arcs_slack [dict get $without_arcs_buses $name]
  set model_slack [expr {[dict exists $buses $name] ? [dict get $buses $name] : ""}]
  set bus_kind [file dirname $name]
  set check [file tail $name]
  if {![info exists bus_group($bus_kind)]} {
    fail "the model has no port of $bus_kind"
  }
  set expected_none [expr {"$bus_group($bus_kind)/[file tail $bus_kind]/$check" in $no_path($mode) || $name in $no_path_buses}]
  lassign [judge_figure $name $flat_slack $model_slack $without_arcs_slack $expected_none] difference allowance limit figure_faults
  if {$difference eq ""} {
    dict set rows $bus_kind $check [format "%s %s %s" $check \
      [expr {$flat_slack eq "" ? "no path" : [format %.2f $flat_slack]}] \
      [expr {$model_slack eq "" ? "no path" : [format %.2f $model_slack]}]]
  } else {
    dict set rows $bus_kind $check [format "%s %.2f %.2f %+.2f %.2f" $check $flat_slack $model_slack $difference $allowance]
  }
  foreach fault $figure_faults {
    puts "FAIL port $name: $fault"
    incr bus_faults
  }
  if {$difference eq ""} {
    continue
  }
  incr bus_compared
  if {$allowance >= 0.005} {
    lappend bus_allowed [format "%s %.2f ps" $name $allowance]
  }
  set margin [expr {$limit - abs($difference)}]
  if {$least_margin eq "" || $margin < [lindex $least_margin 1]} {
    set least_margin [list $name $margin $difference $limit]
  }
}
dict for {bus_kind row} $rows {
  puts [format "%s: port %-22s %s" $label $bus_kind [join [dict values $row] {, }]]
}
if {[llength $bus_allowed] > 0} {
  puts "$label: known limit on the port buses, allowed on [join $bus_allowed {, }]"
}
if {$bus_compared == 0} {
  fail "no port bus figure was compared"
}
lassign $least_margin margin_name margin margin_difference margin_limit
set margin_text [format "least port bus margin %.2f ps (%s, %+.2f ps off within %.2f ps)" \
  $margin $margin_name $margin_difference $margin_limit]
puts "$label: $bus_compared port bus figures of [dict size $rows] buses compared, $bus_faults off, $margin_text"

# Least port slack
lassign $least_flat least_flat_name least_flat_slack
lassign $least_model least_model_name least_model_slack
set least_text [format "least port slack %.2f ps in the model (%s) and %.2f ps in the flat timing (%s)" \
  $least_model_slack $least_model_name $least_flat_slack $least_flat_name]
puts "$label: $least_text"

set failures {}
if {$faults > 0} {
  lappend failures "$faults of [dict size $flat] figures off, worst difference [format %.2f $worst_difference] ps"
}
if {$bus_faults > 0} {
  lappend failures "$bus_faults of [dict size $flat_buses] port bus figures off, $margin_text"
}
if {$below_zero > 0} {
  lappend failures "$below_zero of [dict size $flat] figures with negative slack, $least_text"
}
if {[llength $failures] > 0} {
  fail [join $failures {; }]
}
puts "$label: PASS, $compared figures and $bus_compared port bus figures within $tolerance ps\
  ($optimistic_hold_tolerance ps for an optimistic hold) beyond the allowance for the left-out output arcs,\
  worst difference [format %.2f $worst_difference] ps, [format %.2f $worst_beyond_allowance] ps beyond the allowance,\
  $margin_text, no negative slack, $least_text"
