# Rising clock arrival at every register, clock gate and clock buffer of a stage database, at the
# fast corner, for scripts/clock_estimates.py
#
# CLOCK_STAGE=grt: the clock-tree database routed globally as the route stage does, with the
# estimates of CLOCK_ESTIMATES (empty for those of release 1.5 and before). CLOCK_STAGE=final: the
# routed database with its extracted parasitics.

proc fail {text} {
    puts "CLOCK ESTIMATES FAIL: $text"
    exit 1
}

foreach name {CLOCK_STAGE CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(CLOCK_STAGE) eq "grt"} {
    load_design 4_cts.odb 4_cts.sdc
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(CLOCK_REPORT).congestion
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CLOCK_ESTIMATES)] && $::env(CLOCK_ESTIMATES) ne ""} {
        source $::env(CLOCK_ESTIMATES)
    }
    estimate_parasitics -global_routing
} elseif {$::env(CLOCK_STAGE) eq "final"} {
    load_design 6_final.odb 6_final.sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
} else {
    fail "CLOCK_STAGE is $::env(CLOCK_STAGE), not grt or final"
}

set stream [open $::env(CLOCK_REPORT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG)} $master]} {
        set pin_name CLK
    } elseif {[string match BUF* $master]} {
        set pin_name A
    } else {
        continue
    }
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    with_output_to_variable text { report_arrival -scene fast -digits 2 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts $stream "[$inst getName] $master $early"
        incr count
    }
}
close $stream
if {$count == 0} {
    fail "no clock arrival found"
}
puts "CLOCK ESTIMATES: $count clock pins written to $::env(CLOCK_REPORT)"
