# Before the route stage's global route: the router's settings, then power recovery with a margin

source $::env(GLOBAL_ROUTE_SETTINGS)

# The flow scripts' recovery takes no setup margin and gives the slack back down to the repair's
# own allowance (10.3 ps at 909 ps on release 1.7's layout). With a 15 ps margin it kept 19.6 ps
# there and took the SLVT share from 6.79% to 3.92%. Where the repairs left less than the margin,
# the recovery keeps what they left, since a margin above it makes the repair take itself back.
proc ::recover_power_helper {} {
    if {$::env(RECOVER_POWER) == 0} {
        return
    }
    with_output_to_variable text { report_worst_slack -max -digits 3 }
    if {![regexp {worst slack max ([-0-9.]+)} $text -> worst]} {
        error "power recovery: no worst slack in '$text'"
    }
    set margin [expr {max(0.0, min($::env(RECOVER_POWER_SETUP_MARGIN), $worst))}]
    puts [format "power recovery: worst slack %.3f, setup margin %.3f" $worst $margin]
    repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $margin -verbose
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
