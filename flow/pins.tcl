# Pin placement from the pin order

# Expand NAME[a:b] into its bits, in the written order
proc expand_pin_names {word} {
  if {![regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> base first last]} {
    return [list $word]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$base\[$i\]"
  }
  return $names
}

proc read_pin_order {file} {
  set sections {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^edge\s+(\S+)\s+layers\s+(.+)\s+span\s+(\S+)\s+(\S+)$} $line -> side layers from to]} {
      lappend sections [dict create side $side layers $layers from $from to $to pins {}]
      continue
    }
    if {[llength $sections] == 0} {
      error "pins: $file names pins before its first edge"
    }
    set section [lindex $sections end]
    foreach word $line {
      dict lappend section pins {*}[expand_pin_names $word]
    }
    lset sections end $section
  }
  close $channel
  return $sections
}

# Snap a coordinate to the nearest track of a layer along one axis
proc snap_to_track {layer_name axis value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [ord::microns_to_dbu $value]
  set index [expr {round(double($dbu - $origin) / $step)}]
  return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

proc place_ordered_pins {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  set placed {}
  foreach section [read_pin_order $file] {
    dict with section {
      set count [llength $pins]
      set pitch [expr {($to - $from) / double($count)}]
      set index 0
      foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
          error "pins: $pin in the pin order is not a port of the design"
        }
        if {$pin in $placed} {
          error "pins: $pin appears twice in the pin order"
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $side {
          west  {set location [list 0 [snap_to_track $layer y $along]]}
          east  {set location [list $die_x1 [snap_to_track $layer y $along]]}
          south {set location [list [snap_to_track $layer x $along] 0]}
          north {set location [list [snap_to_track $layer x $along] $die_y1]}
          default {error "pins: unknown edge $side"}
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        lappend placed $pin
        incr index
      }
      puts [format "pins: %d on the %s edge, %s, %.1f to %.1f um, %.3f um apart" \
        $count $side $layers $from $to $pitch]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "pins: port [$bterm getName] is missing from the pin order"
    }
  }
}
