# Cells and standard-cell area of a layout by class, against its synthesized netlist

proc fail {text} {
    puts "CELL CLASSES FAIL: $text"
    exit 1
}

foreach name {CELL_LEFS CELL_LAYOUT CELL_SYNTH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(CELL_LAYOUT)
set netlist $::env(CELL_SYNTH)
foreach path [concat $::env(CELL_LEFS) [list $layout $netlist]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Synthesized netlist: master of each instance. Escaped names lose their backslash, as the
# layout's names do below, so that both spell brackets alike.
set synthesized [dict create]
set modules 0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
        incr modules
    } elseif {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
        dict set synthesized [string map {\\ ""} $name] $master
    }
}
close $file
if {$modules != 1} {
    fail "$netlist holds $modules modules, where a flat netlist holds one"
}
if {[dict size $synthesized] == 0} {
    fail "no instances in $netlist"
}

if {[catch {
    foreach lef $::env(CELL_LEFS) {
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
if {[llength [$block getInsts]] == 0} {
    fail "no instances in $layout"
}
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

# Area of a master named in the synthesized netlist
proc named_area {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "the LEFs hold no master $name of the synthesized netlist"
    }
    master_area $master
}

# A macro clock gate drives a macro pin
proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

# A spare is in use once a patch drives it: a flop whose D leaves the spare tie nets, or a gate
# whose output is connected. Spare flops drive the scan chains in any case.
proc spare_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            return [expr {[string match spare_* [$driver getName]] && [regexp {^TIE(HI|LO)} [[$driver getMaster] getName]]}]
        }
    }
    return 0
}

proc in_use {inst} {
    set master [$inst getMaster]
    if {[regexp {^TIE(HI|LO)} [$master getName]]} {
        return 0
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        return [expr {![spare_tie_net [[$inst findITerm D] getNet]]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
                && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

# Classes in report order, the standard cells first
set standard_classes {
    logic "synthesized logic"
    resized "resized logic"
    flops "flops"
    register_gates "register clock gates"
    macro_gates "macro clock gates"
    clock_tree "clock-tree buffers"
    repair "timing-repair buffers"
    rebuilt "logic rebuilt by timing repair"
    ties "tie cells"
    hold "hold buffers"
    ports "port buffers"
    scan_enable "scan-enable tree"
    spares "spares"
}
set other_classes {
    taps "taps"
    fill "fill and decap"
    macros "SRAM macros"
    sensor "sensor"
}

# Class of one instance, with the part of it that the report lists apart. The order matters:
# names given by the flow's own steps come before the synthesized names.
proc classify {inst} {
    set name [string map {\\ ""} [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        if {$name eq "u_sensor"} {
            return {sensor {}}
        }
        return {macros {}}
    }
    if {[string match TAPCELL* $master_name]} {
        return {taps {}}
    }
    if {[regexp {^(FILLER|DECAP)} $master_name]} {
        return {fill {}}
    }
    if {[string match spare_* $name]} {
        return [list spares [expr {[in_use $inst] ? "in use" : "free"}]]
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return {hold {}}
    }
    if {[string match scan_enable_buffer_* $name]} {
        return {scan_enable {}}
    }
    if {[regexp {^(input|output|port_buffer)[0-9]+$} $name -> kind]} {
        return [list ports $kind]
    }
    if {[string match clkbuf_* $name]} {
        return {clock_tree clkbuf}
    }
    if {[regexp {^(sram_clock_buffer|sram_clock_tap|sram_clock_repeater|sram_clock_delay|sram_clock_trim|clock_delay|far_sink_buffer|sensor_clock_buffer)[0-9]*$} \
            $name -> kind]} {
        return [list clock_tree $kind]
    }
    if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew)[0-9]+$} $name -> kind]} {
        return [list repair $kind]
    }
    if {[regexp {^remap[0-9]+$} $name]} {
        return {rebuilt remap}
    }
    if {[regexp {^TIE(HI|LO)} $master_name]} {
        return [list ties [expr {[dict exists $::synthesized $name] ? "synthesized" : "copies"}]]
    }
    if {![dict exists $::synthesized $name]} {
        return {unclassified {}}
    }
    set original [dict get $::synthesized $name]
    if {[string match ICG* $master_name]} {
        set class [expr {[drives_macro $inst] ? "macro_gates" : "register_gates"}]
        return [list $class [expr {$master_name eq $original ? "" : "resized"}]]
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        # Every DFFHQN flop outside the clock divider became its SDFH twin after the floorplan
        set expected [regsub {^DFFHQNx} $original SDFHx]
        if {[string match *u_clock_divider.* $name]} {
            set expected $original
        }
        return [list flops [expr {$master_name eq $expected ? "" : "resized"}]]
    }
    if {$master_name eq $original} {
        return {logic {}}
    }
    set vt_pattern {_ASAP7_75t_[A-Z]+$}
    if {[regsub $vt_pattern $master_name ""] eq [regsub $vt_pattern $original ""]} {
        return {resized "threshold swap"}
    }
    return {resized "size or function"}
}

# Sums per class and per part
foreach {class label} [concat $standard_classes $other_classes {unclassified unclassified}] {
    dict set counts $class 0
    dict set areas $class 0.0
}
set part_counts [dict create]
set part_areas [dict create]
set resized_from [dict create]
set unclassified {}
set present [dict create]
foreach inst [$block getInsts] {
    lassign [classify $inst] class part
    set area [master_area [$inst getMaster]]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    if {$part ne ""} {
        set key [list $class $part]
        dict incr part_counts $key
        dict set part_areas $key [expr {([dict exists $part_areas $key] ? [dict get $part_areas $key] : 0.0) + $area}]
    }
    set name [string map {\\ ""} [$inst getName]]
    if {$class eq "unclassified"} {
        lappend unclassified "$name ([[$inst getMaster] getName])"
    }
    if {[dict exists $synthesized $name]} {
        dict set present $name 1
        if {$part eq "resized" || $class eq "resized"} {
            set original [dict get $synthesized $name]
            if {$class eq "flops" && ![string match *u_clock_divider.* $name]} {
                set original [regsub {^DFFHQNx} $original SDFHx]
            }
            dict set resized_from $class [expr {([dict exists $resized_from $class] ? [dict get $resized_from $class] : 0.0) \
                + [named_area $original]}]
        }
    }
}

# Report
set standard_count 0
set standard_area 0.0
foreach {class label} $standard_classes {
    incr standard_count [dict get $counts $class]
    set standard_area [expr {$standard_area + [dict get $areas $class]}]
}
if {$standard_count == 0} {
    fail "no standard cells in $layout"
}

proc row {label count area {share ""}} {
    if {$share eq ""} {
        puts [format "  %-38s %7d %12.2f" $label $count $area]
    } else {
        puts [format "  %-38s %7d %12.2f %6.2f%%" $label $count $area $share]
    }
}

puts "cells by class in $layout"
puts "synthesized netlist $netlist: [dict size $synthesized] instances, [expr {[dict size $synthesized] - [dict size $present]}] of them gone from the layout"
puts [format "  %-38s %7s %12s %7s" class cells "area (um2)" share]
foreach {class label} $standard_classes {
    set area [dict get $areas $class]
    row $label [dict get $counts $class] $area [expr {100.0 * $area / $standard_area}]
    foreach key [lsort [dict keys $part_counts [list $class *]]] {
        row "  [lindex $key 1]" [dict get $part_counts $key] [dict get $part_areas $key]
    }
    if {[dict exists $resized_from $class]} {
        set now [expr {$class eq "resized" ? $area : [dict get $part_areas [list $class resized]]}]
        set before [dict get $resized_from $class]
        puts [format "  %-38s %7s %+12.2f (from %.2f)" "  change from the synthesized masters" "" [expr {$now - $before}] $before]
    }
}
row "standard cells" $standard_count $standard_area 100.0
foreach {class label} $other_classes {
    row $label [dict get $counts $class] [dict get $areas $class]
}
row unclassified [dict get $counts unclassified] [dict get $areas unclassified]
row "all instances" [llength [$block getInsts]] [tcl::mathop::+ {*}[dict values $areas]]

if {[llength $unclassified] > 0} {
    foreach entry [lrange $unclassified 0 19] {
        puts "  unclassified: $entry"
    }
    fail "instances in no class: [llength $unclassified]"
}
puts "CELL CLASSES: [llength [$block getInsts]] instances, $standard_count standard cells, [format %.2f $standard_area] um2"
exit 0
