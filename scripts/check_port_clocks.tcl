# Clock skew and insertion at the port registers

source [file join [file dirname [info script]] .. flow layout_common.tcl]

# Limits, in ps. The spread at a port group may take no more than the setup
# uncertainty, and the insertion is held to the budget that the integration
# notes give the chip for the port registers' clock.
set port_clock_spread_limit 30.0
set port_clock_insertion_limit(slow) 350.0
set port_clock_insertion_limit(fast) 250.0

# Floor of each macro's clock advance at FF: release 1.1's least, which the
# tree may not give up to a shorter insertion
set macro_clock_advance_floor 34.0

# Count and print a fault
proc port_clock_fault {message} {
  incr ::port_clock_faults
  puts "FAIL $message"
}

# Set the best parasitics that the stage holds
proc set_port_clock_parasitics {} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  if {[$clock_net getWire] ne "NULL"} {
    set refusal [extract_routed_parasitics]
    if {$refusal eq ""} {
      return "extracted wires"
    }
    return "global routes, since extraction refused the layout ($refusal)"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global routes"
  }
  estimate_parasitics -placement
  return "placement estimates"
}

# Check for a propagated clock and a built tree
proc check_clock_tree {clock} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    port_clock_fault "$clock: the clock is ideal, not propagated"
    return 0
  }
  set loads 0
  set leaves {}
  foreach pin [get_fanout -from [get_ports $clock] -pin_levels 1 -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    incr loads
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      lappend leaves [get_full_name $pin]
    }
  }
  if {$loads == 0 || [llength $leaves] > 0} {
    port_clock_fault "$clock: no tree is built, the port drives [llength $leaves] sinks such as [join [lrange $leaves 0 2] {, }]"
    return 0
  }
  return 1
}

# Check every port group at both corners. Returns the number of faults.
proc check_port_clocks {stage} {
  set ::port_clock_faults 0
  puts "check_port_clocks: stage $stage, parasitics from [set_port_clock_parasitics]"
  puts "check_port_clocks: arrival is the mean of the early and late rising edge at each clock pin"

  # Check the trees
  set clocks [lsort -unique [lmap group $::port_groups {set ::group_clock($group)}]]
  set propagated {}
  foreach clock $clocks {
    if {[check_clock_tree $clock]} {
      lappend propagated $clock
    }
  }

  # Find each group's registers and check their clock
  foreach group $::port_groups {
    set found [port_group_registers $group]
    foreach pattern [dict get $found unmatched] {
      port_clock_fault "$group: no port matches $pattern"
    }
    set clock $::group_clock($group)
    set pins [dict get $found registers]
    set clocked [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      dict set clocked [get_full_name $pin] 1
    }
    set foreign [lmap pin $pins {expr {[dict exists $clocked [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
    puts [format "check_port_clocks: %-8s ports %4d, registers %4d, clock gates %3d, macros %d" $group \
      [dict get $found ports] [llength $pins] [llength [dict get $found gates]] [llength [dict get $found macros]]]
    foreach port [dict get $found unreached] {
      port_clock_fault "$group: $port reaches no register"
    }
    if {[llength $pins] == 0} {
      port_clock_fault "$group: no port register found"
    }
    if {[llength $foreign] > 0} {
      port_clock_fault "$group: [llength $foreign] registers are not clocked by $clock, such as [join [lrange $foreign 0 2] {, }]"
    }
    set group_pins($group) $pins
    set group_gates($group) [dict get $found gates]
  }

  # Measure each group at each corner. Clock gates that take a port's
  # signal sit higher in the tree, so they are listed but not held to the limits.
  puts [format "%-8s %-9s %-6s %-11s %6s %8s %8s %8s %10s" group clock corner pins count "min ps" "mean ps" "max ps" "spread ps"]
  set results {}
  foreach corner $::timing_corners {
    foreach group $::port_groups {
      set clock $::group_clock($group)
      if {[llength $group_pins($group)] == 0 || $clock ni $propagated} {
        continue
      }
      foreach kind {registers "clock gates"} pins [list $group_pins($group) $group_gates($group)] {
        if {[llength $pins] == 0} {
          continue
        }
        if {[catch {arrival_figures $pins $corner} figures]} {
          port_clock_fault "$group $corner: $figures"
          continue
        }
        set spread [expr {[dict get $figures max] - [dict get $figures min]}]
        puts [format "%-8s %-9s %-6s %-11s %6d %8.1f %8.1f %8.1f %10.1f" $group $clock $corner $kind \
          [dict get $figures count] [dict get $figures min] [dict get $figures mean] [dict get $figures max] $spread]
        if {$kind eq "registers"} {
          lappend results [list $group $corner $figures $spread]
        }
      }
    }
  }

  # Hold each group to the limits
  foreach result $results {
    lassign $result group corner figures spread
    set insertion [dict get $figures max]
    set limit $::port_clock_insertion_limit($corner)
    set before $::port_clock_faults
    if {$spread > $::port_clock_spread_limit} {
      port_clock_fault [format "%s %s: spread %.1f ps over %.0f ps, from %s (%.1f ps) to %s (%.1f ps)" \
        $group $corner $spread $::port_clock_spread_limit [dict get $figures first] [dict get $figures min] \
        [dict get $figures last] $insertion]
    }
    if {$insertion > $limit} {
      port_clock_fault [format "%s %s: insertion %.1f ps over %.0f ps at %s" $group $corner $insertion $limit \
        [dict get $figures last]]
    }
    if {$::port_clock_faults == $before} {
      puts [format "PASS %s %s: spread %.1f ps within %.0f ps, insertion %.1f ps within %.0f ps" $group $corner \
        $spread $::port_clock_spread_limit $insertion $limit]
    }
  }

  # Hold each macro's clock advance at FF to its floor
  check_macro_clock_advance

  # Sum up
  if {$::port_clock_faults > 0} {
    puts "check_port_clocks: FAIL ($::port_clock_faults faults)"
  } else {
    puts "check_port_clocks: PASS"
  }
  return $::port_clock_faults
}

# Check that each macro's clock edge comes at least the floor ahead of the mean
# arrival at the registers that launch into it, at FF, where it carries the
# macros' input hold
proc check_macro_clock_advance {} {
  foreach inst [macro_instances] {
    set launch [macro_launch_clock_pins $inst]
    if {[llength $launch] == 0} {
      port_clock_fault "[$inst getName]: no register launches into the macro"
      continue
    }
    set macro [clock_arrival [get_pins [$inst getName]/clk] fast]
    set advance [expr {[mean [lmap pin $launch {clock_arrival $pin fast}]] - $macro}]
    if {$advance < $::macro_clock_advance_floor} {
      port_clock_fault [format "%s fast: clock advance %.1f ps under the floor of %.1f ps" [$inst getName] \
        $advance $::macro_clock_advance_floor]
    } else {
      puts [format "PASS %s fast: clock advance %.1f ps, at least %.1f ps" [$inst getName] $advance \
        $::macro_clock_advance_floor]
    }
  }
}

# Check the stage, unless a test case takes the procedures only
if {![info exists port_clock_procs_only]} {
  set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "6_final"}]
  puts "check_port_clocks: reading $build_dir/$stage.odb"
  load_layout_stage $stage
  exit [expr {[check_port_clocks $stage] > 0}]
}
