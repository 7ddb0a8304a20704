# Synthesis of an ECO patch onto the spare cells' masters (gatesyn Tcl)
# Inputs come from the environment, set by tools/tools.mk.

set out $::env(PATCH_OUT)
set_thread_count 1

foreach lib $::env(PATCH_LIBS) {
    read_liberty $lib
}

# Only the masters that the base layout holds as spares
set_dont_use *
unset_dont_use [split $::env(PATCH_CELLS)]

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
link_design $::env(PATCH_TOP)
read_sdc $::env(PATCH_SDC)

synthesize
write_verilog -noattr $out/patch.v

report_cell_usage
report_worst_slack -max -digits 1
report_checks -path_count 3 -digits 1
