# Spare cell groups

# Group contents, RVT throughout. Every input is tied to the group's own
# tie-low cell and every output is left open, so that a metal-only change can
# take any gate of the group.
set spare_cells {
  sdff  SDFHx1_ASAP7_75t_R  1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R  1
  oa21  OA21x2_ASAP7_75t_R  1
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# Share of the design's cells, and the widest row of a group before it wraps
set spare_share 0.012
set spare_group_width 2.5

# The group's cells in their order of placement: kind, copy, master
proc spare_group_members {} {
  set db [ord::get_db]
  set members {}
  foreach {kind name count} [concat $::spare_cells [list tie $::spare_tie_master 1]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: the libraries have no cell $name for the group's $kind"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members [list $kind $copy $master]
    }
  }
  return $members
}

# Each member's offset from the group's lower-left corner and its row,
# wrapping to the row above beyond the group width
proc spare_group_layout {members} {
  set limit [ord::microns_to_dbu $::spare_group_width]
  set layout {}
  set x 0
  set row 0
  foreach member $members {
    set width [[lindex $member 2] getWidth]
    if {$x > 0 && $x + $width > $limit} {
      set x 0
      incr row
    }
    lappend layout [concat $member $x $row]
    incr x $width
  }
  return $layout
}

proc spare_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Core, row pieces by height, keep-outs, channels and band, in database units
proc spare_floorplan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::macro_halo]

  # Index the row pieces
  set rows [dict create]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }

  # Find the macros by master
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "spares: no instance of $::macro_master in the design"
  }

  # Keep out of the macros, their halos and the blockages
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Pair each bank's macros across their channel
  foreach inst $macros {
    lassign [macro_bank_half $inst] bank half
    set pair($bank,$half) $inst
  }
  set channels [dict create]
  foreach key [lsort [array names pair *,0]] {
    set bank [lindex [split $key ,] 0]
    if {![info exists pair($bank,1)]} {
      error "spares: bank $bank has a single macro and no channel"
    }
    dict set channels $bank [lmap v [channel_box $pair($bank,0) $pair($bank,1)] {ord::microns_to_dbu $v}]
  }

  # Take the band as the gap between the macros below the core's middle and
  # those above it, over the width of the banks
  set south {}
  set north {}
  set west {}
  set east {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yCenter] < [$core yCenter]} {
      lappend south [expr {[$box yMax] + $halo}]
    } else {
      lappend north [expr {[$box yMin] - $halo}]
    }
    lappend west [$box xMin]
    lappend east [$box xMax]
  }
  if {[llength $south] == 0 || [llength $north] == 0} {
    error "spares: the macros do not stand on both sides of the core's middle, so there is no band"
  }
  set band [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$south] \
    [tcl::mathfunc::max {*}$east] [tcl::mathfunc::min {*}$north]]

  return [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    rows $rows row_area $row_area keepouts $keepouts channels $channels band $band]
}

# The rows for a group near (x, y), each as {x y orient} on the sites of a
# row piece, or nothing where a row is missing or a keep-out is touched
proc spare_group_rows {floorplan shape x y avoid} {
  lassign $shape width count height
  set rows [dict get $floorplan rows]
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
  set y [expr {$bottom + max(0, ($y - $bottom) / $height) * $height}]
  set spots {}
  for {set row 0} {$row < $count} {incr row} {
    set row_y [expr {$y + $row * $height}]
    set spot {}
    foreach piece [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}] {
      lassign $piece x0 x1 step orient
      if {$x < $x0 || $x >= $x1} {
        continue
      }
      set start [expr {$x0 + ($x - $x0) / $step * $step}]
      if {$start + $width <= $x1} {
        set spot [list $start $row_y $orient]
      }
    }
    if {$spot eq "" || ($row > 0 && [lindex $spot 0] != [lindex $spots 0 0])} {
      return {}
    }
    lappend spots $spot
    set x [lindex $spot 0]
  }
  set box [list $x $y [expr {$x + $width}] [expr {$y + $count * $height}]]
  foreach keepout [concat [dict get $floorplan keepouts] $avoid] {
    if {[spare_overlap $box $keepout]} {
      return {}
    }
  }
  return $spots
}

# Group sites at a pitch: along each channel, along the band at half the
# pitch, then a grid over the core. A site within a third of the pitch of
# one already taken is dropped.
proc spare_sites {floorplan shape pitch} {
  lassign $shape width count height
  set step [ord::microns_to_dbu $pitch]
  set channels [dict get $floorplan channels]
  set candidates {}

  # Line each channel
  dict for {bank box} $channels {
    lassign $box x0 y0 x1 y1
    set number [expr {max(1, round(double($y1 - $y0) / $step))}]
    for {set i 0} {$i < $number} {incr i} {
      set y [expr {$y0 + round(($y1 - $y0) * ($i + 0.5) / $number)}]
      lappend candidates [list "channel $bank" [expr {($x0 + $x1 - $width) / 2}] $y $box]
    }
  }

  # Line the band
  lassign [dict get $floorplan band] x0 y0 x1 y1
  set number [expr {max(1, round(2.0 * ($x1 - $x0) / $step))}]
  for {set i 0} {$i < $number} {incr i} {
    set x [expr {$x0 + round(($x1 - $x0) * ($i + 0.5) / $number) - $width / 2}]
    lappend candidates [list band $x [expr {($y0 + $y1 - $count * $height) / 2}] {}]
  }

  # Cover the core, clear of the channels
  lassign [dict get $floorplan core] x0 y0 x1 y1
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lappend candidates [list grid $x $y {}]
    }
  }

  set sites {}
  set spacing [expr {$step / 3}]
  foreach candidate $candidates {
    lassign $candidate region x y inside
    set avoid [expr {$inside eq "" ? [dict values $channels] : {}}]
    set rows [spare_group_rows $floorplan $shape $x $y $avoid]
    if {$rows eq ""} {
      continue
    }
    lassign [lindex $rows 0] x y
    if {$inside ne ""} {
      lassign $inside cx0 cy0 cx1 cy1
      if {$x < $cx0 || $y < $cy0 || $x + $width > $cx1 || $y + $count * $height > $cy1} {
        continue
      }
    }
    set crowded 0
    foreach site $sites {
      lassign [lindex $site 1 0] taken_x taken_y
      if {abs($taken_x - $x) < $spacing && abs($taken_y - $y) < $spacing} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      lappend sites [list $region $rows]
    }
  }
  return $sites
}

# Make one group on its rows: cells abutted, the tie net on every input,
# outputs open. Channel groups join the channel's region, since legalization
# moves the cells that are not members out of a region.
proc make_spare_group {index region rows layout} {
  set block [ord::get_db_block]
  set prefix [format spare_g%03d $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set target NULL
  if {[string match "channel *" $region]} {
    lassign [lindex $rows 0] x y
    foreach candidate [$block getRegions] {
      foreach boundary [$candidate getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          set target $candidate
        }
      }
    }
  }
  set created {}
  foreach member $layout {
    lassign $member kind copy master offset row
    lassign [lindex $rows $row] x y orient
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    if {$target ne "NULL"} {
      $target addInst $inst
    }
    lappend created $inst
  }
  return [list $created $tie_net]
}

proc place_spare_cells {} {
  set block [ord::get_db_block]
  set members [spare_group_members]
  set layout [spare_group_layout $members]

  # Refuse a second run
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the design already holds spare cells, such as [$inst getName]"
    }
  }

  # Count the design's cells, less taps and fill
  set design_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr design_cells
    }
  }
  set group_size [llength $members]
  set target [expr {max(1, round($::spare_share * $design_cells / $group_size))}]

  # Measure the group
  set width 0
  set count 0
  foreach member $layout {
    lassign $member kind copy master offset row
    set width [expr {max($width, $offset + [$master getWidth])}]
    set count [expr {max($count, $row + 1)}]
  }
  set shape [list $width $count [[lindex $members 0 2] getHeight]]

  # Search for the pitch that gives the target count, from the row area
  set floorplan [spare_floorplan]
  set pitch [expr {sqrt([dict get $floorplan row_area] / $target) / [$block getDbUnitsPerMicron]}]
  set best {}
  for {set trial 0} {$trial < 12} {incr trial} {
    set sites [spare_sites $floorplan $shape $pitch]
    if {$best eq "" || abs([llength $sites] - $target) < abs([llength [lindex $best 1]] - $target)} {
      set best [list $pitch $sites]
    }
    if {[llength $sites] == $target || [llength $sites] == 0} {
      break
    }
    set pitch [expr {$pitch * sqrt(double([llength $sites]) / $target)}]
  }
  lassign $best pitch sites
  if {[llength $sites] == 0} {
    error "spares: no room in the rows for a group of [ord::dbu_to_microns $width] um"
  }

  # Make the groups and hold repair and the tree builder off them. The
  # flip-flop is held too: its clock pin is on the tie net, so the tree
  # builder never takes it as a sink. A dont_touch flip-flop on a clock net
  # would stop the builder when it moves the clock pin (ODB-0370).
  set index 0
  set area 0
  set cells 0
  set places [dict create]
  foreach site $sites {
    lassign $site region rows
    lassign [make_spare_group $index $region $rows $layout] created tie_net
    foreach inst $created {
      $inst setDoNotTouch 1
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      incr cells
    }
    $tie_net setDoNotTouch 1
    lassign [lindex $rows 0] x y
    dict lappend places $region [format "g%03d (%.1f, %.1f)" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
  }

  # Connect the supplies
  global_connect
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }

  # Report the groups by region
  puts [format "spares: %d groups of %d cells, %d cells, %.2f%% of the design's %d cells, %.1f um2, pitch %.1f um" \
    $index $group_size $cells [expr {100.0 * $cells / $design_cells}] $design_cells \
    [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}] $pitch]
  set regions [concat grid band [lsort [lsearch -all -inline [dict keys $places] "channel *"]]]
  foreach region $regions {
    if {![dict exists $places $region]} {
      continue
    }
    set entries [dict get $places $region]
    puts "spares: $region, [llength $entries] groups"
    for {set i 0} {$i < [llength $entries]} {incr i 6} {
      puts "  [join [lrange $entries $i [expr {$i + 5}]] {  }]"
    }
  }
}
