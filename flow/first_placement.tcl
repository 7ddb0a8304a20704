# After the first global placement: spare cells, then the scan chains, which take the spare flops
# by location

# The staging write-data registers stand at their bank pins through both global placements
source [file join [file dirname [info script]] write_data_stages.tcl]

# The stock step skips its placement when every pin is already placed, as the pin table places
# them, and would leave the cells at the origin. The same placement then runs here, with the pins.
if {[all_pins_placed] && ![info exists ::env(FLOORPLAN_DEF)]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}

# The flow sources hooks inside a procedure, and the spare cell script's procedures share its
# settings as globals, so it runs at the global level.
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
source [file join [file dirname [info script]] scan_stitch.tcl]
