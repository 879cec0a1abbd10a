# Route the changed nets around the held wiring

source [file join [file dirname [info script]] .. flow common.tcl]

# Work from the edited DEF, since a routed database read this way stops the router
set work $::env(FLOW_BUILD)
read_physical_libraries
read_def $work/eco_edit.def
set block [ord::get_db_block]

# Read the changed nets: those routed whole, and those that keep their wiring
# and get a branch to each new pin
set changed [dict create]
set branches [dict create]
set channel [open $work/eco_nets.txt]
while {[gets $channel line] >= 0} {
  set name [lindex $line 0]
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: the edited layout has no net $name"
  }
  switch [lindex $line 1] {
    route {
      dict set changed $name 1
    }
    branch {
      dict set branches $name [lrange $line 2 end]
    }
    default {
      error "eco route: unread line in eco_nets.txt: $line"
    }
  }
}
close $channel
puts "eco route: [dict size $changed] nets to route whole, [dict size $branches] to branch"

# Give each branched net's new pins a net of their own, with the old pin
# nearest to them. That pin already sits on the held wiring, so the branch
# joins the net there.
set branch_nets {}
set index 0
dict for {name pins} $branches {
  set net [$block findNet $name]
  set new_iterms {}
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco route: $inst_name/$pin_name is not on $name"
    }
    lappend new_iterms $iterm
    set x [expr {$x + [[$iterm getBBox] xCenter]}]
    set y [expr {$y + [[$iterm getBBox] yCenter]}]
  }
  set x [expr {$x / [llength $new_iterms]}]
  set y [expr {$y / [llength $new_iterms]}]
  set nearest NULL
  set nearest_distance 0
  foreach iterm [$net getITerms] {
    if {$iterm in $new_iterms || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set distance [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "eco route: $name has no old pin to branch from"
  }
  set branch [odb::dbNet_create $block eco_branch_$index]
  foreach iterm [concat $new_iterms [list $nearest]] {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend branch_nets [list eco_branch_$index $name]
  dict set changed eco_branch_$index 1
  puts [format "eco route: %s branches from %s/%s (%.1f um) to %s" $name [[$nearest getInst] getName] \
    [[$nearest getMTerm] getName] [ord::dbu_to_microns [expr {round($nearest_distance)}]] $pins]
  incr index
}
set channel [open $work/eco_branches.txt w]
foreach item $branch_nets {
  puts $channel $item
}
close $channel

# Hold every other net: its wiring becomes special wiring, which the router
# treats as fixed metal, and the net a special net, which it leaves alone
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held"

# Route the changed nets alone
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -verbose
detailed_route -output_drc $work/eco_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
# Count what the router left. A branch meets its net's held wiring at the old
# pin, and that wiring meets the pin's M1 area only with the pin, which sits on
# the branch in this session. A short or a minimum area marker between a
# branch and its own net is therefore no violation of the joined net.
set joined [dict create]
foreach item $branch_nets {
  dict set joined [lindex $item 0] [lindex $item 1]
}
set channel [open $work/eco_route_drc.rpt]
set report [read $channel]
close $channel
set violations 0
set passed 0
foreach {all type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $report] {
  set nets {}
  foreach source $sources {
    set name [regsub {^net:} $source {}]
    lappend nets [expr {[dict exists $joined $name] ? [dict get $joined $name] : $name}]
  }
  set nets [lsort -unique $nets]
  if {[string trim $type] in {Short {Min Area}} && [llength $nets] == 1 && [dict exists $branches [lindex $nets 0]]} {
    incr passed
    continue
  }
  puts "eco route: violation $type: $sources"
  incr violations
}
puts "eco route: $violations violations left, and $passed markers between a branch and its own net"
if {$violations > 0} {
  error "eco route: the router left $violations violations ($work/eco_route_drc.rpt)"
}

write_def $work/eco_routed.def
puts "eco route: wrote the routed changes"
