#!/usr/bin/env tclsh
# Threshold-voltage mix of a netlist or DEF

proc fail {text} {
    puts "VT MIX FAIL: $text"
    exit 1
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: check_vt_mix.tcl NETLIST.v|LAYOUT.def \[SLVT_PERCENT_LIMIT\]"
}
set path [lindex $argv 0]
set limit [expr {[llength $argv] == 2 ? [lindex $argv 1] : 28.0}]
if {![string is double -strict $limit]} {
    fail "limit $limit is not a number"
}
set macros {}
if {[info exists ::env(CHECK_MACROS)]} {
    set macros $::env(CHECK_MACROS)
}
if {![file readable $path]} {
    fail "cannot read $path"
}
set handle [open $path]
set text [read $handle]
close $handle

# Instance masters
set masters {}
switch -- [file extension $path] {
    .def {
        set start [string first "\nCOMPONENTS " $text]
        set end [string first "\nEND COMPONENTS" $text $start]
        if {$start < 0 || $end < 0} {
            fail "no COMPONENTS section in $path"
        }
        set section [string range $text $start+1 $end]
        if {![regexp {^COMPONENTS\s+([0-9]+)\s*;} $section header declared]} {
            fail "unparsed COMPONENTS header"
        }
        set section [string range $section [string length $header] end]
        foreach entry [lrange [split $section ";"] 0 end-1] {
            set words [regexp -all -inline {\S+} $entry]
            if {[lindex $words 0] ne "-" || [llength $words] < 3} {
                fail "unparsed component: [string trim $entry]"
            }
            lappend masters [lindex $words 2]
        }
        if {[string trim [lindex [split $section ";"] end]] ne ""} {
            fail "unparsed text at the end of COMPONENTS"
        }
        if {[llength $masters] != $declared} {
            fail "COMPONENTS declares $declared and lists [llength $masters]"
        }
    }
    .v {
        regsub -all {/\*.*?\*/} $text " " text
        regsub -all {//[^\n]*} $text " " text
        regsub -all {\(\*.*?\*\)} $text " " text
        set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S}
        set statement {}
        set module_count 0
        foreach token [regexp -all -inline -- $token_pattern $text] {
            if {$token eq "endmodule"} {
                if {[llength $statement] > 0} {
                    fail "unparsed text before endmodule: [lrange $statement 0 20]"
                }
                continue
            }
            if {$token ne ";"} {
                lappend statement $token
                continue
            }
            set keyword [lindex $statement 0]
            if {$keyword eq "module"} {
                incr module_count
                if {$module_count > 1} {
                    fail "more than one module: the netlist must be flat"
                }
            } elseif {$keyword ni {input output inout wire assign}} {
                if {[llength $statement] < 4 || [lindex $statement 2] ne "(" || [lindex $statement end] ne ")"
                    || ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $keyword]} {
                    fail "unparsed statement: [lrange $statement 0 20]"
                }
                lappend masters $keyword
            }
            set statement {}
        }
        if {[llength $statement] > 0} {
            fail "unparsed text at the end: [lrange $statement 0 20]"
        }
        if {$module_count == 0} {
            fail "no module in $path"
        }
    }
    default {
        fail "$path is neither .v nor .def"
    }
}
unset text

# Counts by flavour. Fill, tap and decap cells carry no logic, and their number follows the free
# area left after placement, so they would only dilute the share. Macros have no flavour.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set macro_count 0
foreach master $masters {
    if {[regexp {^(.+)_ASAP7_75t_(R|L|SL|SRAM)$} $master -> base flavour]} {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
            incr physical
        } else {
            dict incr counts $flavour
        }
    } elseif {$master in $macros} {
        incr macro_count
    } else {
        fail "$master is neither a kit cell nor a listed macro"
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    fail "no logic cells in $path"
}

puts [format "%-8s %8s %8s" flavour cells share]
foreach {flavour name} {R RVT L LVT SL SLVT SRAM SRAM} {
    set count [dict get $counts $flavour]
    puts [format "%-8s %8d %7.2f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "left out: $physical fill, tap and decap cells, $macro_count macros"

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    fail [format "SLVT is %.2f%% of %d cells, over the limit of %s%%" $share $total $limit]
}
puts [format "VT MIX PASSED: SLVT %.2f%% of %d cells, limit %s%%" $share $total $limit]
