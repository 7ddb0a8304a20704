# A stage's database as DEF, and as a netlist without taps where asked

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_ODB) 2_floorplan.sdc
write_def $::env(EXPORT_DEF)
if {[info exists ::env(EXPORT_NETLIST)]} {
    write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(EXPORT_NETLIST)
}
