# Before the clock tree: clock wire values and the SRAM clock gates

# Place and route settings that are kept in the database
if {[info exists ::env(PLACE_ROUTE_SETTINGS)] && $::env(PLACE_ROUTE_SETTINGS) ne ""} {
    source $::env(PLACE_ROUTE_SETTINGS)
}

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer M5

# SRAM clock gates come off the clock net here, so the builder does not put the macros on a tree
# of their own that runs ahead of the registers. cts.tcl hangs the gates on the register tree
# afterwards. Each gate drives one macro clock pin, so it moves next to that pin and gets the
# stronger SRAM_CLOCK_GATE_CELL. The descriptor queue's gates go into the full rows past the
# macro's end, as its clock buffers do (sram_buffer_point).
proc sram_buffer_point {inst pin_x pin_y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set point [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    foreach pattern $::env(SRAM_CLOCK_BUFFER_OUTSIDE) {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set clearance [expr {round($::env(SRAM_CLOCK_BUFFER_CLEARANCE) * $dbu)}]
        if {[$box yMax] - $pin_y < $pin_y - [$box yMin]} {
            set y [expr {[$box yMax] + $clearance}]
        } else {
            set y [expr {[$box yMin] - $clearance}]
        }
        set point [list [expr {$pin_x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $point
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_sensor"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set gate ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
                set gate [$pin getInst]
            }
        }
        if {$gate eq ""} continue
        lappend ::sram_clock_gates [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
        [$gate findITerm CLK] disconnect
        $gate swapMaster $gate_master
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [sram_buffer_point $inst $pin_x $pin_y] x y
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
    }
}
puts "SRAM clock gates taken off the tree: [llength $::sram_clock_gates]"
if {[llength $::sram_clock_gates] == 0} {
    error "cts_prepare: no SRAM clock gate"
}
detailed_placement
