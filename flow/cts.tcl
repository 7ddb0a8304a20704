# After the clock tree: sensor clock, SRAM clock pins, constraints again, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sensor clock
# The builder leaves a clock with a single sink unbuilt, and sign-off wants a tree on every clock,
# so the sensor's clock pin gets a buffer of its own when nothing stands between it and the divider.
set sensor_clock_net [get_nets -of_objects [get_pins u_sensor_interface.u_clock_divider.u_clock_buffer/Y]]
set sensor_clock_loads [get_pins -of_objects $sensor_clock_net -filter "direction == input"]
if {[llength $sensor_clock_loads] == 1 && [get_full_name $sensor_clock_loads] eq "u_sensor/clk"} {
    set sensor_pin [[$block findInst u_sensor] findITerm clk]
    lassign [$sensor_pin getAvgXY] found pin_x pin_y
    set halo $::env(SENSOR_HALO)
    insert_buffer -load_pins $sensor_clock_loads -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name sensor_clock_buffer -net_name sensor_clock \
        -location [list [expr {$pin_x / double($dbu) - $halo - 2.0}] [expr {$pin_y / double($dbu)}]]
    puts "sensor clock: buffer inserted before u_sensor/clk"
}

# Registers far from their clock buffer
# The builder clustered the sensor clock divider's last flop, a lone falling-edge register, with
# two clock gates of the overlap table, so its leaf wire ran 96 um and its clock pin saw 65 ps of
# slew. A register more than CLOCK_SINK_REACH from the buffer that drives its clock gets a buffer
# of its own beside it.
set reach [expr {$::env(CLOCK_SINK_REACH) * $dbu}]
set far_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
        set inst [$iterm getInst]
        insert_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -buffer_cell BUFx4_ASAP7_75t_L -buffer_name far_sink_buffer -net_name far_sink \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr far_sinks
    }
}
puts "clock tree: $far_sinks registers far from their clock buffer buffered"

# Constraints of the built tree
# Port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising clk arrival at a pin, midway between early and late, at the slow corner
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Whether a tree buffer hangs on clk through buffers alone, with no clock gate above it
proc on_free_tree {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

# Useful skew
# Some gated registers launch short paths into registers behind another gate: the action registers
# of each overlap-table entry load the entry's map register at completion through one mux, and the
# staging channels feed the egress buffers directly. These paths took over a third of the hold
# buffers. Buffers ahead of their gates launch them later. Setup from these registers had over
# 300 ps to spare. Hold into the action registers had 45 ps at the fast corner, and the shortest
# paths into a staging channel come from the other channels, whose gates move with it. These
# buffers go in ahead of the SRAM clocks' plan, because they move the registers' mean arrival that
# the plan aims at.
foreach {pattern buffers} $::env(CLOCK_DELAY_GATES) {
    foreach gate [get_cells $pattern] {
        lassign [[[$block findInst [get_full_name $gate]] findITerm CLK] getAvgXY] found gate_x gate_y
        for {set stage 0} {$stage < $buffers} {incr stage} {
            set delay [insert_buffer -load_pins [get_pins [get_full_name $gate]/CLK] \
                -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_delay -net_name clock_delay \
                -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]]
            set_dont_touch $delay
        }
    }
}
detailed_placement
estimate_parasitics -placement

# Clock gates alone on a leaf buffer
# A gate whose registers arrive later than the registers' mean by more than half the delay of the
# leaf buffer that drives it alone moves up to that buffer's input, and the buffer goes. In release
# 1.7 the map port's response gate left its 64 port registers 22 ps after the port registers' mean
# this way. The gates behind the useful-skew buffers hang on no tree buffer of their own.
proc gate_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pins {*}[gate_registers [$output getNet]]
                }
            }
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

set register_mean [mean_clock_arrival clk slow]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set moved_gates 0
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set leaf_net [$clock_pin getNet]
    if {$leaf_net eq "NULL" || [llength [$leaf_net getITerms]] != 2} continue
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "" || ![string match clkbuf_* [$leaf getName]]} continue
    set output [$gate findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set registers [gate_registers [$output getNet]]
    if {[llength $registers] == 0} continue
    set arrivals [lsearch -all -inline -not -exact [lmap pin $registers { slow_arrival $pin }] ""]
    if {[llength $arrivals] == 0} continue
    set lateness [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $register_mean}]
    set leaf_delay [expr {[slow_arrival [get_pins [$gate getName]/CLK]] - [slow_arrival [get_pins [$leaf getName]/A]]}]
    if {$lateness <= $leaf_delay / 2.0} continue
    set input_net [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $input_net
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    puts [format "clock tree: %s moved up past %s, its %d registers %.1f ps after the mean" \
        [$gate getName] [$input_net getName] [llength $registers] $lateness]
    incr moved_gates
}
puts "clock tree: $moved_gates clock gates moved up"
estimate_parasitics -placement

# SRAM clock gates on the register tree
# Each SRAM gets a clock buffer of its own ahead of its clock gates, fed from the ungated trunk net whose
# arrival brings the pins closest to SRAM_CLOCK_LEAD before the registers' mean. The early SRAM
# clock covers most of the 50 ps hold at its inputs, so fewer hold buffers crowd the pin edges.
# Only trunk nets, which drive tree buffers alone, feed SRAMs, and a net feeds at most
# SRAM_CLOCK_FEEDS_PER_NET of them.
# The choice never aims late, and an SRAM clock that comes out more than SRAM_CLOCK_TOLERANCE
# early is delayed ahead of its gates, because the trunk levels of the tree lie 40 to 70 ps apart.
# The feed wire is driven by a tap buffer at the trunk net's nearest pin. Hung on the trunk net
# itself, the feeds of up to 200 um slowed the 13,000 registers below those nets by 28 ps on
# average and up to 78 ps, which tripled the skew that the tree builder left.
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
set buffer_delay [expr {$::env(SRAM_CLOCK_TAP_DELAY) + $::env(SRAM_CLOCK_BUFFER_DELAY) + $::env(SRAM_CLOCK_GATE_DELAY)}]
set wire_cost [expr {$::env(SRAM_CLOCK_WIRE_COST) / double($dbu)}]
set trunk_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {![sta::is_clock $output] || ![on_free_tree $inst]} continue
    set net [[$inst findITerm Y] getNet]
    set points {}
    set trunk 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![string match BUF* [$master getName]]} {
            set trunk 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
    }
    if {!$trunk} continue
    set arrival [slow_arrival $output]
    if {$arrival eq ""} continue
    lappend trunk_nets [list $net $points $arrival]
}
puts [format "SRAM clocks: register mean %.1f ps, target %.1f ps, %d trunk nets" \
    $register_mean $target [llength $trunk_nets]]

# Each macro with its clock pins and the gate in front of each
set sram_pins {}
set sram_gates {}
foreach entry $::sram_clock_gates {
    lassign $entry inst_name pin_name gate_name
    dict lappend sram_pins $inst_name $pin_name
    dict lappend sram_gates $inst_name $gate_name
}

# The buffer ahead of an SRAM's clock gates: SRAM_CLOCK_BUFFER_CELL for one gate, and
# SRAM_CLOCK_BUFFER_CELL_PAIR for the register file's read and write clock gates.
proc sram_buffer_cell {gate_names} {
    if {[llength $gate_names] > 1} {
        return $::env(SRAM_CLOCK_BUFFER_CELL_PAIR)
    }
    return $::env(SRAM_CLOCK_BUFFER_CELL)
}

# A feed longer than SRAM_CLOCK_REPEATER_REACH gets a repeater halfway. Its wire delay grows with
# the square of its length, so each half costs a quarter of the whole, and the repeater its own
# delay. Hooks run inside a proc, hence the global names.
set repeater_reach [expr {$::env(SRAM_CLOCK_REPEATER_REACH) * $dbu}]
set ::sram_wire_cost $wire_cost
set ::sram_repeater_reach $repeater_reach
proc feed_delay {distance} {
    if {$distance <= $::sram_repeater_reach} {
        return [expr {$::sram_wire_cost * $distance}]
    }
    return [expr {$::env(SRAM_CLOCK_REPEATER_DELAY) + $::sram_wire_cost * $distance / 2.0}]
}

# The farthest SRAMs from the clock port choose first, since only the earliest trunk nets reach them
# in time, and each net feeds a limited number
set clock_port [[$block findBTerm clk] getBBox]
set port_x [expr {([$clock_port xMin] + [$clock_port xMax]) / 2}]
set port_y [expr {([$clock_port yMin] + [$clock_port yMax]) / 2}]
set sram_order {}
dict for {inst_name pin_names} $sram_pins {
    lassign [[[$block findInst $inst_name] findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    lappend sram_order [list $inst_name [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]]
}

set fed {}
foreach entry [lsort -real -decreasing -index 1 $sram_order] {
    set inst_name [lindex $entry 0]
    set pin_names [dict get $sram_pins $inst_name]
    set inst [$block findInst $inst_name]
    set gate_names [dict get $sram_gates $inst_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    set best {}
    set best_cost {}
    foreach trunk $trunk_nets {
        lassign $trunk net points arrival
        if {[dict exists $fed [$net getName]] && [dict get $fed [$net getName]] >= $::env(SRAM_CLOCK_FEEDS_PER_NET)} continue
        set distance {}
        foreach point $points {
            lassign $point x y
            set to_point [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance eq "" || $to_point < $distance} {
                set distance $to_point
                set tap_point $point
            }
        }
        set feed_delay [feed_delay $distance]
        set early [expr {$target - $arrival - $buffer_delay - $feed_delay - $::env(SRAM_CLOCK_CHOICE_MARGIN)}]
        set cost [expr {$early >= 0 ? $early : 1000.0 - $early}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $net $arrival $distance $tap_point]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "cts: no ungated trunk net left for $inst_name"
    }
    lassign $best net arrival distance tap_point
    dict incr fed [$net getName]

    set loads {}
    foreach gate_name $gate_names {
        [[$block findInst $gate_name] findITerm CLK] connect $net
        lappend loads [get_pins $gate_name/CLK]
    }
    insert_buffer -load_pins $loads -buffer_cell [sram_buffer_cell $gate_names] \
        -buffer_name sram_clock_buffer -net_name sram_clock \
        -location [sram_buffer_point $inst $pin_x $pin_y]
    foreach iterm [[[[$block findInst [lindex $gate_names 0]] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set sram_buffer [$iterm getInst]
        }
    }
    lassign $tap_point tap_x tap_y
    if {$distance > $repeater_reach} {
        lassign [[$sram_buffer findITerm A] getAvgXY] found buffer_x buffer_y
        insert_buffer -load_pins [get_pins [$sram_buffer getName]/A] -buffer_cell BUFx12_ASAP7_75t_L \
            -buffer_name sram_clock_repeater -net_name sram_feed \
            -location [list [expr {($tap_x + $buffer_x) / 2.0 / $dbu}] [expr {($tap_y + $buffer_y) / 2.0 / $dbu}]]
        foreach iterm [[[$sram_buffer findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set sram_buffer [$iterm getInst]
            }
        }
    }

    # Each tap stands SRAM_CLOCK_TAP_OFFSET along its own feed. At the trunk net's pin, the taps
    # of the root's six SRAMs stacked against the sensor window's edge, where no upper strap runs,
    # and release 1.8's trial build B3 read 1.66% of VSS drop there (release 1.7: 1.05%).
    lassign [[$sram_buffer findITerm A] getAvgXY] found buffer_x buffer_y
    set feed_length [expr {abs($buffer_x - $tap_x) + abs($buffer_y - $tap_y)}]
    set share [expr {$feed_length > 0 ? min(0.5, $::env(SRAM_CLOCK_TAP_OFFSET) * $dbu / double($feed_length)) : 0.0}]
    set tap_x [expr {$tap_x + $share * ($buffer_x - $tap_x)}]
    set tap_y [expr {$tap_y + $share * ($buffer_y - $tap_y)}]
    insert_buffer -load_pins [get_pins [$sram_buffer getName]/A] -buffer_cell BUFx12_ASAP7_75t_L \
        -buffer_name sram_clock_tap -net_name sram_feed \
        -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
    puts [format "  %s from %s at %.1f ps, %.0f um away" $inst_name [$net getName] $arrival \
        [expr {$distance / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

# SRAM clocks that came out early get delay buffers at their pins, one a round
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
for {set round 0} {$round < 8} {incr round} {
    set padded 0
    dict for {inst_name pin_names} $sram_pins {
        if {[slow_arrival [get_pins $inst_name/[lindex $pin_names 0]]] >= $target - $tolerance} continue
        set gate_names [dict get $sram_gates $inst_name]
        set loads [lmap gate_name $gate_names { get_pins $gate_name/CLK }]
        set inst [$block findInst $inst_name]
        lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
        insert_buffer -load_pins $loads -buffer_cell [sram_buffer_cell $gate_names] \
            -buffer_name sram_clock_delay -net_name sram_clock \
            -location [sram_buffer_point $inst $pin_x $pin_y]
        incr padded
    }
    if {$padded == 0} break
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk
foreach inst_name [dict keys $sram_pins] {
    puts [format "  %s clock at %.1f ps" $inst_name [slow_arrival [get_pins $inst_name/[lindex [dict get $sram_pins $inst_name] 0]]]]
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# Timing repair on the built tree
# The HB delay cells are freed for this pass only. Most hold misses are on short scan links
# (QN to SI), where one delay cell does the work of two to four BUFx2.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
