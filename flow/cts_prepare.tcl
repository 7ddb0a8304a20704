# Before the clock tree: clock wire values and the SRAM clock pins

# Place and route settings that are kept in the database
if {[info exists ::env(PLACE_ROUTE_SETTINGS)] && $::env(PLACE_ROUTE_SETTINGS) ne ""} {
    source $::env(PLACE_ROUTE_SETTINGS)
}

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins come off the clock net here, so the builder does not put the macros on a tree
# of their own that runs ahead of the registers. cts.tcl hangs them on the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_sensor"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] == 0} {
    error "cts_prepare: no SRAM clock pin on clk"
}
