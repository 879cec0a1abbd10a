# Threshold flavour share of a netlist or DEF

set limit_pct 32.0
set flavours {SL SLVT L LVT R RVT SRAM SRAM}

# Taps, fill and decap carry no logic, so they would only dilute the share
set physical_only {TAPCELL_* FILLER* DECAP*}

proc fail {message} {
    puts stderr "vt_share: error: $message"
    exit 2
}

proc masters_of_verilog {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text "" text
    set masters {}
    foreach {whole master} [regexp -all -inline {(?:^|[;\s])([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
        if {$master in {module macromodule}} continue
        lappend masters $master
    }
    return $masters
}

proc masters_of_def {text} {
    if {![regexp {\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS} $text -> section]} {
        fail "no COMPONENTS section"
    }
    return [lmap {whole instance master} [regexp -all -inline -- {-\s+(\S+)\s+(\S+)} $section] { set master }]
}

proc share {file} {
    global flavours physical_only limit_pct
    if {![file readable $file]} { fail "cannot read $file" }
    puts "vt_share: reading $file"
    set handle [open $file r]
    set text [read $handle]
    close $handle
    if {[regexp {(?n)^\s*DESIGN\s+\S+\s*;} $text]} {
        set masters [masters_of_def $text]
    } elseif {[regexp {\mmodule\M} $text]} {
        set masters [masters_of_verilog $text]
    } else {
        fail "$file is neither Verilog nor DEF"
    }

    # Count cells by flavour suffix
    foreach {suffix name} $flavours { set count($suffix) 0 }
    set skipped 0
    set other {}
    foreach master $masters {
        if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> suffix]} {
            set physical 0
            foreach pattern $physical_only {
                if {[string match $pattern $master]} { set physical 1 }
            }
            if {$physical} {
                incr skipped
            } else {
                incr count($suffix)
            }
        } else {
            dict incr other $master
        }
    }
    set total 0
    foreach {suffix name} $flavours { incr total $count($suffix) }
    if {$total == 0} { fail "$file holds no standard cells" }

    # Report
    puts [format "%-8s %8s %7s" flavour cells share]
    foreach {suffix name} $flavours {
        puts [format "%-8s %8d %6.2f%%" $name $count($suffix) [expr {100.0 * $count($suffix) / $total}]]
    }
    puts [format "%-8s %8d" total $total]
    if {$skipped} { puts "vt_share: $skipped taps, fill and decap cells left out" }
    dict for {master number} $other { puts "vt_share: $number instances of $master (no flavour) left out" }

    set slvt [expr {100.0 * $count(SL) / $total}]
    if {$slvt > $limit_pct} {
        puts [format "vt_share: FAIL SLVT is %.2f%% of cells, above %.0f%%" $slvt $limit_pct]
        return 1
    }
    puts [format "vt_share: PASS SLVT is %.2f%% of cells, at most %.0f%%" $slvt $limit_pct]
    return 0
}

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh vt_share.tcl NETLIST_OR_DEF ..."
    exit 2
}
set failed 0
set status [catch {
    foreach file $argv {
        if {[share $file]} { set failed 1 }
    }
} result options]
if {$status == 1} {
    puts stderr [dict get $options -errorinfo]
    fail "internal fault"
}
exit $failed
