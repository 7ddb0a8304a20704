# Synthesis of resolver (gatesyn Tcl)
# Inputs come from the environment, set by tools/tools.mk.

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: LVT first, so flops and clock buffers are LVT and the ps and fF units come from it
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, and the rest follow the platform's own list.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Registers stay one to one with the source, in their own polarity, for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit report: every module kept, so that cells and area come out by unit
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
    set_keep_hierarchy -all
}

# Defines of the design's configuration (the derivative W256's staging macros)
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top resolver {*}$defines $::env(SYNTH_RTL)
link_design resolver
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_verilog -noattr $out/resolver.v

# Reports
report_design_area
report_cell_usage
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_count 5 -digits 1
