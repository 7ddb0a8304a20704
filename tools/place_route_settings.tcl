# laypnr settings of the clock-tree stage, the first of them kept in the database from then on

# laypnr's repairs buffer nets against crosstalk by default, which no limit of ours asks for and
# which cost a large block thousands of buffers and overflow. Turn those cures off.
set_signoff_parts -noise_cures 0

# Hold repair of the ends under the margin alone (HOLD_REPAIR_TOOL_OPTIONS), as at the route stage.
# On release 1.7's tree the stage's repair also padded 137 ends that met its 10 ps, from 10 to 20 ps
# up to 26 to 40 ps. Replayed on that tree it put 896 buffers in without the option and 744 with it.
# The flow scripts' helper passes no options of its own, so it is wrapped for this stage alone.
if {[info commands ::stage_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stage_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stage_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_TOOL_OPTIONS)
    }
}
