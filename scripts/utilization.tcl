# Utilization over the L-shaped outline

proc in_channel {x y channels} {
  foreach box $channels {
    lassign [lmap v $box {ord::microns_to_dbu $v}] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The datapath figure counts the standard cells outside the bank channels over the
# rows outside them. Rows exist only where cells may stand, so their area is the
# L-shaped core less macros, halos, channels and blocked columns. Taps count as cells.
proc utilization_figures {} {
  set block [ord::get_db_block]
  set channels [dict values [bank_channels]]
  set to_um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]

  set rows_channel 0.0
  set rows_all 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_all [expr {$rows_all + [$box dx] * double([$box dy]) * $to_um2}]
    foreach channel $channels {
      lassign [lmap v $channel {ord::microns_to_dbu $v}] x0 y0 x1 y1
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set rows_channel [expr {$rows_channel + $dx * double($dy) * $to_um2}]
      }
    }
  }
  set rows_other [expr {$rows_all - $rows_channel}]

  set cells_channel 0.0
  set cells_other 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) * $to_um2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    }
    set box [$inst getBBox]
    if {[in_channel [$box xCenter] [$box yCenter] $channels]} {
      set cells_channel [expr {$cells_channel + $area}]
    } else {
      set cells_other [expr {$cells_other + $area}]
    }
  }

  set core [$block getCoreArea]
  lassign [lmap v $::notch_area {ord::microns_to_dbu $v}] nx0 ny0 nx1 ny1
  set notch_x [expr {max(0, min($nx1, [$core xMax]) - max($nx0, [$core xMin]))}]
  set notch_y [expr {max(0, min($ny1, [$core yMax]) - max($ny0, [$core yMin]))}]
  set l_core [expr {([$core dx] * double([$core dy]) - $notch_x * double($notch_y)) * $to_um2}]

  set cells [expr {$cells_channel + $cells_other}]
  return [dict create \
    cell_area_um2 $cells tap_area_um2 $taps macro_area_um2 $macros \
    channel_cell_area_um2 $cells_channel datapath_cell_area_um2 $cells_other \
    l_core_area_um2 $l_core row_area_um2 [expr {$rows_channel + $rows_other}] \
    channel_row_area_um2 $rows_channel datapath_row_area_um2 $rows_other \
    datapath_pct [expr {100.0 * $cells_other / $rows_other}] \
    channel_pct [expr {100.0 * $cells_channel / $rows_channel}] \
    overall_pct [expr {100.0 * $cells / ($l_core - $macros)}]]
}

proc report_utilization {figures} {
  dict with figures {
    puts [format "utilization: datapath %.1f%% (%.0f um2 of cells outside the channels over %.0f um2 of rows)" \
      $datapath_pct $datapath_cell_area_um2 $datapath_row_area_um2]
    puts [format "utilization: overall %.1f%% (%.0f um2 of cells over the L-shaped core of %.0f um2 less %.0f um2 of macros)" \
      $overall_pct $cell_area_um2 $l_core_area_um2 $macro_area_um2]
    puts [format "utilization: channels %.1f%% (%.0f um2 of cells over %.0f um2 of rows), taps %.0f um2" \
      $channel_pct $channel_cell_area_um2 $channel_row_area_um2 $tap_area_um2]
  }
}

# Run alone on the saved stage that FLOW_CHECK_STAGE names
if {![info exists ::utilization_procs_only]} {
  source [file join [file dirname [info script]] .. flow common.tcl]
  read_db $build_dir/$::env(FLOW_CHECK_STAGE).odb
  report_utilization [utilization_figures]
}
