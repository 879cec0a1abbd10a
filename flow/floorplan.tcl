# Floorplan of the scg block

source [file join [file dirname [info script]] common.tcl]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Remove the row pieces that fall inside a box, keeping what lies beside it
proc cut_rows_in_box {box} {
  set block [ord::get_db_block]
  lassign [lmap v $box {um $v}] bx0 by0 bx1 by1
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect yMax] <= $by0 || [$rect yMin] >= $by1 || [$rect xMax] <= $bx0 || [$rect xMin] >= $bx1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set x0 [$rect xMin]
    set x1 [$rect xMax]
    set y [$rect yMin]
    odb::dbRow_destroy $row
    set left [expr {($bx0 - $x0) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left $step
    }
    set east_start [expr {$x0 + int(ceil(double($bx1 - $x0) / $step)) * $step}]
    set right [expr {($x1 - $east_start) / $step}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $right $step
    }
  }
}

# Move a macro so that its pins sit on the tracks of the layer that reaches
# them, shifting towards the middle of the core so that it stays inside
proc align_pins_to_tracks {inst layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
    set inward [expr {[$box yCenter] < [$core yCenter]}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set inward [expr {[$box xCenter] < [$core xCenter]}]
  }
  set pin [[$inst findITerm clk] getBBox]
  set centre [expr {$axis eq "y" ? [$pin yCenter] : [$pin xCenter]}]
  set offset [expr {($centre - $origin) % $step}]
  set shift [expr {$offset == 0 ? 0 : ($inward ? $step - $offset : -$offset)}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$axis eq "y"} {
    $inst setLocation $x [expr {$y + $shift}]
  } else {
    $inst setLocation [expr {$x + $shift}] $y
  }
}

# Read the design
read_physical_libraries
read_libraries
read_verilog $netlist_file
link_design $design
read_constraints
check_constraints

# Make the outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Keep the neighbouring block's quarter free of rows, cells and wires
lassign $notch_area nx0 ny0 nx1 ny1
set notch_rows [list [expr {$nx0 - $notch_keepout}] [expr {$ny0 - $notch_keepout}] $nx1 $ny1]
cut_rows_in_box $notch_rows
create_blockage -region $notch_area
set block [ord::get_db_block]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [um $nx0] [um $ny0] [um $nx1] [um $ny1]
  }
}

# Place each bank's pair of macros around its channel, with their pins facing
# it and their read-data ends toward the datapath band: banks 0 and 1 against
# the north edge, banks 2 and 3 below them against the south edge, turned by
# 180 degrees or mirrored. A FinFET kit allows no quarter turn, because fins,
# gates and M4 run one way across the whole die.
set macros [macro_instances]
if {[llength $macros] != 8 || [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] ne $macro_master} {
  error "floorplan: expected 8 instances of $macro_master, found [llength $macros] macros"
}
set master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set pair_step [expr {$macro_width + $channel_width}]
lassign $core_area cx0 cy0 cx1 cy1
set east_pair_x [expr {$cx0 + $pair_step + $macro_width + 2 * $macro_halo}]
set bank_place(0) [list north $cx0 [expr {$cy1 - $macro_height}]]
set bank_place(1) [list north $east_pair_x [expr {$cy1 - $macro_height}]]
set bank_place(2) [list south $cx0 $cy0]
set bank_place(3) [list south $east_pair_x $cy0]
set bank_orient(north) {MY R0}
set bank_orient(south) {R180 MX}
foreach inst [lsort -command {apply {{a b} {string compare [macro_bank_half $a] [macro_bank_half $b]}}} $macros] {
  set name [$inst getName]
  lassign [macro_bank_half $inst] bank half
  lassign $bank_place($bank) side x y
  set orient [lindex $bank_orient($side) $half]
  place_macro -macro_name $name -location [list [expr {$x + $half * $pair_step}] $y] -orientation $orient -exact
  align_pins_to_tracks $inst M4 y
  $inst setPlacementStatus FIRM
  set macro_of($bank,$half) $inst
  puts [format "floorplan: bank %d half %d %-4s at %s %s" $bank $half $orient \
    [lmap v [$inst getLocation] {ord::dbu_to_microns $v}] $name]
}

check_macros

# Block the column between bank 1 and the notch
set bank1_box [$macro_of(1,1) getBBox]
set column [list [expr {[ord::dbu_to_microns [$bank1_box xMax]] + $macro_halo}] \
  [expr {[ord::dbu_to_microns [$bank1_box yMin]] - $macro_halo}] \
  [expr {$nx0 - $notch_keepout}] [lindex $core_area 3]]
cut_rows_in_box $column
create_blockage -region $column
puts "floorplan: placement blocked in column [lmap v $column {format %.3f $v}]"

# Cut rows around the macros, then place end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put a tap into every channel row that has none inside the channel. The
# upright channels' rows are shorter than the tap step, and their cells still
# need a tap within 30 um along both wells.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set tap [[ord::get_db] findMaster $tap_master]
set channel_rows 0
set added 0
foreach bank {0 1 2 3} {
  set channel [channel_box $macro_of($bank,0) $macro_of($bank,1)]
  puts "floorplan: bank $bank channel $channel"
  lassign [lmap v $channel {um $v}] cx0 cy0 cx1 cy1
  foreach row [$block getRows] {
    set rect [$row getBBox]
    set x0 [expr {max([$rect xMin], $cx0)}]
    set x1 [expr {min([$rect xMax], $cx1)}]
    if {$x1 <= $x0 || [$rect yMax] <= $cy0 || [$rect yMin] >= $cy1} {
      continue
    }
    incr channel_rows
    set y [$rect yMin]
    set tapped 0
    foreach x [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
      if {$x >= $x0 && $x < $x1} {
        set tapped 1
        break
      }
    }
    if {!$tapped} {
      set step [$row getSpacing]
      set x [expr {[$rect xMin] + (($x0 + $x1) / 2 - [$rect xMin]) / $step * $step}]
      set inst [odb::dbInst_create $block $tap channel_tap_[incr added]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict lappend taps_by_row $y $x
    }
  }
}
puts "floorplan: $channel_rows channel rows, $added taps added where the tap step left none"

# Place pins from the pin order
source $flow_dir/pins.tcl
suppress_message PPL 70
place_ordered_pins $pin_order_file

# Build the power grid
source $flow_dir/grid.tcl

# Check the supplies
check_supply_pins unplaced

save_stage 1_floorplan def
