# Equivalence of a netlist with the RTL

# Take the arguments
if {[llength $argv] < 5} {
    puts stderr "usage: tclsh equiv.tcl NETLIST OUT_DIR TECH_TCL HINTS_DIR|- RTL_FILE ..."
    exit 2
}
lassign $argv netlist out tech hints
set rtl_files [lrange $argv 4 end]
set top scg
set synth [expr {[info exists env(SYNTH)] ? $env(SYNTH) : "gatesyn"}]
set equiv [expr {[info exists env(EQUIV)] ? $env(EQUIV) : "eqcheck"}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set budget [expr {[info exists env(EQUIV_BUDGET_S)] ? $env(EQUIV_BUDGET_S) : 3600}]

proc say {text} { puts "equiv: $text"; flush stdout }

proc real_path {path} {
    set path [file normalize $path]
    while {[file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

# Start afresh; the checker refuses links, so work in the real path with inputs one folder below
file mkdir $out
file delete -force $out/in $out/job.yaml $out/eqcheck.log $out/report.json
file mkdir $out/in
set work [real_path $out]
say "working in $work"

source $tech
set libraries [lmap path [concat $tech_cell_libs(slow) $tech_macro_libs(slow)] { real_path $path }]

# Write the reference without the scan outputs
set reference [list {*}$synth ref --top $top --ignore-assertions --remove-port scan_out \
    --findings $work/in/ref.found -o $work/in/ref.v]
foreach library $libraries { lappend reference --lib $library }
if {[info exists env(ROB_DEPTH)] && $env(ROB_DEPTH) ne ""} { lappend reference -G ROB_DEPTH=$env(ROB_DEPTH) }
say "writing the reference from [llength $rtl_files] RTL files"
exec {*}$reference {*}$rtl_files >@ stdout 2>@ stderr

# Take an x of the reference as free only where the findings show one
set golden_x free
set handle [open $work/in/ref.found r]
set findings [read $handle]
close $handle
foreach line [split $findings \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        say "reference finding: $line"
        set golden_x dont_care
    }
}

# Copy the netlist without the scan outputs
set handle [open $netlist r]
set text [read $handle]
close $handle
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> ports]} {
    say "FAIL no module $top in $netlist"
    exit 1
}
set port_list [string range $text {*}$ports]
set kept [lmap port [split $port_list ,] { if {[string trim $port] eq "scan_out"} continue; string trim $port }]
if {[llength $kept] == [llength [split $port_list ,]]} {
    say "FAIL $netlist has no port scan_out"
    exit 1
}
set text [string replace $text {*}$ports [join $kept ", "]]
if {![regsub {\moutput\s*(\[[^\]]*\])?\s*scan_out\s*;} $text {wire \1 scan_out;} text]} {
    say "FAIL $netlist does not declare scan_out as an output"
    exit 1
}
set handle [open $work/in/net.v w]
puts -nonewline $handle $text
close $handle
say "copied $netlist without scan_out"

# Bring the synthesis stages along as hints
set hint_list {}
if {$hints ne "-"} {
    file copy $hints $work/in/stages
    set hint_list "'in/stages'"
}

# Fill in the job
set handle [open [file join [file dirname [info script]] equiv.job.in] r]
set job [read $handle]
close $handle
set job [string map [list \
    @TOP@ $top \
    @LIBERTY@ [join [lmap path $libraries { format '%s' $path }] ", "] \
    @GOLDEN_X@ $golden_x \
    @HINTS@ $hint_list \
    @BUDGET@ $budget \
    @THREADS@ $threads] $job]
set handle [open $work/job.yaml w]
puts -nonewline $handle $job
close $handle

# Run the check; only exit 0 is a proof
say "running the equivalence check, budget $budget s"
cd $work
set status [catch {exec {*}$equiv --config job.yaml >@ stdout 2>@ stderr} result options]
set code 0
if {$status} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
        set code [lindex $error_code 2]
    } else {
        say "FAIL the checker did not run: $result"
        exit 1
    }
}
set meaning [dict create 0 "equivalent" 1 "not equivalent" 2 "no answer" 3 "the netlist was refused" \
    4 "the job, a library or the reference was refused" 5 "the checker could not run"]
set verdict [expr {[dict exists $meaning $code] ? [dict get $meaning $code] : "unknown exit"}]
if {$code != 0} {
    say "FAIL $netlist: $verdict (exit $code), see $work/eqcheck.log"
    exit 1
}
say "PASS $netlist is equivalent to the RTL (exit 0)"
