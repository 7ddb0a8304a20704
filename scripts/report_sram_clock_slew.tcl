# Clock-pin slew of every macro clock pin at one corner, for the clock-tree record. A report, not a
# check: it prints each pin's rising and falling slew and judges nothing.
#
# Inputs (environment): SLEW_LIBS (Liberty views of the corner), SLEW_ODB (a routed database, such
# as the one that sign-off writes), SLEW_SPEF (parasitics of the corner), SLEW_SDC (constraints of
# the mode). Run with openroad -no_init -exit.

foreach name {SLEW_LIBS SLEW_ODB SLEW_SPEF SLEW_SDC} {
    if {![info exists ::env($name)]} {
        puts "SRAM CLOCK SLEW ERROR: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(SLEW_LIBS) [list $::env(SLEW_ODB) $::env(SLEW_SPEF) $::env(SLEW_SDC)]] {
    if {![file exists $path]} {
        puts "SRAM CLOCK SLEW ERROR: $path not found"
        exit 1
    }
}

foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        puts [format "slew %-48s %-22s rise %6.1f ps fall %6.1f ps" [get_full_name $pin] [$master getName] $rise $fall]
        incr pins
    }
}
if {$pins == 0} {
    puts "SRAM CLOCK SLEW ERROR: no macro clock pin found"
    exit 1
}
puts "SRAM CLOCK SLEW: $pins macro clock pins"
