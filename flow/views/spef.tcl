# Parasitics of the routed block

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)

# The kit's LEF gives no resistance, so it comes from the platform's layer values. These are in
# Liberty's units, which is why the libraries are read first.
source $::env(VIEW_LAYER_RC)

# Extraction with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_OUTPUT)
