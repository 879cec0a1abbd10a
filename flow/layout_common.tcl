# Steps common to the layout stages from the clock tree on

source [file join [file dirname [info script]] common.tcl]

# Read each corner's libraries, the macros' own view in both
proc read_corner_libraries {} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [concat $::tech_cell_libs($corner) $::tech_macro_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Load a stage at both corners. Behind the clock tree the constraints are read
# with the tree built, so that the port budgets follow its mean arrival.
proc load_layout_stage {name {clock_tree_built 1}} {
  set ::clock_tree_built $clock_tree_built
  read_corner_libraries
  read_db $::build_dir/$name.odb

  # The fast corner's newer SIMPLE library adds a non-unate group to the XOR
  # and XNOR arcs, which the slow view that the cells link to lacks. The timer
  # passes that group by (STA-1122) and keeps the unate arcs, so the warning is
  # kept out of the constraint check, which fails on any warning.
  suppress_message STA 1122
  read_constraints

  # Widen the hold margin at the macros' clock pins. Their clock comes over a
  # long link, whose delay the estimates before detailed routing put up to
  # 14 ps short of extraction at the fast corner.
  foreach inst [macro_instances] {
    set_clock_uncertainty -hold $::macro_hold_uncertainty [get_pins [$inst getName]/clk]
  }
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
}

# Print the worst setup and hold slack and their TNS at each corner, in ps
proc report_corner_slacks {label} {
  puts [format "%-22s %-6s %10s %12s %10s %12s" slacks corner "setup WS" "setup TNS" "hold WS" "hold TNS"]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      lappend figures [expr {$worst * 1e12}] [expr {$total * 1e12}]
    }
    puts [format "%-22s %-6s %10.1f %12.1f %10.1f %12.1f" $label [$scene name] {*}$figures]
  }
}

# Give the timer the routed layout's extracted wires, at once (-for_timing);
# without that it sees no wires until a SPEF is written and read back. The
# extractor refuses a layout with shorts, which then gets its global routes.
# Returns the refusal, or nothing.
proc extract_routed_parasitics {} {
  if {[catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing} message]} {
    estimate_parasitics -global_routing
    return $message
  }
  return ""
}

# Time the routed layout on extracted wires, or on its global routes, as the label says
proc report_routed_timing {label} {
  set refusal [extract_routed_parasitics]
  if {$refusal ne ""} {
    puts "timing: extraction refused the layout ($refusal), so it is timed on its global routes"
    set label "$label, global routes"
  }
  report_corner_slacks $label
}

# Print the clock tree's latency and skew at each corner
proc report_clock_figures {} {
  foreach corner $::timing_corners {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
  }
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no rising arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean of a list of numbers
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clock pins of the registers whose outputs reach a macro's inputs
proc macro_launch_clock_pins {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[get_full_name $cell] eq "" || [get_full_name $cell] eq $name || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Sort sequential pins into registers, clock gates and macros. Returns the
# number of register clock pins.
proc sort_sequential_pins {pins registers_name gates_name macros_name} {
  upvar $registers_name registers $gates_name gates $macros_name macros
  set found 0
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set macros [get_full_name $cell] 1
    } elseif {[get_property $cell is_clock_gate]} {
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock && direction == input"] {
        dict set gates [get_full_name $clock_pin] $clock_pin
      }
    } else {
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        dict set registers [get_full_name $clock_pin] $clock_pin
        incr found
      }
    }
  }
  return $found
}

# Trace a group's ports to the first sequential pins, forward from inputs
# and back from outputs
proc port_group_registers {group} {
  set registers [dict create]
  set gates [dict create]
  set macros [dict create]
  set exempt [lmap port [get_ports -quiet $::ports_without_registers] {get_full_name $port}]
  set ports 0
  set unmatched {}
  set unreached {}
  foreach pattern $::group_ports($group) {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      lappend unmatched $pattern
      continue
    }
    foreach port $matched {
      incr ports
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      set found [sort_sequential_pins $pins registers gates macros]
      if {$found == 0 && [get_full_name $port] ni $exempt} {
        lappend unreached [get_full_name $port]
      }
    }
  }
  return [dict create ports $ports registers [dict values $registers] gates [dict values $gates] \
    macros [dict keys $macros] unmatched $unmatched unreached $unreached]
}

# Clock arrival figures at a corner
proc arrival_figures {pins corner} {
  set times {}
  foreach pin $pins {
    lappend times [list [clock_arrival $pin $corner] [get_full_name $pin]]
  }
  set times [lsort -real -index 0 $times]
  set values [lmap entry $times {lindex $entry 0}]
  return [dict create count [llength $values] min [lindex $values 0] mean [mean $values] max [lindex $values end] \
    first [lindex $times 0 1] last [lindex $times end 1]]
}

# Print each stream group's clock spread at both corners. With a file name,
# also write each register's arrivals to it; with a second, read the
# arrivals of an earlier stage from it and print the range of the change.
proc report_port_group_spread {label {write_file ""} {read_file ""}} {
  set earlier [dict create]
  if {$read_file ne ""} {
    set channel [open $read_file]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line group corner pin time
      dict set earlier $group $corner $pin $time
    }
    close $channel
  }
  if {$write_file ne ""} {
    set output [open $write_file w]
  }
  puts [format "%-22s %-8s %-6s %6s %8s %8s %10s %14s" "port group clocks" group corner count "min ps" "max ps" \
    "spread ps" "change range"]
  foreach group $::port_clock_groups {
    set pins [dict get [port_group_registers $group] registers]
    foreach corner $::timing_corners {
      set times {}
      set changes {}
      foreach pin $pins {
        set time [clock_arrival $pin $corner]
        lappend times $time
        if {$write_file ne ""} {
          puts $output [list $group $corner [get_full_name $pin] $time]
        }
        if {[dict exists $earlier $group $corner [get_full_name $pin]]} {
          lappend changes [expr {$time - [dict get $earlier $group $corner [get_full_name $pin]]}]
        }
      }
      set range -
      if {[llength $changes] > 0} {
        set range [format "%.1f (%d)" [expr {[tcl::mathfunc::max {*}$changes] - [tcl::mathfunc::min {*}$changes]}] \
          [llength $changes]]
      }
      puts [format "%-22s %-8s %-6s %6d %8.1f %8.1f %10.1f %14s" $label $group $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $range]
    }
  }
  if {$write_file ne ""} {
    close $output
  }
}

# Print each macro's clock lead over the registers that launch into it. A
# positive lead means that the macro's clock edge comes first.
proc report_macro_clock_lead {} {
  puts [format "%-45s %-6s %10s %10s %10s %8s" "macro clock lead" corner "macro ps" "launch ps" "lead ps" "least ps"]
  foreach inst [macro_instances] {
    set launch [macro_launch_clock_pins $inst]
    set pin [get_pins [$inst getName]/clk]
    foreach corner $::timing_corners {
      set macro [clock_arrival $pin $corner]
      set arrivals [lmap register $launch {clock_arrival $register $corner}]
      set least [expr {[tcl::mathfunc::min {*}$arrivals] - $macro}]
      puts [format "%-45s %-6s %10.1f %10.1f %10.1f %8.1f" [$inst getName] $corner $macro \
        [mean $arrivals] [expr {[mean $arrivals] - $macro}] $least]
    }
  }
}

# Print the spread of clock arrival over each clock's registers, and how far
# the registers on port paths lie from the mean, which sign-off bounds
proc report_port_register_clocks {} {
  set inputs [get_ports -filter "direction == input"]
  set inputs [lmap port $inputs {expr {[get_full_name $port] in {clk apb_pclk} ? [continue] : $port}}]
  set at_ports [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
  puts [format "%-22s %-9s %-6s %8s %8s %8s %8s %10s" "register clocks" clock corner registers "mean ps" "min ps" "max ps" "port off ps"]
  foreach clock {clk apb_pclk} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      lappend pins $pin
    }
    foreach corner $::timing_corners {
      set all {}
      set port {}
      foreach pin $pins {
        set time [clock_arrival $pin $corner]
        lappend all $time
        if {[dict exists $at_ports [get_full_name [get_cells -of_objects $pin]]]} {
          lappend port $time
        }
      }
      set average [mean $all]
      set off [tcl::mathfunc::max {*}[lmap time $port {expr {abs($time - $average)}}]]
      puts [format "%-22s %-9s %-6s %8d %8.1f %8.1f %8.1f %10.1f" "" $clock $corner [llength $all] $average \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $off]
    }
  }
}
