# Ports of the hand-off views against the routed netlist; exits 1 on any miss

set failures 0
proc fail {text} {
    if {$::failures < 20} {
        puts "FAIL: $text"
    }
    incr ::failures
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set views $::env(VIEW_DIR)
set supplies {VDD VSS VDD_SENSOR VSS_SENSOR}
set libraries [lmap corner $::env(VIEW_CORNERS) {file join $views resolver_$corner.lib}]
set files [list resolver.gds resolver.lef resolver.v resolver_power.v resolver.spef resolver_func.sdc resolver_shift.sdc]
foreach name $files {
    set path [file join $views $name]
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}
foreach path $libraries {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}
if {$failures} {
    puts "VIEWS CHECK FAILED"
    exit 1
}

# Netlist ports, bit by bit
set ports [dict create]
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+);} \
        [read_text [file join $views resolver.v]]] {
    if {$range eq ""} {
        dict set ports $name $direction
        continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
if {[dict size $ports] == 0} {
    fail "no ports in the netlist"
}
puts "netlist: [dict size $ports] signal ports"

set power_ports [regexp -all -inline -line {^\s*inout\s+(\w+);} [read_text [file join $views resolver_power.v]]]
foreach supply $supplies {
    if {"$supply" ni $power_ports} {
        fail "resolver_power.v: no supply port $supply"
    }
}

# LEF pins
set lef_pins [dict create]
set lef_supplies {}
set pin ""
foreach line [split [read_text [file join $views resolver.lef]] \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set layers {}
    } elseif {$pin ne "" && [regexp {^    DIRECTION (\w+)} $line -> direction]} {
        set direction [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^    USE (\w+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\w+)} $line -> layer]} {
        lappend layers $layer
    } elseif {$pin ne "" && [regexp {^  END } $line]} {
        if {$use in {POWER GROUND}} {
            lappend lef_supplies $pin
            if {"M9" ni $layers} {
                fail "resolver.lef: supply pin $pin has no shape on M9"
            }
        } else {
            dict set lef_pins $pin $direction
        }
        set pin ""
    }
}
puts "resolver.lef: [dict size $lef_pins] signal pins, supplies [lsort $lef_supplies]"
foreach supply $supplies {
    if {$supply ni $lef_supplies} {
        fail "resolver.lef: no supply pin $supply"
    }
}
dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
        fail "resolver.lef: no pin $name"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        fail "resolver.lef: $name is [dict get $lef_pins $name], the netlist has $direction"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name]} {
        fail "resolver.lef: pin $name is no port of the netlist"
    }
}

# Liberty pins, with their direction and the clock
foreach path $libraries {
    set lib_pins [dict create]
    set pin ""
    set clock 0
    set arcs 0
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && ![dict exists $lib_pins $pin] && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set lib_pins $pin $direction
        } elseif {$pin eq "clk" && [regexp {^\s*clock\s*:\s*true} $line]} {
            set clock 1
        } elseif {[regexp {related_pin\s*:\s*"clk"} $line]} {
            incr arcs
        }
    }
    set name [file tail $path]
    puts "$name: [dict size $lib_pins] pins, $arcs timing groups related to clk"
    if {!$clock} {
        fail "$name: clk is no clock pin"
    }
    if {$arcs == 0} {
        fail "$name: no timing related to clk"
    }
    dict for {port direction} $ports {
        if {![dict exists $lib_pins $port]} {
            fail "$name: no pin $port"
        } elseif {[dict get $lib_pins $port] ne $direction} {
            fail "$name: $port is [dict get $lib_pins $port], the netlist has $direction"
        }
    }
    foreach port [dict keys $lib_pins] {
        if {![dict exists $ports $port]} {
            fail "$name: pin $port is no port of the netlist"
        }
    }
}

if {$failures} {
    puts "VIEWS CHECK FAILED: $failures misses"
    exit 1
}
puts "VIEWS CHECK PASSED"
