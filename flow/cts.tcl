# Clock tree

source [file join [file dirname [info script]] layout_common.tcl]

load_layout_stage 6_detail_place 0
set block [ord::get_db_block]
set db [ord::get_db]

# A clock net's driving instance, or NULL at the port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The location of a net's pin nearest to a point, in database units
proc nearest_pin {net x y} {
  set nearest {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$box xCenter] [$box yCenter]]
    }
  }
  return [lrange $nearest 1 2]
}

# The nets from the clock port down to a register's clock pin that no clock
# gate switches and that carry the clock upright, root first
proc ungated_clock_nets {pin} {
  set net [$pin getNet]
  set path {}
  while {1} {
    set driver [net_driver $net]
    lappend path $net $driver
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clocks: cannot walk the tree up through [$driver getName] ($master)"
    }
    set net [$input getNet]
  }
  set nets {}
  set inverted 0
  foreach {driver net} [lreverse $path] {
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        break
      }
      if {[string match INV* $master] || [string match CKINV* $master]} {
        set inverted [expr {!$inverted}]
      }
    }
    if {!$inverted} {
      lappend nets $net
    }
  }
  return $nets
}

# Find each macro's own clock gate, which drives nothing but the macro
proc macro_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  set gate [net_driver $net]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "clocks: [$inst getName] is not clocked through a clock gate of its own"
  }
  return $gate
}

# Size up the macros' clock gates and take them off the clock, so that the tree
# builder leaves them out of its balance; they are hung on the register tree once it stands
set gate_master [$db findMaster $macro_clock_gate_cell]
foreach inst [macro_instances] {
  set gate [macro_clock_gate $inst]
  $gate swapMaster $gate_master
  set iterm [$gate findITerm CLK]
  if {[[$iterm getNet] getName] ne "clk"} {
    error "clocks: the clock gate of [$inst getName] is clocked by [[$iterm getNet] getName], not clk"
  }
  $iterm disconnect
}

# Remove the channel regions. They held the channel logic in place through
# placement, but the tree builder keeps its buffers out of them, which left
# the channel registers on leaf wires 80 um long (126 ps of clock slew at SS).
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Build the trees of clk and apb_pclk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement
report_clock_figures

# Hang each macro's clock gate on a buffer fed from the ungated net above its
# channel registers that gives the clock advance nearest the aim at the fast
# corner, where the advance has to carry the macros' input hold. The buffer
# stands beside that net's pin nearest the macro, so that the trunk gets no
# long branch, and drives the wire to the gate, which stands at the macro.
set tap_master [$db findMaster $macro_clock_tap_buffer]
foreach inst [macro_instances] {
  lassign [macro_bank_half $inst] bank half
  set name macro_clock_${bank}_$half
  set launch [macro_launch_clock_pins $inst]
  set candidates [dict create]
  foreach pin $launch {
    foreach net [ungated_clock_nets [sta::sta_to_db_pin $pin]] {
      dict set candidates $net 1
    }
  }

  set tap [odb::dbInst_create $block $tap_master ${name}_tap]
  set leaf [macro_clock_gate $inst]
  set link [odb::dbNet_create $block ${name}_link]
  set net [[$inst findITerm clk] getNet]
  $link setSigType CLOCK
  $net setSigType CLOCK
  [$tap findITerm Y] connect $link
  [$leaf findITerm CLK] connect $link
  set clock_pin [$inst findITerm clk]
  set pin_x [[$clock_pin getBBox] xCenter]
  set pin_y [[$clock_pin getBBox] yCenter]
  $leaf setLocation $pin_x $pin_y
  $leaf setPlacementStatus PLACED

  # Time every candidate
  set input [$tap findITerm A]
  set macro_pin [get_pins [$inst getName]/clk]
  set best {}
  foreach candidate [dict keys $candidates] {
    set location [nearest_pin $candidate $pin_x $pin_y]
    $tap setLocation {*}$location
    $tap setPlacementStatus PLACED
    detailed_placement
    $input connect $candidate
    estimate_parasitics -placement
    set lead [expr {[mean [lmap pin $launch {clock_arrival $pin fast}]] - [clock_arrival $macro_pin fast]}]
    set miss [expr {abs($lead - $macro_clock_lead)}]
    puts [format "clocks: bank %s half %s from %-24s leads by %6.1f ps" $bank $half [$candidate getName] $lead]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $candidate $location]
    }
    $input disconnect
  }

  # Feed the buffers from the best net
  lassign $best miss source location
  $tap setLocation {*}$location
  detailed_placement
  $input connect $source
  foreach object [list $tap $leaf $link $net] {
    $object setDoNotTouch 1
  }
  puts "clocks: bank $bank half $half hangs on [$source getName]"
}

check_placement

# Measure the tree: latency and skew, the macros' lead, the port registers.
# Slack waits for the next stage, which reads the constraints with the tree
# built, so that the port budgets follow its mean arrival.
estimate_parasitics -placement
report_clock_figures
report_macro_clock_lead
report_port_register_clocks
save_stage 7_1_cts
