# Splice the routed changed nets into the edited DEF
# Usage: tclsh eco/splice_def.tcl EDITED.def ROUTED.def NETS.txt BRANCHES.txt OUT.def

lassign $argv edited_file routed_file nets_file branches_file out_file

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split $text \n]
}

# Index the entries of a DEF section by name: first and last line of each
proc section_entries {lines section} {
  set entries [dict create]
  set inside 0
  set start -1
  set name ""
  for {set k 0} {$k < [llength $lines]} {incr k} {
    set line [lindex $lines $k]
    if {[regexp "^$section \[0-9\]+ ;" $line]} {
      set inside 1
      set begin $k
      continue
    }
    if {$inside && [string match "END $section" $line]} {
      return [list $entries $begin $k]
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set start $k
    }
    if {$start >= 0 && [regexp {;\s*$} $line]} {
      dict set entries $name [list $start $k]
      set start -1
    }
  }
  error "splice: no $section section"
}

set edited [read_file $edited_file]
set routed [read_file $routed_file]
# Nets routed whole, and the branch nets with the nets that they join
set names {}
foreach line [read_file $nets_file] {
  if {[lindex $line 1] eq "route"} {
    lappend names [lindex $line 0]
  }
}
set branches [lsearch -all -inline -not [read_file $branches_file] ""]

lassign [section_entries $edited NETS] edited_nets nets_begin nets_end
lassign [section_entries $routed NETS] routed_nets

proc def_name {entries name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    if {[dict exists $entries $candidate]} {
      return $candidate
    }
  }
  error "splice: net $name is missing from a DEF"
}

# Take each whole net's entry from the routed DEF
set replacement [dict create]
foreach name $names {
  set routed_name [def_name $routed_nets $name]
  set edited_name [def_name $edited_nets $name]
  lassign [dict get $routed_nets $routed_name] first last
  set entry [lrange $routed $first $last]
  if {![regexp {\+ ROUTED} [join $entry]] && [llength [regexp -all -inline {\( [^ ]+ [^ ]+ \)} [join $entry]]] > 1} {
    error "splice: net $name has pins and no routing"
  }
  lassign [dict get $edited_nets $edited_name] first last
  dict set replacement $first [list $last $entry]
}

# Append each branch's wiring to the old wiring of the net that it joins
foreach item $branches {
  lassign $item branch name
  lassign [dict get $routed_nets [def_name $routed_nets $branch]] first last
  set text [join [lrange $routed $first $last] \n]
  if {![regexp {\+ ROUTED (.*);\s*$} $text -> wiring]} {
    error "splice: branch $branch of $name has no routing"
  }
  set edited_name [def_name $edited_nets $name]
  lassign [dict get $edited_nets $edited_name] first last
  set entry [lrange $edited $first $last]
  set text [join $entry \n]
  if {![regexp {^(.*\+ ROUTED .*\S)\s*;\s*$} $text -> head]} {
    error "splice: $name has no wiring to branch from"
  }
  set entry [split "$head\n      NEW [string trimright $wiring] ;" \n]
  dict set replacement $first [list $last $entry]
  puts "splice: $branch joins $name"
}

# Add the router's own vias that the edited DEF lacks
set extra_vias {}
if {![catch {section_entries $routed VIAS} routed_vias]} {
  lassign $routed_vias routed_via_entries
  set edited_via_entries [dict create]
  if {![catch {section_entries $edited VIAS} edited_vias]} {
    lassign $edited_vias edited_via_entries vias_begin vias_end
  }
  dict for {via span} $routed_via_entries {
    if {![dict exists $edited_via_entries $via]} {
      lassign $span first last
      lappend extra_vias {*}[lrange $routed $first $last]
      puts "splice: via $via added"
    }
  }
  if {[llength $extra_vias] > 0 && ![info exists vias_begin]} {
    error "splice: the edited DEF has no VIAS section to add the router's vias to"
  }
}

# Write the DEF with the routed entries in place
set out [open $out_file w]
set k 0
set count 0
while {$k < [llength $edited]} {
  set line [lindex $edited $k]
  if {[dict exists $replacement $k]} {
    lassign [dict get $replacement $k] last entry
    puts $out [join $entry \n]
    set k [expr {$last + 1}]
    incr count
    continue
  }
  if {[info exists vias_begin] && $k == $vias_begin && [llength $extra_vias] > 0} {
    regexp {^VIAS ([0-9]+) ;} $line -> number
    set added [llength [lsearch -all -regexp $extra_vias {^\s*- }]]
    puts $out "VIAS [expr {$number + $added}] ;"
    incr k
    continue
  }
  if {[info exists vias_end] && $k == $vias_end} {
    foreach via $extra_vias {
      puts $out $via
    }
  }
  if {$k < [llength $edited] - 1 || $line ne ""} {
    puts $out $line
  }
  incr k
}
close $out
if {$count != [llength $names] + [llength $branches]} {
  error "splice: replaced $count of [expr {[llength $names] + [llength $branches]}] nets"
}
puts "splice: [llength $names] nets routed whole and [llength $branches] branches spliced into $out_file"
