# Hold cells by class

source [file join [file dirname [info script]] .. flow layout_common.tcl]

# A hold cell must pass its one input to its one output unchanged
proc check_hold_master {inst} {
  set master [$inst getMaster]
  set inputs [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}]
  set outputs [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "[$inst getName] ([$master getName]) has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  set port [lindex [get_lib_pins -quiet */[$master getName]/[lindex $outputs 0]] 0]
  if {$port eq "" || [string map {( {} ) {} " " {}} [get_property $port function]] ne [lindex $inputs 0]} {
    error "[$inst getName] ([$master getName]) is neither a buffer nor a delay cell"
  }
  return [lindex $outputs 0]
}

# The class of the worst hold path through a hold cell's output: a port path
# starts at an input port or ends at an output port, a channel input ends at a
# macro pin, and a scan link runs from a flip-flop to a scan input
proc hold_class {inst output} {
  set pin [get_pins "[$inst getName]/$output"]
  set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "[$inst getName] ([[$inst getMaster] getName]) is on no timed hold path"
  }
  set start [$path startpoint]
  set end [$path pin]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  if {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
    return channel
  }
  if {[get_name [$end port]] eq "SI"} {
    return scan
  }
  return functional
}

# Time a stage on the wires it has
proc time_stage {stage} {
  if {$stage in {8_2_detail_route 8_3_eco 6_final}} {
    return [expr {[extract_routed_parasitics] eq "" ? "extracted wires" : "global routes"}]
  } elseif {$stage eq "8_1_global_route"} {
    estimate_parasitics -global_routing
    return "global routes"
  }
  estimate_parasitics -placement
  return "placement estimates"
}

# Count, area and leakage of the hold cells by class, and each cell's class
# into the table that HOLD_CELLS_TABLE names, if any. Prints each cell that
# cannot be classified and returns their count. Power analysis runs once for
# each cell master, whose leakage then stands for all its instances.
proc report_hold_cells {label} {
  set classes {scan port channel functional}
  foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    foreach corner $::timing_corners {
      set leakage($class,$corner) 0.0
    }
  }
  set failures {}
  set block [ord::get_db_block]
  set rows {}
  foreach inst [hold_cell_instances] {
    if {[catch {hold_class $inst [check_hold_master $inst]} class]} {
      lappend failures $class
      continue
    }
    set master [$inst getMaster]
    lappend rows [list [string map {\\ {}} [$inst getName]] [$master getName] $class]
    incr count($class)
    set area($class) [expr {$area($class) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach corner $::timing_corners {
      set key [$master getName],$corner
      if {![info exists ::master_leakage($key)]} {
        set ::master_leakage($key) [lindex [sta::instance_power [get_cells [$inst getName]] [sta::find_scene $corner]] 2]
      }
      set leakage($class,$corner) [expr {$leakage($class,$corner) + $::master_leakage($key)}]
    }
  }

  # Write the table only when every hold cell has its class, and remove an
  # older one otherwise, so that a table never stands for a partial count
  if {[info exists ::env(HOLD_CELLS_TABLE)]} {
    set table_name $::env(HOLD_CELLS_TABLE)
    file delete $table_name
    if {[llength $failures] == 0} {
      set table [open $table_name.tmp w]
      puts $table "instance\tcell\tclass"
      foreach row $rows {
        puts $table [join $row \t]
      }
      close $table
      file rename -force $table_name.tmp $table_name
    }
  }

  puts [format "%-12s %8s %12s %16s %16s" class cells "area um2" "leakage SS nW" "leakage FF nW"]
  set total 0
  set total_area 0.0
  foreach class $classes {
    puts [format "%-12s %8d %12.2f %16.3f %16.3f" $class $count($class) $area($class) \
      [expr {$leakage($class,slow) * 1e9}] [expr {$leakage($class,fast) * 1e9}]]
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
  }
  puts [format "%-12s %8d %12.2f" all $total $total_area]
  puts "hold_cells: $label has [llength [$block getInsts]] cells, $total of them classified hold cells"
  foreach failure [lrange $failures 0 9] {
    puts "FAIL hold_cells: cannot classify $failure"
  }
  return [llength $failures]
}

if {![info exists hold_cells_procs_only]} {
  set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
  if {![file exists $::build_dir/$stage.odb]} {
    puts "hold_cells: FAIL, no database $::build_dir/$stage.odb"
    exit 1
  }
  puts "hold_cells: reading $::build_dir/$stage.odb"
  load_layout_stage $stage
  if {[llength [[ord::get_db_block] getInsts]] == 0} {
    puts "hold_cells: FAIL, $stage holds no cells"
    exit 1
  }
  puts "hold_cells: $stage timed on its [time_stage $stage]"
  set failures [report_hold_cells $stage]
  if {$failures > 0} {
    puts "hold_cells: FAIL, $failures hold cells of $stage could not be classified"
    exit 1
  }
  puts "hold_cells: every hold cell of $stage classified"
}
