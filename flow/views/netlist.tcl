# Routed netlist, without and with supply pins

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# Taps, decaps and fillers have no function, so the plain netlist leaves them out. The netlist
# with supply pins keeps every cell, so that it matches the layout.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_POWER_NETLIST)
