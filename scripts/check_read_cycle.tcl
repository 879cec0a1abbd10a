# Read cycle of the macros

source [file join [file dirname [info script]] .. flow layout_common.tcl]

# Floor of the setup slack at SS on the read paths and the macro input paths,
# in ps. The design plan (Speed grade of 1.1 GHz) gives these paths the period
# less the 30 ps of setup uncertainty, and the read path the macro clock advance
# on top. The timer's slack already takes the uncertainty, the advance and the
# macros' doubled derate, so nothing is held back beyond 0 ps. The plan's one
# setup bar above 0 ps, 6.5 ps, makes up for arcs that the timing model leaves
# out on the ingress paths and does not reach these paths inside the block. The
# advance is reported only, since make check-port-clocks holds it to its floor
# at FF.
set read_cycle_slack_floor 0.0

# Count and print a fault
proc read_cycle_fault {message} {
  incr ::read_cycle_faults
  puts "FAIL $message"
}

# A register's name without its last bit index
proc register_group {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {(\[[0-9]+\])?\$_[A-Z0-9_]+$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Count pins by register group, as "group (count)" phrases
proc group_counts {pins} {
  set counts [dict create]
  foreach pin $pins {
    dict incr counts [register_group $pin]
  }
  return [join [lmap {group count} [lsort -stride 2 -index 0 $counts] {format "%s (%d)" $group $count}] ", "]
}

# Worst setup path at SS of each endpoint that the arguments select. Returns
# the number of endpoints timed and the worst path's slack, start and end.
proc worst_setup_path {args} {
  set ends [find_timing_paths {*}$args -path_delay max -scenes slow -endpoint_path_count 1 \
    -group_path_count 100000 -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list 0 {} {} {}]
  }
  set worst [lindex $ends 0]
  return [list [llength $ends] [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# Check a figure for a number
proc parsed {value} {
  return [string is double -strict $value]
}

# Check the read cycle and the macro inputs of every macro. Returns the number of faults.
proc check_read_cycle {stage} {
  set ::read_cycle_faults 0

  # Check the corners
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner {slow fast} {
    if {$corner ni $scenes} {
      read_cycle_fault "corners: $corner is missing, the timer has [join $scenes {, }]"
    }
  }
  if {$::read_cycle_faults > 0} {
    puts "check_read_cycle: FAIL ($::read_cycle_faults faults)"
    return $::read_cycle_faults
  }

  # Time the stage on its extracted wires. A stage without routes or one
  # that the extractor refuses cannot be judged.
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  if {[$clock_net getWire] eq "NULL"} {
    read_cycle_fault "$stage is not routed (clk has no wire)"
    puts "check_read_cycle: FAIL ($::read_cycle_faults faults)"
    return $::read_cycle_faults
  }
  set refusal [extract_routed_parasitics]
  if {$refusal ne ""} {
    read_cycle_fault "extraction refused $stage ($refusal)"
    puts "check_read_cycle: FAIL ($::read_cycle_faults faults)"
    return $::read_cycle_faults
  }
  set period [get_property [get_clocks clk] period]
  puts [format "check_read_cycle: stage %s on extracted wires, setup at SS, clk period %.0f ps" $stage $period]
  puts "check_read_cycle: clock advance is the mean launch register arrival less the macro clock arrival"

  # Take the macros by bank and half
  set macros {}
  foreach inst [macro_instances] {
    lappend macros [list {*}[macro_bank_half $inst] $inst]
  }
  set macros [lsort -integer -index 0 [lsort -integer -index 1 $macros]]
  if {[llength $macros] == 0} {
    read_cycle_fault "no macro in $stage"
  }

  set rows {}
  foreach entry $macros {
    lassign $entry bank half inst
    set name [string map {\\ {}} [$inst getName]]
    set cell [get_cells [$inst getName]]
    set label "bank $bank half $half"
    puts "check_read_cycle: $label, $name"

    # Find the read endpoints behind the data outputs
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set read_ends [get_fanout -from $outputs -endpoints_only]
    puts "check_read_cycle:   [llength $outputs] data outputs reach [llength $read_ends] endpoints: [group_counts $read_ends]"

    # Time the read paths
    set read_timed 0
    set read_slack {}
    if {[llength $read_ends] > 0} {
      lassign [worst_setup_path -from $cell -to $read_ends] read_timed read_slack read_start read_end
    }
    if {$read_timed == 0} {
      read_cycle_fault "$label: no read path from $name"
    } elseif {$read_timed < [llength $read_ends]} {
      read_cycle_fault "$label: [expr {[llength $read_ends] - $read_timed}] of [llength $read_ends] read endpoints have no timed path from $name"
    }
    if {$read_timed > 0} {
      puts [format "check_read_cycle:   read paths to %d endpoints, worst %.1f ps to %s" $read_timed $read_slack $read_end]
    }

    # Time the paths into the data inputs
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set inputs [lmap pin $inputs {expr {[get_property $pin is_clock] ? [continue] : $pin}}]
    set launch [macro_launch_clock_pins $inst]
    puts "check_read_cycle:   [llength $inputs] data inputs from [llength $launch] launch registers: [group_counts $launch]"
    set input_timed 0
    set input_slack {}
    if {[llength $inputs] > 0} {
      lassign [worst_setup_path -to $inputs] input_timed input_slack input_start input_end
    }
    if {$input_timed == 0} {
      read_cycle_fault "$label: no input path into $name"
    } else {
      puts [format "check_read_cycle:   input paths to %d pins, worst %.1f ps from %s to %s" $input_timed $input_slack \
        $input_start $input_end]
    }

    # Measure the clock advance at both corners
    if {[llength $launch] == 0} {
      read_cycle_fault "$label: no register launches into $name"
    }
    foreach corner {slow fast} {
      set advance($corner) {}
      if {[llength $launch] == 0} {
        continue
      }
      if {[catch {
        set macro [clock_arrival [get_pins [$inst getName]/clk] $corner]
        set arrivals [lmap pin $launch {clock_arrival $pin $corner}]
        set advance($corner) [expr {[mean $arrivals] - $macro}]
      } message]} {
        read_cycle_fault "$label $corner: clock advance not measured ($message)"
      }
    }
    lappend rows [list $bank $half $read_timed $read_slack $input_timed $input_slack $advance(slow) $advance(fast)]
  }

  # Print the table
  puts [format "%-4s %-4s %9s %12s %9s %12s %12s %12s" bank half "read ends" "read ps" inputs "input ps" \
    "advance SS" "advance FF"]
  foreach row $rows {
    lassign $row bank half read_timed read_slack input_timed input_slack slow fast
    set figures [lmap value [list $read_slack $input_slack $slow $fast] {
      expr {[parsed $value] ? [format %.1f $value] : "-"}
    }]
    puts [format "%-4s %-4s %9d %12s %9d %12s %12s %12s" $bank $half $read_timed [lindex $figures 0] $input_timed \
      {*}[lrange $figures 1 end]]
  }

  # Hold each macro's paths to the floor
  foreach row $rows {
    lassign $row bank half read_timed read_slack input_timed input_slack slow fast
    set label "bank $bank half $half"
    set before $::read_cycle_faults
    foreach kind {read input} timed [list $read_timed $input_timed] slack [list $read_slack $input_slack] {
      if {$timed == 0} {
        continue
      }
      if {![parsed $slack]} {
        read_cycle_fault "$label: $kind slack unparsed ($slack)"
      } elseif {$slack < $::read_cycle_slack_floor} {
        read_cycle_fault [format "%s: %s slack %.1f ps at SS under %.1f ps" $label $kind $slack \
          $::read_cycle_slack_floor]
      }
    }
    if {$::read_cycle_faults == $before && $read_timed > 0 && $input_timed > 0 && [parsed $slow] && [parsed $fast]} {
      puts [format "PASS %s: read %.1f ps, input %.1f ps at SS, at least %.1f ps; advance %.1f ps at SS, %.1f ps at FF" \
        $label $read_slack $input_slack $::read_cycle_slack_floor $slow $fast]
    }
  }

  # Sum up
  if {$::read_cycle_faults > 0} {
    puts [format "check_read_cycle: FAIL at %.0f ps (%d faults)" $period $::read_cycle_faults]
  } else {
    puts [format "check_read_cycle: PASS at %.0f ps" $period]
  }
  return $::read_cycle_faults
}

# Check the stage, unless a test case takes the procedures only
if {![info exists read_cycle_procs_only]} {
  set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "6_final"}]
  puts "check_read_cycle: reading $build_dir/$stage.odb"
  load_layout_stage $stage
  exit [expr {[check_read_cycle $stage] > 0}]
}
