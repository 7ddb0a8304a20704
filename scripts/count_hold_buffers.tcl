# Hold buffers of a layout, counted by the pin that each chain of them ends on

proc fail {text} {
    puts "HOLD BUFFERS FAIL: $text"
    exit 1
}

foreach name {HOLD_LEFS HOLD_LAYOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(HOLD_LAYOUT)
foreach path [concat $::env(HOLD_LEFS) [list $layout]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {[catch {
    foreach lef $::env(HOLD_LEFS) {
        read_lef $lef
    }
    read_def $layout
} message]} {
    fail "reading the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $layout"
}

# Hold repair names its buffers hold1, hold2 and so on
proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Class of one end pin. A net that ends on pins of several classes counts under the first of
# this list that it reaches.
set classes {sram_input output_port scan_si functional_d other_logic}
set labels {
    sram_input "SRAM inputs"
    output_port "output ports"
    scan_si "scan SI"
    functional_d "functional D"
    other_logic "other logic"
}
proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match fake* [$master getName]] ? "sram_input" : "other_logic"}]
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        switch -- $pin {
            SI {return scan_si}
            D {return functional_d}
        }
    }
    return other_logic
}

# End of each chain: follow hold buffers downstream until a net reaches other loads
proc end_class {inst} {
    global classes
    set seen {}
    set found {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set net [output_net $current]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            lappend found output_port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold $load]} {
                lappend queue $load
            } else {
                lappend found [pin_class $iterm]
            }
        }
    }
    foreach class $classes {
        if {$class in $found} {
            return $class
        }
    }
    return other_logic
}

set counts [dict create]
foreach class $classes {
    dict set counts $class 0
}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    dict incr counts [end_class $inst]
    incr total
}

# Report
puts "hold buffers in $layout"
foreach class {scan_si functional_d other_logic sram_input output_port} {
    puts [format "  %-14s %6d" [dict get $labels $class] [dict get $counts $class]]
}
puts [format "  %-14s %6d" total $total]
puts "instances: [llength [$block getInsts]]"
