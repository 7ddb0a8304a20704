# Pin sides, from the macros that the floorplan placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "pins: no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc macro_edges {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] == 0} {
        error "pins: no macro matches $pattern"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu)}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu)}]]
}

# West: host front end and test, above the staging banks, or along the whole edge with none there
set staging_top [lindex [macro_edges u_staging_buffer.*] 1]
set west_bottom [expr {$::env(STAGING_ARRANGEMENT) in {all_east single_east} ? 2.0 : $staging_top + 2.0}]
set_io_pin_constraint -region "left:$west_bottom-$die_height" \
    -pin_names [port_names {host_* scan_* test_mode}]

# North: clock and reset in the middle, the map port east of them
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region "top:[expr {$middle - 5.0}]-[expr {$middle + 5.0}]" \
    -pin_names [port_names {clk rst_n}]
proc macro_span {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lefts {}
    set rights {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend lefts [expr {[[$inst getBBox] xMin] / double($dbu)}]
            lappend rights [expr {[[$inst getBBox] xMax] / double($dbu)}]
        }
    }
    return [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::max {*}$rights]]
}
if {$::env(MAP_PINS) eq "between"} {
    # Between the map cache and the descriptor queue, where no macro stands under the pins
    set from [expr {[lindex [macro_span u_map_cache.*] 1] + 2.0}]
    set to [expr {[lindex [macro_span u_descriptor_queue.*] 0] - 2.0}]
    set_io_pin_constraint -region "top:$from-$to" -pin_names [port_names {map_*}]
} else {
    set_io_pin_constraint -region "top:[expr {$middle + 5.0}]-[expr {$die_width - 2.0}]" \
        -pin_names [port_names {map_*}]
}

# East: compression engine, below the descriptor queue, or above the staging macros where they
# reach the east edge
if {$::env(STAGING_ARRANGEMENT) in {all_east single_east}} {
    set_io_pin_constraint -region "right:[expr {$staging_top + 2.0}]-[expr {$die_height - 2.0}]" \
        -pin_names [port_names {eng_*}]
} else {
    set queue_bottom [lindex [macro_edges u_descriptor_queue.*] 0]
    set_io_pin_constraint -region "right:2.0-[expr {$queue_bottom - 2.0}]" \
        -pin_names [port_names {eng_*}]
}
