# Clock arrival at the registers on port paths, in an OpenROAD session

proc fail {text} {
    puts "CLOCK SKEW FAIL: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# Inputs
set lefs [setting CHECK_LEFS]
set libs [setting CHECK_LIBS]
set sdc [setting CHECK_SDC]
set layout [setting CHECK_LAYOUT]
set top [setting CHECK_TOP]
set clock_name [setting CHECK_CLOCK clk]
set percent_limit [setting CHECK_SKEW_PERCENT 5]
set absolute_limit_ps [setting CHECK_SKEW_PS 30]
set spef [setting CHECK_SPEF none]
set rc_script [setting CHECK_RC_SCRIPT none]

foreach path [concat $lefs $libs [list $sdc $layout]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    switch -- [file extension $layout] {
        .def {
            read_def $layout
        }
        .v {
            read_verilog $layout
            link_design $top
        }
        default {
            error "$layout is neither .def nor .v"
        }
    }
    read_sdc $sdc
} message]} {
    fail "reading the design: $message"
}

# Parasitics: extracted if given, else estimated from placement, else none (a bare netlist)
if {$spef ne "none"} {
    if {[catch {read_spef $spef} message]} {
        fail "reading $spef: $message"
    }
    set parasitics "from [file tail $spef]"
} elseif {[file extension $layout] eq ".def"} {
    if {$rc_script eq "none" || [catch {source $rc_script; estimate_parasitics -placement} message]} {
        fail "no wire RC to estimate parasitics from placement: set CHECK_RC_SCRIPT"
    }
    set parasitics "estimated from placement"
} else {
    set parasitics "none"
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    fail "no clock $clock_name in $sdc"
}
set_propagated_clock [all_clocks]
set period_ps [expr {[get_property $clock period] * [sta::time_ui_sta 1] * 1e12}]
set limit_ps [expr {max($percent_limit * $period_ps / 100.0, $absolute_limit_ps)}]

set clock_ports {}
foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
}

# Arrival of the clock's rising edge at a register's clock pin, in ps
proc rise_arrival_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# Ports timed against the clock, from the constraints as the timer holds them
set constraints [file join [setting CHECK_WORK] check_clock_skew.sdc]
file mkdir [file dirname $constraints]
write_sdc -no_timestamp $constraints
set timed_inputs {}
set timed_outputs {}
set handle [open $constraints]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} {
        continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> delay_clock ports]} {
        fail "unparsed constraint: $line"
    }
    if {$delay_clock eq $clock_name} {
        lappend timed_${direction}s {*}$ports
    }
}
close $handle
set timed_inputs [lsort -unique $timed_inputs]
set timed_outputs [lsort -unique $timed_outputs]

proc register_clock_pins {instance} {
    set found {}
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            lappend found $pin
        }
    }
    return $found
}

# First registers of each input port and last registers of each output port. Clock gates
# that a port enables are no registers here, and the registers behind them are not on the port path.
set registers [dict create]
set clock_pins [dict create]
foreach name $timed_inputs {
    if {$name in $clock_ports} {
        continue
    }
    foreach pin [get_fanout -from [get_ports $name] -endpoints_only -flat -trace_arcs enabled] {
        if {[$pin is_top_level_port]} {
            continue
        }
        foreach clock_pin [register_clock_pins [$pin instance]] {
            dict lappend registers [get_full_name $clock_pin] $name
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
}
foreach name $timed_outputs {
    foreach pin [get_fanin -to [get_ports $name] -startpoints_only -flat -trace_arcs enabled] {
        if {[$pin is_top_level_port] || ![get_property $pin is_register_clock]} {
            continue
        }
        dict lappend registers [get_full_name $pin] $name
        dict set clock_pins [get_full_name $pin] $pin
    }
}
if {[dict size $registers] == 0} {
    fail "no register on a port path: [llength $timed_inputs] inputs and [llength $timed_outputs] outputs have delays on $clock_name"
}

# Spread about the mean
sta::find_timing 1
set arrivals [dict create]
dict for {name pin} $clock_pins {
    set arrival [rise_arrival_ps $pin]
    if {$arrival eq ""} {
        fail "no clock arrival at $name"
    }
    dict set arrivals $name $arrival
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set spread 0.0
foreach value $values {
    set spread [expr {max($spread, abs($value - $mean))}]
}

puts "parasitics: $parasitics"
puts [format "port registers: %d, from %d ports" [dict size $arrivals] \
          [llength [lsort -unique [concat {*}[dict values $registers]]]]]
puts [format "insertion delay: mean %.1f ps, least %.1f ps, most %.1f ps" $mean \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
puts [format "spread from the mean: %.1f ps, limit %.1f ps (%s%% of %.0f ps or %s ps, the larger)" \
          $spread $limit_ps $percent_limit $period_ps $absolute_limit_ps]

# Farthest from the mean
set ranked [lsort -real -decreasing -index 1 [lmap {name value} $arrivals {
    list $name [expr {abs($value - $mean)}] $value
}]]
puts [format "%-60s %10s %10s  %s" "clock pin" "arrival" "from mean" "ports"]
foreach entry [lrange $ranked 0 9] {
    lassign $entry name distance value
    set ports [lsort -unique [dict get $registers $name]]
    set shown [lrange $ports 0 2]
    if {[llength $ports] > 3} {
        lappend shown "+[expr {[llength $ports] - 3}]"
    }
    puts [format "%-60s %10.1f %+10.1f  %s" $name $value [expr {$value - $mean}] [join $shown " "]]
}

if {$spread > $limit_ps} {
    fail [format "port registers spread %.1f ps from their mean, over %.1f ps" $spread $limit_ps]
}
puts [format "CLOCK SKEW PASSED: %d port registers within %.1f ps of their mean (limit %.1f ps)" \
          [dict size $arrivals] $spread $limit_ps]
