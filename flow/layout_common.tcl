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
