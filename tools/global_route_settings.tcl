# laypnr settings of the route stage, read before its global route

source [file join [file dirname [info script]] global_route_estimates.tcl]

# Hold repair of the ends under the margin alone (HOLD_REPAIR_TOOL_OPTIONS)
# In release 1.6 this stage found 94 ends under its 10 ps and padded 618 pins, most of them port
# and scan-in ends with 10 to 30 ps at the fast corner, which came out at 15 to 40 ps: 835 buffers,
# where the ends under the margin alone took 121. The flow scripts' helper passes no options of
# its own, so it is wrapped here, for this stage alone.
rename ::repair_timing_helper ::stage_repair_timing_helper
proc ::repair_timing_helper {args} {
    ::stage_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_TOOL_OPTIONS)
}
