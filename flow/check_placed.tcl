# Checks of the placed design in one mode: constraints, endpoints, macros, supplies

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set failures {}

proc fail {text} {
    puts "FAIL: $text"
    lappend ::failures $text
}

# Every object query in the constraints must find something, pattern by pattern
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter -hsc}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {[llength [::strict_COMMAND -quiet {*}$options $pattern]] == 0} {
                fail "[info script]: COMMAND $pattern matches nothing"
            }
        }
        if {[llength $patterns] == 0} {
            set found [::strict_COMMAND {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                fail "[info script]: COMMAND $args matches nothing"
            }
            return $found
        }
        return [::strict_COMMAND -quiet {*}$options $patterns]
    }]
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $sdc
estimate_parasitics -placement

# Endpoints and clocks
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -multiple_clock
}
puts $report
foreach line [split $report \n] {
    if {[string match Warning* $line]} {
        fail "$mode: $line"
    }
}

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Placement, macros included
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        # Macros sit on their pins' routing tracks, which the rows' grid does not share,
        # so the manufacturing grid is the rule here.
        set grid [[ord::get_db_tech] getManufacturingGrid]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != $::env(CHECK_MACRO_COUNT)} {
        fail "[llength $macros] macros placed, expected $::env(CHECK_MACRO_COUNT) memories and the sensor"
    }

    # Supplies
    foreach net {VDD VSS VDD_SENSOR VSS_SENSOR} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "check_power_grid $net: $message"
        }
    }

    # Figures: cells, and setup at the slow corner with the clock ideal
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            incr cells
        }
    }
    puts "FIGURE placed_cells $cells"
    puts "FIGURE worst_setup_slack_ps [worst_slack -max -corner slow]"
    puts "FIGURE total_negative_slack_ps [total_negative_slack -max -corner slow]"
    report_checks -path_delay max -corner slow -group_path_count 3 -format full
}

if {[llength $failures] > 0} {
    puts "CHECKS FAILED in $mode: [llength $failures]"
    exit 1
}
puts "CHECKS PASSED in $mode"
