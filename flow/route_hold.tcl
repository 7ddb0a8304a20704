# After detailed route: hold repair on extracted wires, then an incremental route

# Routed clock nets shift some scan links' hold by up to 14 ps against the global-route estimate,
# so the last hold pass runs on extracted parasitics, as sign-off reads them.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

# Extraction
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_worst_slack -min -digits 3

# Connections and places before repair
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
}

# Hold repair
# HOLD_REPAIR_TOOL_OPTIONS (tools/) keeps the repair to the ends under the margin. Without it,
# release 1.6 put 256 buffers on 230 pins here for 8 ends under the margin.
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_TOOL_OPTIONS) -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# Slew on the routed wires
# A hold buffer sized on estimated wires drove one routed net 7 ps over the slew limit at the slow
# corner, so the limits are repaired here as well, with a margin for the sign-off's derates.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
detailed_placement

# Wires of every net whose pins changed or moved go, so the router draws them again
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
    if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] eq $pins} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rewired
}
puts "route hold: $rewired nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args

# Slack on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
