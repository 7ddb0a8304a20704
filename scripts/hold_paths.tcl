# Hold paths of a stage database, for the hold attribution (scripts/hold_paths.py)
#
# HOLD_STAGE=grt: the clock-tree database routed globally as the route stage does, before its
# repairs, with the route stage's estimates (HOLD_ESTIMATES, empty for those of release 1.5).
# HOLD_STAGE=final: the routed database with its extracted parasitics, and the worst path through
# every hold buffer.

proc fail {text} {
    puts "HOLD PATHS FAIL: $text"
    exit 1
}

foreach name {HOLD_STAGE HOLD_REPORT HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(HOLD_STAGE) eq "grt"} {
    load_design 4_cts.odb 4_cts.sdc
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(HOLD_REPORT).congestion
    set_propagated_clock [all_clocks]
    if {[info exists ::env(HOLD_ESTIMATES)] && $::env(HOLD_ESTIMATES) ne ""} {
        source $::env(HOLD_ESTIMATES)
    }
    estimate_parasitics -global_routing
} elseif {$::env(HOLD_STAGE) eq "final"} {
    load_design 6_final.odb 6_final.sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
} else {
    fail "HOLD_STAGE is $::env(HOLD_STAGE), not grt or final"
}

# Paths at the fast corner
set options [list -path_delay min -corner fast -format full_clock_expanded -digits 2 \
    -group_path_count 100000 -endpoint_path_count 1]
if {$::env(HOLD_STAGE) eq "final"} {
    # Every hold buffer, not only those on the worst path into each end
    lappend options -endpoint_path_count 50 -unique_paths_to_endpoint
}
if {$::env(HOLD_STAGE) eq "grt"} {
    lappend options -slack_max $::env(HOLD_MARGIN)
} else {
    set holds [get_cells -quiet hold*]
    if {[llength $holds] == 0} {
        fail "no hold buffer in the layout"
    }
    lappend options -through [get_pins -of_objects $holds -filter "direction == input"]
}
with_output_to_variable text { report_checks {*}$options }
set stream [open $::env(HOLD_REPORT) w]
puts $stream $text
close $stream
puts "HOLD PATHS: $::env(HOLD_STAGE) paths written to $::env(HOLD_REPORT)"
