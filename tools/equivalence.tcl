#!/usr/bin/env tclsh
# Equivalence of a placed netlist with the RTL (gatesyn ref, eqcheck), with scan held off
#   equivalence.tcl WORK NETLIST STAGES "LIBERTY FILES" RTL_FILE...
# EQUIVALENCE_DEFINES names the design's defines (the derivative W256's).

lassign $argv work netlist stages libraries
set libraries [lmap library $libraries { file normalize $library }]
set sources [lrange $argv 4 end]
set top resolver
set threads [expr {[info exists env(TOOL_THREADS)] ? $env(TOOL_THREADS) : 4}]

# eqcheck refuses a path through a link and inputs in its own folder
set work [exec realpath -m $work]
file delete -force $work
file mkdir [file join $work in]

# Reference from the RTL, without the scan outputs that the stitched chains drive
set libraries_args {}
foreach library $libraries {
    lappend libraries_args --lib $library
}
set defines {}
if {[info exists env(EQUIVALENCE_DEFINES)]} {
    foreach name $env(EQUIVALENCE_DEFINES) {
        lappend defines -D $name
    }
}
exec gatesyn ref --top $top {*}$libraries_args --remove-port scan_out {*}$defines \
    -o [file join $work in reference.v] {*}$sources >@ stdout 2>@ stderr

# The netlist's scan outputs become inner wires
set file [open $netlist]
set text [read $file]
close $file
if {![regsub {(module\s+\w+\s*\([^;]*?),\s*scan_out\s*(\)|,)} $text {\1\2} text] ||
    ![regsub {\n\s*output\s+\[15:0\]\s+scan_out\s*;} $text "\n wire \[15:0\] scan_out;" text]} {
    puts stderr "equivalence: no scan_out port in $netlist"
    exit 4
}
set file [open [file join $work in netlist.v] w]
puts -nonewline $file $text
close $file
file copy $stages [file join $work in stages]

# Job: several clocks (gates, the sensor divider), so the control rule is off
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
close $job

# Only exit 0 is a proof
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    puts stderr "equivalence: eqcheck ended with $code"
    exit [expr {$code eq "" ? 5 : $code}]
}
