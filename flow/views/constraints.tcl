# Constraints of one mode as applied to the routed block, for tools without the sign-off helper

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# The port budgets then name the register nearest the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEW_OUTPUT)
