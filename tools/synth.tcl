# scg synthesis

# Take the make variables as name=value words
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value]} { error "synth.tcl: expected name=value, got '$word'" }
    set option($name) $value
}
foreach name {out tech sdc sdc_dir threads files} {
    if {![info exists option($name)]} { error "synth.tcl: $name= is missing" }
}
set out $option(out)
file mkdir $out
puts "synth: writing into $out"

source $option(tech)
set_thread_count $option(threads)

# Read the slow corner, cells first since they set the units, the macro last
puts "synth: threshold flavours $tech_vt, flops from the first"
read_liberty {*}$tech_cell_libs(slow)
read_liberty {*}$tech_macro_libs(slow)

# Bar cells that the flow must not receive
# DFFHQx4 has no scan twin, so every flop has to map to DFFHQN* for the swap to SDFH* after the floorplan.
# Scan flops come only from the scan step, and flops only in the first flavour.
# The narrow xp cells are barred as in the platform, since they crowd the pin tracks.
set barred {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
foreach vt [lrange $tech_vt 1 end] {
    lappend barred DFF*_ASAP7_75t_$vt
}
set_dont_use $barred

# Read the RTL
set read_options {-top scg -ignore_assertions}
if {[info exists option(rob_depth)] && $option(rob_depth) ne ""} {
    puts "synth: ROB_DEPTH overridden to $option(rob_depth)"
    lappend read_options -parameter ROB_DEPTH=$option(rob_depth)
}
read_rtl {*}$read_options {*}$option(files)

# Keep registers as written, so that sign-off and the equivalence checker pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the top-level units as modules, so that every cell carries its unit's name
if {[info exists option(units)] && $option(units) ne ""} {
    set_keep_hierarchy {*}$option(units)
}

# Read the functional constraints
read_sdc -read_dir $option(sdc_dir) $option(sdc)

# Count port budgets from the registers' clock edge, as the constraints' reference pin does once the tree is
# built; the estimate would else charge the tree's depth to every output and credit it to every input.
# The extra 5% of late derate is room for what placement and routing lose.
set_layout_estimate -figures {latency 0 derate 0.05}

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 30 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# Write the netlist, flat, with each cell named after its unit
write_netlist -flat -paths $out/scg.v
write_register_record -flat $out/registers.tsv

# Count cells and setup slack by unit
proc unit_of {name} {
    if {![regexp {^\\?([^./]+)[./]} $name -> unit]} { return "(top)" }
    return $unit
}

proc count_of {table key} {
    if {[dict exists $table $key]} { return [dict get $table $key] }
    return 0
}

set cells {}
set flops {}
set macros {}
set area {}
set worst {}
set worst_pin {}
set failing {}
foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell]]
    dict incr cells $unit
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} { dict incr flops $unit }
    if {[get_property $cell is_macro]} { dict incr macros $unit }
    dict set area $unit [expr {[count_of $area $unit] + [get_property $cell area]}]
}

foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack >= 1e29} continue
    set unit [unit_of [get_full_name [$pin instance]]]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
        dict set worst_pin $unit $pin
    }
    if {$slack < 0} { dict incr failing $unit }
}

set handle [open $out/cells_by_unit.txt w]
puts $handle [format "%-16s %8s %8s %7s %10s %12s %9s" unit cells flops macros area_um2 worst_ps failing]
set total_cells 0
set total_flops 0
foreach unit [lsort [dict keys $cells]] {
    set slack [expr {[dict exists $worst $unit] ? [format %.1f [dict get $worst $unit]] : "-"}]
    puts $handle [format "%-16s %8d %8d %7d %10.1f %12s %9d" $unit [dict get $cells $unit] \
        [count_of $flops $unit] [count_of $macros $unit] [dict get $area $unit] $slack [count_of $failing $unit]]
    incr total_cells [dict get $cells $unit]
    incr total_flops [count_of $flops $unit]
}
puts $handle [format "%-16s %8d %8d" total $total_cells $total_flops]
close $handle
puts "synth: $total_cells cells, $total_flops flops"

# Write each unit's worst path
set handle [open $out/slack_by_unit.txt w]
foreach unit [lsort [dict keys $worst_pin]] {
    puts $handle [format "%-16s %10.1f ps  %s" $unit [dict get $worst $unit] [get_full_name [dict get $worst_pin $unit]]]
}
close $handle
foreach unit [lsort [dict keys $worst_pin]] {
    report_checks -to [dict get $worst_pin $unit] >> $out/slack_by_unit.txt
}
