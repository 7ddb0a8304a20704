# SRAM clock pins in an OpenROAD session: their slew against a limit, or their clock arrival
# against the registers' mean

proc fail {text} {
    puts "SRAM CLOCK FAIL: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc number {name} {
    set value [setting $name]
    if {![string is double -strict $value]} {
        fail "$name must be a number, not '$value'"
    }
    return $value
}

# Inputs
set step [setting SRAM_CLOCK_STEP]
if {$step ni {slew arrival}} {
    fail "SRAM_CLOCK_STEP must be slew or arrival, not '$step'"
}
set corner [setting SRAM_CLOCK_CORNER]
set libs [setting SRAM_CLOCK_LIBS]
set layout [setting SRAM_CLOCK_LAYOUT]
set sdc [setting SRAM_CLOCK_SDC]
set spef [setting SRAM_CLOCK_SPEF none]
set masters [setting SRAM_CLOCK_MACROS]
set expected_pins [number SRAM_CLOCK_PINS]
set clock_name [setting SRAM_CLOCK_CLOCK clk]
if {$step eq "slew"} {
    set slew_limit_ps [number SRAM_CLOCK_SLEW_LIMIT_PS]
} else {
    set lead_ps [number SRAM_CLOCK_LEAD_PS]
    set tolerance_ps [number SRAM_CLOCK_TOLERANCE_PS]
}

set inputs [concat $libs [list $layout $sdc]]
if {$spef ne "none"} {
    lappend inputs $spef
}
if {[file extension $layout] eq ".v"} {
    set lefs [setting SRAM_CLOCK_LEFS]
    set top [setting SRAM_CLOCK_TOP]
    lappend inputs {*}$lefs
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Design
# The kit's cells carry timing groups on output pins, which the timer warns about by the thousand.
suppress_message STA 1212
if {[catch {
    switch -- [file extension $layout] {
        .odb {
            foreach lib $libs {
                read_liberty $lib
            }
            read_db $layout
        }
        .v {
            foreach lef $lefs {
                read_lef $lef
            }
            foreach lib $libs {
                read_liberty $lib
            }
            read_verilog $layout
            link_design $top
        }
        default {
            error "$layout is neither .odb nor .v"
        }
    }
    if {$spef ne "none"} {
        read_spef $spef
    }
    # Port delays in the constraints count from the registers' mean arrival on a built tree.
    set ::clock_tree_built 1
    read_sdc $sdc
} message]} {
    fail "reading the design: $message"
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    fail "no clock $clock_name in $sdc"
}
set_propagated_clock [all_clocks]
set time_ps [expr {[sta::time_ui_sta 1] * 1e12}]

# Macro clock pins
set sram_pins {}
foreach master $masters {
    set clock_ports {}
    foreach port [get_lib_pins -quiet */$master/*] {
        if {[get_property $port is_clock]} {
            lappend clock_ports [get_property $port name]
        }
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        foreach port [lsort -unique $clock_ports] {
            lappend sram_pins [get_pins [get_full_name $cell]/$port]
        }
    }
}
if {[llength $sram_pins] != $expected_pins} {
    fail "[llength $sram_pins] macro clock pins on $masters, $expected_pins expected"
}

# Parasitics of every macro clock net
if {$spef ne "none"} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> driver]} {
            dict set unannotated $driver 1
        }
    }
    foreach pin $sram_pins {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        foreach driver $drivers {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                fail "no parasitics in $spef for the clock net of [get_full_name $pin]"
            }
        }
    }
    set parasitics "from [file tail $spef]"
} else {
    set parasitics "none"
}
puts "corner $corner: [llength $libs] Liberty files, layout [file tail $layout], parasitics $parasitics"

proc master_of {pin} {
    get_property [get_cells -of_objects $pin] ref_name
}

# Slew
if {$step eq "slew"} {
    set worst_pin ""
    set worst_ps -1.0
    set over 0
    foreach pin $sram_pins {
        set name [get_full_name $pin]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
            fail "no slew at $name (rise '$rise', fall '$fall')"
        }
        set rise_ps [expr {$rise * $time_ps}]
        set fall_ps [expr {$fall * $time_ps}]
        set slew_ps [expr {max($rise_ps, $fall_ps)}]
        puts [format "slew %-46s %-20s rise %6.1f ps  fall %6.1f ps" $name [master_of $pin] $rise_ps $fall_ps]
        if {$slew_ps > $slew_limit_ps} {
            incr over
        }
        if {$slew_ps > $worst_ps} {
            set worst_ps $slew_ps
            set worst_pin $name
        }
    }
    if {$over > 0} {
        fail [format "worst slew %.1f ps at %s, over the limit of %s ps (%d of %d macro clock pins over)" \
                  $worst_ps $worst_pin $slew_limit_ps $over [llength $sram_pins]]
    }
    puts [format "SRAM CLOCK PASSED: %d macro clock pins, worst slew %.1f ps at %s (limit %s ps)" \
              [llength $sram_pins] $worst_ps $worst_pin $slew_limit_ps]
    exit 0
}

# Rising clock arrival at a pin in ps. The derates pull early and late apart, so the arrival is
# taken midway between them, where the clock tree stage aims the SRAM clocks.
proc rise_arrival_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set sum 0.0
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || [[$path start_path] edge] ne "^"} {
            return ""
        }
        set sum [expr {$sum + [$path arrival]}]
    }
    return [expr {$sum / 2.0 * 1e12}]
}

proc on_clock {pin clock_name} {
    expr {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]}
}

sta::find_timing 1

# Registers' mean
set register_arrivals {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    set arrival [rise_arrival_ps $pin]
    if {$arrival eq ""} {
        fail "no rising $clock_name arrival at [get_full_name $pin]"
    }
    lappend register_arrivals $arrival
}
if {[llength $register_arrivals] == 0} {
    fail "no flip-flop clock pin on $clock_name"
}
set mean_ps [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "registers: %d flip-flop clock pins on %s, mean rising arrival %.1f ps (least %.1f, most %.1f)" \
          [llength $register_arrivals] $clock_name $mean_ps \
          [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]

# Lead of each macro clock pin
set worst_pin ""
set worst_ps -1.0
set outside 0
foreach pin $sram_pins {
    set name [get_full_name $pin]
    if {![on_clock $pin $clock_name]} {
        fail "$clock_name does not reach $name"
    }
    set arrival [rise_arrival_ps $pin]
    if {$arrival eq ""} {
        fail "no rising $clock_name arrival at $name"
    }
    set lead [expr {$mean_ps - $arrival}]
    set deviation [expr {$lead - $lead_ps}]
    puts [format "arrival %-46s %-20s %6.1f ps  lead %6.1f ps  %+6.1f ps from plan" \
              $name [master_of $pin] $arrival $lead $deviation]
    if {abs($deviation) > $tolerance_ps} {
        incr outside
    }
    if {abs($deviation) > $worst_ps} {
        set worst_ps [expr {abs($deviation)}]
        set worst_pin $name
        set worst_lead $lead
    }
}
puts [format "SRAM CLOCK LEAD: worst lead %.1f ps at %s, %.1f ps from the planned %s ps, %d of %d pins outside the %s ps tolerance (reported, not judged)" \
          $worst_lead $worst_pin $worst_ps $lead_ps $outside [llength $sram_pins] $tolerance_ps]
