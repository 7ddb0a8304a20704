# Liberty timing model of the routed block at one corner

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# The constraints measure port budgets from the built tree, which they see only with this set
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name resolver_$::env(VIEW_CORNER) -cell_name resolver $::env(VIEW_OUTPUT)
