#!/usr/bin/env tclsh
# Four-state reset check of resolver on the RTL or a netlist

package require json

proc fail {text} {
    puts "FOUR STATE FAIL: $text"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Arguments
set build_dir ""
set netlist ""
set replacements [dict create]
set arguments $argv
while {[llength $arguments] > 0} {
    set arguments [lassign $arguments argument]
    switch -glob -- $argument {
        --netlist {
            set arguments [lassign $arguments netlist]
        }
        --replace {
            set arguments [lassign $arguments pair]
            if {![regexp {^([^=]+)=(.+)$} $pair -> source copy]} {
                fail "--replace takes SOURCE=COPY, not $pair"
            }
            dict set replacements $source $copy
        }
        -* {
            fail "unknown option $argument"
        }
        default {
            if {$build_dir ne ""} {
                fail "usage: check_four_state.tcl BUILD_DIR \[--netlist FILE\] \[--replace SOURCE=COPY\]"
            }
            set build_dir $argument
        }
    }
}
if {$build_dir eq ""} {
    fail "usage: check_four_state.tcl BUILD_DIR \[--netlist FILE\] \[--replace SOURCE=COPY\]"
}
set simulator [setting CHECK_SIMULATOR]
set timeout [setting CHECK_TIMEOUT]
set root [file normalize [file join [file dirname [info script]] ..]]
set harness [file join $root scripts check_four_state.sv]

# Design sources and defines
set design_file [setting CHECK_DESIGN]
if {[catch {
    set handle [open [file join $root $design_file]]
    set design [json::json2dict [read $handle]]
    close $handle
} message]} {
    fail "cannot read $design_file: $message"
}
set defines {}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    set defines [dict get $design defines]
}
if {[dict get $design top] ne "resolver"} {
    fail "the harness is written for resolver, not [dict get $design top]"
}

# Kit cells that the RTL instantiates have their own models in tb/models. A netlist takes
# every cell from the generated kit models instead, so those are left out there.
set models [lsort [glob -nocomplain -directory [file join $root tb models] *.sv]]
if {[llength $models] == 0} {
    fail "no macro models in tb/models"
}
if {$netlist ne ""} {
    set models [lsearch -all -inline -not $models *_ASAP7_75t_*]
}
set sources [list [file join $root tb sensor_stimulus_pkg.sv]]
if {$netlist eq ""} {
    foreach source [dict get $design files] {
        if {[dict exists $replacements $source]} {
            lappend sources [dict get $replacements $source]
            dict unset replacements $source
        } else {
            lappend sources [file join $root $source]
        }
    }
} else {
    lappend sources {*}[setting CHECK_CELL_MODELS] $netlist
}
lappend sources {*}$models [file join $root views thermal_voltage_sensor.sv] $harness
if {[dict size $replacements] > 0} {
    fail "not among the RTL sources: [dict keys $replacements]"
}

set file_list [file join $build_dir check_four_state.f]
file mkdir $build_dir
set handle [open $file_list w]
foreach define $defines {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*(=\S*)?$} $define]} {
        fail "cannot pass the define '$define' of $design_file"
    }
    puts $handle "+define+$define"
}
foreach source $sources {
    if {![file readable $source]} {
        fail "cannot read $source"
    }
    puts $handle [file normalize $source]
}
close $handle

# Simulation
set command [string map [list @FILES@ $file_list @TOP@ check_four_state] $simulator]
set log [file join $build_dir check_four_state.log]
set status [catch {exec timeout $timeout {*}$command > $log 2>@1} message options]
set handle [open $log]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
    if {[string match "FOUR STATE*" $line]} {
        puts $line
    }
}
set subject [expr {$netlist eq "" ? "the RTL of $design_file" : $netlist}]
if {$status != 0} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq "124"} {
        fail "simulation of $subject timed out after $timeout s (log $log)"
    }
    fail "simulation of $subject exited with an error (log $log)"
}
if {[llength [lsearch -all $lines "FOUR STATE PASS*"]] != 1 || [llength [lsearch -all $lines "FOUR STATE FAIL*"]] != 0} {
    fail "no pass line in the simulation log $log"
}
puts "FOUR STATE PASSED: $subject"
