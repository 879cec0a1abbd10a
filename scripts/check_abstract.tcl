# Abstract against the pin order and the routed layout

if {[llength $argv] != 3} {
  puts "usage: tclsh scripts/check_abstract.tcl ABSTRACT.lef PIN_ORDER.txt ROUTED.def"
  exit 2
}
lassign $argv lef_file pin_order_file def_file

# Frozen outline: the 220 um box, whose northeast quarter is the neighbouring block's
set box_size 220.0
set quarter [list 110.0 110.0 220.0 220.0]
set tolerance 0.0005

set faults 0
proc fault {message} {
  incr ::faults
  puts "FAIL $message"
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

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

# Read the pin order into sections of side, layers, span and pins
puts "check_abstract: reading $pin_order_file"
set sections {}
foreach line [split [read_file $pin_order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^edge\s+(\S+)\s+layers\s+(.+)\s+span\s+(\S+)\s+(\S+)$} $line -> side layers from to]} {
    lappend sections [dict create side $side layers $layers from $from to $to pins {}]
    continue
  }
  if {[llength $sections] == 0 || [regexp {^edge\s} $line]} {
    puts "check_abstract: FAIL, unparsed pin order line: $line"
    exit 1
  }
  set section [lindex $sections end]
  foreach word $line {
    dict lappend section pins {*}[expand_pin_names $word]
  }
  lset sections end $section
}
if {[llength $sections] == 0} {
  puts "check_abstract: FAIL, $pin_order_file holds no edge"
  exit 1
}

# Read the abstract: size, pins with their shapes, and blockages by layer.
# Every line must be one that this reader knows.
puts "check_abstract: reading $lef_file"
set size {}
set pins [dict create]
set pin_use [dict create]
set blockages [dict create]
set context top
set pin ""
set layer ""
set unparsed {}
foreach line [split [read_file $lef_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;$} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
    set context pin
    dict set pins $pin {}
  } elseif {$context eq "pin" && [regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
    set context macro
  } elseif {$context eq "pin" && [regexp {^USE\s+(\S+)\s*;$} $line -> use]} {
    dict set pin_use $pin $use
  } elseif {[regexp {^OBS$} $line]} {
    set context obs
  } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
    if {$context eq "pin"} {
      dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1]
    } elseif {$context eq "obs"} {
      dict lappend blockages $layer [list $x0 $y0 $x1 $y1]
    } else {
      lappend unparsed $line
    }
  } elseif {$context eq "obs" && $line eq "END"} {
    set context macro
  } elseif {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END UNITS|MACRO|FOREIGN|CLASS|ORIGIN|SYMMETRY|DIRECTION|PORT|END|END LIBRARY|SHAPE|SITE)\M} $line]} {
  } else {
    lappend unparsed $line
  }
}
if {[llength $unparsed] > 0} {
  puts "check_abstract: FAIL, [llength $unparsed] unparsed lines, such as: [lindex $unparsed 0]"
  exit 1
}
if {[dict size $pins] == 0 || [dict size $blockages] == 0} {
  puts "check_abstract: FAIL, the abstract has [dict size $pins] pins and [dict size $blockages] blocked layers"
  exit 1
}

# Read the layers that the routed layout uses, from its wires and pins
puts "check_abstract: reading $def_file"
set used {}
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(M[0-9]+|Pad)\M} $line -> name] ||
      [regexp {\+ LAYER\s+(\S+)} $line -> name]} {
    dict set used $name 1
  }
}
close $channel
set used [lsort -dictionary [dict keys $used]]
if {[llength $used] == 0} {
  puts "check_abstract: FAIL, no wire or pin layer found in $def_file"
  exit 1
}
puts "check_abstract: the routed layout uses [join $used {, }]"

# Check the size against the frozen box
if {[llength $size] != 2} {
  fault "the abstract states no size"
} elseif {abs([lindex $size 0] - $box_size) > $tolerance || abs([lindex $size 1] - $box_size) > $tolerance} {
  fault "size is [join $size { by }] um, not the frozen $box_size by $box_size"
} else {
  puts "check_abstract: size [join $size { by }] um"
}

proc overlaps_quarter {x0 y0 x1 y1} {
  lassign $::quarter qx0 qy0 qx1 qy1
  expr {min($x1, $qx1) - max($x0, $qx0) > $::tolerance && min($y1, $qy1) - max($y0, $qy0) > $::tolerance}
}

# Check each ordered pin: one shape on its edge, on its stated layer, in its
# span, and further along the edge than the pin before it
set ordered {}
foreach section $sections {
  set side [dict get $section side]
  set layers [dict get $section layers]
  set from [dict get $section from]
  set to [dict get $section to]
  set names [dict get $section pins]
  if {1} {
    set along_before -1
    set before ""
    set index 0
    foreach name $names {
      lappend ordered $name
      set layer_stated [lindex $layers [expr {$index % [llength $layers]}]]
      incr index
      if {![dict exists $pins $name]} {
        fault "$name of the pin order is not in the abstract"
        continue
      }
      set shapes [dict get $pins $name]
      if {[llength $shapes] != 1} {
        fault "$name has [llength $shapes] shapes, not one"
        continue
      }
      lassign [lindex $shapes 0] layer x0 y0 x1 y1
      if {$layer ne $layer_stated} {
        fault "$name is on $layer, not on $layer_stated"
      }
      switch $side {
        west {set edge_ok [expr {abs($x0) <= $tolerance}]; set along [expr {($y0 + $y1) / 2.0}]}
        east {set edge_ok [expr {abs($x1 - $box_size) <= $tolerance}]; set along [expr {($y0 + $y1) / 2.0}]}
        south {set edge_ok [expr {abs($y0) <= $tolerance}]; set along [expr {($x0 + $x1) / 2.0}]}
        north {set edge_ok [expr {abs($y1 - $box_size) <= $tolerance}]; set along [expr {($x0 + $x1) / 2.0}]}
        default {
          puts "check_abstract: FAIL, unknown edge $side in the pin order"
          exit 1
        }
      }
      if {!$edge_ok} {
        fault "$name at ($x0 $y0 $x1 $y1) is not on the $side edge"
      }
      if {$along < $from - $tolerance || $along > $to + $tolerance} {
        fault "$name at [format %.3f $along] um lies outside its span $from to $to on the $side edge"
      }
      if {$along <= $along_before} {
        fault "$name at [format %.3f $along] um is not past $before at [format %.3f $along_before] um on the $side edge"
      }
      if {[overlaps_quarter $x0 $y0 $x1 $y1]} {
        fault "$name reaches into the neighbouring block's quarter"
      }
      set along_before $along
      set before $name
    }
    puts [format "check_abstract: %d pins on the %s edge, %s, %.1f to %.1f um, checked" [llength $names] $side $layers $from $to]
  }
}

# Check the pins that the order leaves out: only supplies, and clear of the quarter
dict for {name shapes} $pins {
  if {$name in $ordered} {
    continue
  }
  set use [expr {[dict exists $pin_use $name] ? [dict get $pin_use $name] : "SIGNAL"}]
  if {$use ni {POWER GROUND}} {
    fault "$name is in the abstract but not in the pin order"
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {[overlaps_quarter $x0 $y0 $x1 $y1]} {
      fault "$name has a shape on $layer in the neighbouring block's quarter"
    }
  }
}

# Check that every blockage keeps out of the quarter
dict for {layer boxes} $blockages {
  foreach box $boxes {
    if {[overlaps_quarter {*}$box]} {
      fault "blockage on $layer at ([join $box { }]) reaches into the neighbouring block's quarter"
    }
  }
}

# Check that the blockages of each used layer cover the L. The L and the
# blockages are cut into cells along every edge, and each cell of the L must
# lie under a blockage.
set outline [list [list 0.0 0.0 $box_size [lindex $quarter 1]] [list 0.0 [lindex $quarter 1] [lindex $quarter 0] $box_size]]
foreach layer $used {
  if {![dict exists $blockages $layer]} {
    fault "the used layer $layer has no blockage"
    continue
  }
  set boxes [dict get $blockages $layer]
  set xs {}
  set ys {}
  foreach box [concat $boxes $outline] {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set uncovered 0.0
  foreach part $outline {
    lassign $part px0 py0 px1 py1
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set cx0 [lindex $xs $i]
      set cx1 [lindex $xs $i+1]
      if {$cx0 < $px0 || $cx1 > $px1} continue
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cy0 [lindex $ys $j]
        set cy1 [lindex $ys $j+1]
        if {$cy0 < $py0 || $cy1 > $py1} continue
        set covered 0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 <= $cx0 && $bx1 >= $cx1 && $by0 <= $cy0 && $by1 >= $cy1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set uncovered [expr {$uncovered + ($cx1 - $cx0) * ($cy1 - $cy0)}]
        }
      }
    }
  }
  if {$uncovered > 0} {
    fault "blockages on $layer leave [format %.3f $uncovered] um2 of the L open"
  }
}
puts "check_abstract: blockages checked on [llength $used] used layers and [dict size $blockages] blocked layers"

if {$faults > 0} {
  puts "check_abstract: FAIL, $faults faults in $lef_file"
  exit 1
}
puts "check_abstract: PASS, [llength $ordered] ordered pins, the L blocked on [join $used {, }], the quarter free"
