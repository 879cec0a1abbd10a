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

# The pin on clk that clocks a register: its own, or that of the clock gate
# or buffer in front of it
proc clock_entry_pin {iterm clock_net} {
  while {[$iterm getNet] ne $clock_net} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      error "clocks: [[$iterm getInst] getName] is clocked by [[$iterm getNet] getName], not clk"
    }
    set master [[$driver getMaster] getName]
    set iterm [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      error "clocks: cannot walk the clock up through [$driver getName] ($master)"
    }
  }
  return $iterm
}

# The nets of a branch from its root down to the registers, and the buffers
# and clock gates on them
proc branch_nets {root} {
  set nets {}
  set queue [list [[$root findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Hang the stream groups' registers, and the clock gates in front of them,
# on a branch of clk with a root buffer at their centre
set clock_net [[$block findBTerm clk] getNet]
set entries [dict create]
set registers 0
foreach group $port_clock_groups {
  foreach pin [dict get [port_group_registers $group] registers] {
    set entry [clock_entry_pin [sta::sta_to_db_pin $pin] $clock_net]
    dict set entries [[$entry getInst] getName] $entry
    incr registers
  }
}
set branch_root [odb::dbInst_create $block [$db findMaster $port_clock_root_buffer] port_clock_root]
set branch_net [odb::dbNet_create $block port_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm Y] connect $branch_net
set xs {}
set ys {}
foreach entry [dict values $entries] {
  $entry disconnect
  $entry connect $branch_net
  lassign [[$entry getInst] getLocation] x y
  lappend xs $x
  lappend ys $y
}
$branch_root setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
$branch_root setPlacementStatus PLACED
detailed_placement
puts "clocks: $registers port group registers hang on port_clock through [dict size $entries] pins"

# Build the branch alone to its aim, with every other pin of clk taken off
set others {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $branch_root} {
    lappend others $iterm
    $iterm disconnect
  }
}
# The builder may copy the branch's root like any gate in the clock network,
# which would leave part of the branch on the buffers above it
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $port_clock_skew_aim -no_gate_clones
estimate_parasitics -placement
report_port_group_spread "branch alone"

# Keep the branch through the main tree, and take out the buffers that its
# own build put above the root
set kept {}
foreach net [branch_nets $branch_root] {
  $net setDoNotTouch 1
  lappend kept $net
  set driver [net_driver $net]
  if {$driver ne $branch_root && ![string match ICG* [[$driver getMaster] getName]]} {
    $driver setDoNotTouch 1
    lappend kept $driver
  }
}
set input [$branch_root findITerm A]
set above {}
while {[$input getNet] ne $clock_net} {
  set driver [net_driver [$input getNet]]
  lappend above $driver [$input getNet]
  set input [$driver findITerm A]
}
[$branch_root findITerm A] disconnect
[$branch_root findITerm A] connect $clock_net
foreach {driver net} $above {
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
$branch_root setDoNotTouch 1
lappend kept $branch_root
puts "clocks: the branch keeps [llength $kept] cells and nets, [expr {[llength $above] / 2}] buffers above its root removed"

# Build the main trees of clk and apb_pclk, which balance the branch's root with the rest
foreach iterm $others {
  $iterm connect $clock_net
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
foreach object $kept {
  $object setDoNotTouch 0
}
estimate_parasitics -placement
report_clock_figures
report_port_group_spread "clock tree"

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
report_port_group_spread "clock tree, macros hung" $build_dir/7_1_cts_port_clocks.tsv
save_stage 7_1_cts
