# After the global route: SRAM clocks trimmed to their lead on the routed estimate

# The clock tree stage aims the SRAM clocks at the registers' mean as it stands then, on placement
# estimates. Timing repair, the scan order and the routes move that mean by about 15 ps and speed
# up the long SRAM feeds, so the clocks come out up to 40 ps early. Here, on the global routes
# with the estimates of this stage, each SRAM clock that is still early gets small delay buffers
# ahead of its gates until it is within SRAM_CLOCK_TOLERANCE of its lead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# The buffer that drives an SRAM's clock gates
proc gate_driver {inst_name} {
    set block [ord::get_db_block]
    set gate_names [lsort -unique [dict get $::sram_gates $inst_name]]
    set driver ""
    foreach iterm [[[[$block findInst [lindex $gate_names 0]] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "sram_clock_trim: no buffer drives the clock gates of $inst_name"
    }
    return $driver
}

# Each SRAM with its clock pins and the gates in front of them
set sram_pins {}
set ::sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_sensor"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
                dict lappend sram_pins [$inst getName] [[$iterm getMTerm] getName]
                dict lappend ::sram_gates [$inst getName] [[$pin getInst] getName]
            }
        }
    }
}
if {[dict size $sram_pins] == 0} {
    error "sram_clock_trim: no gated SRAM clock pin"
}

set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
# A clock further ahead of its lead than this (ps) takes another buffer: the tolerance, or half a
# buffer's step where the clock should end nearer the lead than the window's edge
set aim [expr {[info exists ::env(SRAM_CLOCK_TRIM_AIM)] ? $::env(SRAM_CLOCK_TRIM_AIM) : $tolerance}]
puts [format "SRAM clock trim: register mean %.1f ps, target %.1f ps" $register_mean $target]

# Trim buffers, one a round, ahead of the buffer that drives the gates
# Beside the gates, a trim buffer of the descriptor queue drove its read and write gates and the
# wire between them, and added 30 ps at the slow corner, where one gate took 22 ps. That is more
# than the tolerance window is wide, and release 1.7's queue came out 13 ps late. Driving one
# buffer input, the step is about the same for every SRAM, and it also sharpens the edge that a
# long feed leaves.
global_route -start_incremental
set trimmed 0
for {set round 0} {$round < 6} {incr round} {
    set padded 0
    dict for {inst_name pin_names} $sram_pins {
        set arrival [slow_arrival [get_pins $inst_name/[lindex $pin_names 0]]]
        if {$arrival eq "" || $arrival >= $target - $aim} continue
        set driver [gate_driver $inst_name]
        lassign [[$driver findITerm A] getAvgXY] found buffer_x buffer_y
        set trim [insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell $::env(SRAM_CLOCK_TRIM_CELL) \
            -buffer_name sram_clock_trim -net_name sram_clock \
            -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]]
        set_dont_touch $trim
        incr padded
    }
    if {$padded == 0} break
    incr trimmed $padded
    detailed_placement
    estimate_parasitics -global_routing
}

# Fine trim: a trim buffer moves a clock by about 17 ps, nearly the tolerance window's width. Where
# SRAM_CLOCK_TRIM_DRIVERS lists buffers, the buffer that drives each SRAM's gates takes the one of
# them, or keeps its own, that brings the clock nearest its target; the sizes differ by 3 to 9 ps.
set resized 0
if {[info exists ::env(SRAM_CLOCK_TRIM_DRIVERS)] && [llength $::env(SRAM_CLOCK_TRIM_DRIVERS)] > 0} {
    dict for {inst_name pin_names} $sram_pins {
        set pin [get_pins $inst_name/[lindex $pin_names 0]]
        set driver [gate_driver $inst_name]
        set own [[$driver getMaster] getName]
        set best_master $own
        set best_miss [expr {abs([slow_arrival $pin] - $target)}]
        foreach cell $::env(SRAM_CLOCK_TRIM_DRIVERS) {
            if {$cell eq $own} continue
            $driver swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -global_routing
            set miss [expr {abs([slow_arrival $pin] - $target)}]
            if {$miss < $best_miss - 0.5} {
                set best_miss $miss
                set best_master $cell
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $best_master]
        set_dont_touch [get_cells [$driver getName]]
        if {$best_master ne $own} {
            incr resized
        }
    }
    detailed_placement
    estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_clock_trim.rpt
estimate_parasitics -global_routing
puts "SRAM clock trim: $trimmed buffers, $resized gate drivers resized"
dict for {inst_name pin_names} $sram_pins {
    set arrival [slow_arrival [get_pins $inst_name/[lindex $pin_names 0]]]
    puts [format "  %s clock at %.1f ps, lead %.1f ps" $inst_name $arrival [expr {$register_mean - $arrival}]]
}
