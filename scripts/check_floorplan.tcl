# Floorplan and scan targets of a placed resolver DEF and of the flow's settings
# Reads FLOORPLAN_LEFS, FLOORPLAN_DEF and FLOORPLAN_CONFIG from the environment; exits 1 on any miss.

set failures {}
proc fail {text} {
    puts "FAIL: $text"
    lappend ::failures $text
}
proc finish {} {
    if {[llength $::failures] > 0} {
        puts "FLOORPLAN CHECK FAILED: [llength $::failures] misses"
        exit 1
    }
    puts "FLOORPLAN CHECK PASSED"
    exit 0
}
proc stop {text} {
    fail $text
    finish
}

# Targets of the plan
set utilization_target 54.0
set utilization_tolerance 3.0
set chain_count 16
set channel_width 12.0
set sensor_tolerance 0.3

# Inputs
foreach name {FLOORPLAN_LEFS FLOORPLAN_DEF FLOORPLAN_CONFIG} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
foreach lef $::env(FLOORPLAN_LEFS) {
    if {[catch {read_lef $lef} message]} {
        stop "cannot read $lef: $message"
    }
}
if {[catch {read_def $::env(FLOORPLAN_DEF)} message] || [ord::get_db_block] eq "NULL"} {
    stop "cannot read $::env(FLOORPLAN_DEF)"
}

# Settings files in order, a later one overriding an earlier one (the derivative's after the base's)
set settings {}
foreach path $::env(FLOORPLAN_CONFIG) {
    if {[catch {open $path} file]} {
        stop "cannot read $path"
    }
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $file
}
foreach key {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER SENSOR_HALO SENSOR_WINDOW_MARGIN} {
    if {![dict exists $settings $key]} {
        stop "$::env(FLOORPLAN_CONFIG) sets no $key"
    }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {object} {
    set box [$object getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Outline and settings
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
lassign [dict get $settings DIE_AREA] left bottom right top
if {abs($left - [lindex $die_box 0]) > 0.001 || abs($right - [lindex $die_box 2]) > 0.001 ||
    abs($bottom - [lindex $die_box 1]) > 0.001 || abs($top - [lindex $die_box 3]) > 0.001} {
    fail "die $die_box differs from DIE_AREA [dict get $settings DIE_AREA]"
}
lassign $die_box die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
# The core is the rows' extent, which lies within CORE_AREA
set rows [$block getRows]
if {[llength $rows] == 0} {
    stop "the DEF has no rows"
}
set core_left [tcl::mathfunc::min {*}[lmap row $rows { um [[$row getBBox] xMin] }]]
set core_bottom [tcl::mathfunc::min {*}[lmap row $rows { um [[$row getBBox] yMin] }]]
set core_right [tcl::mathfunc::max {*}[lmap row $rows { um [[$row getBBox] xMax] }]]
set core_top [tcl::mathfunc::max {*}[lmap row $rows { um [[$row getBBox] yMax] }]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
lassign [dict get $settings CORE_AREA] left bottom right top
if {$core_left < $left - 0.001 || $core_bottom < $bottom - 0.001 || $core_right > $right + 0.001 || $core_top > $top + 0.001} {
    fail "rows reach beyond CORE_AREA [dict get $settings CORE_AREA]"
}

# Routing layers: signals on M1 to M7, supplies up to M9
proc layer_number {name} {
    if {![regexp {^M([0-9])$} $name -> number]} {
        stop "routing layer $name is not one of M1 to M9"
    }
    return $number
}
if {[layer_number [dict get $settings MIN_ROUTING_LAYER]] < 1 || [layer_number [dict get $settings MAX_ROUTING_LAYER]] > 7} {
    fail "signal routing [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] leaves M1 to M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > 7} {
                fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    foreach pin [$net getBTerms] {
        foreach shape [$pin getBPins] {
            foreach box [$shape getBoxes] {
                if {[layer_number [[$box getTechLayer] getName]] > 7} {
                    fail "pin [$pin getName] is on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
foreach name {VDD VSS VDD_SENSOR VSS_SENSOR} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "supply $name has no straps on $layer"
        }
    }
}

# Utilization: cells, taps and macros over the core
set used 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        fail "instance [$inst getName] is not placed"
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% (%d cells and taps, %d macros, core %.0f um2)" \
    $utilization [llength $cells] [llength $macros] $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $utilization_tolerance $utilization_target]
}

# Sensor: place, orientation, halo
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    stop "no instance u_sensor"
}
set sensor_box [box_of $sensor]
lassign $sensor_box sensor_left sensor_bottom sensor_right sensor_top
set sensor_x [expr {($sensor_left + $sensor_right) / 2}]
set sensor_y [expr {($sensor_bottom + $sensor_top) / 2}]
if {abs($sensor_x - 0.4 * $die_width) > $sensor_tolerance || abs($sensor_y - 0.5 * $die_height) > $sensor_tolerance} {
    fail [format "sensor centre at %.3f, %.3f, not at %.3f, %.3f" $sensor_x $sensor_y [expr {0.4 * $die_width}] [expr {0.5 * $die_height}]]
}
if {[$sensor getOrient] ne "R0"} {
    fail "sensor is [$sensor getOrient], not R0"
}
set halo [dict get $settings SENSOR_HALO]
set keepout [list [expr {$sensor_left - $halo}] [expr {$sensor_bottom - $halo}] \
    [expr {$sensor_right + $halo}] [expr {$sensor_top + $halo}]]
set intruders {}
foreach inst $cells {
    if {[overlaps [box_of $inst] $keepout]} {
        lappend intruders [$inst getName]
    }
}
if {[llength $intruders] > 0} {
    fail "[llength $intruders] cells lie in the sensor halo, such as [lrange $intruders 0 2]"
}
proc covers {outer inner} {
    expr {[lindex $outer 0] <= [lindex $inner 0] + 0.001 && [lindex $outer 1] <= [lindex $inner 1] + 0.001 &&
          [lindex $outer 2] >= [lindex $inner 2] - 0.001 && [lindex $outer 3] >= [lindex $inner 3] - 0.001}
}
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_of $blockage] $keepout]} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no placement blockage covers the sensor halo"
}
foreach layer {M1 M2 M3 M4 M5} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers [box_of $obstruction] $keepout]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "no routing blockage on $layer covers the sensor halo"
    }
}

# Macros: orientation and edges
proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stop "no macro $name"
    }
    return $inst
}
proc expect_orient {inst orient} {
    if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], not $orient"
    }
}
set row_height 0.27
foreach key {STAGING_ARRANGEMENT STAGING_CHANNEL STAGING_FLIP MAP_CACHE_PLACE} {
    if {![dict exists $settings $key]} {
        stop "$::env(FLOORPLAN_CONFIG) sets no $key"
    }
}
set arrangement [dict get $settings STAGING_ARRANGEMENT]
set staging_channel [dict get $settings STAGING_CHANNEL]
set west_orient [expr {[dict get $settings STAGING_FLIP] ? "R180" : "MY"}]
set east_orient [expr {[dict get $settings STAGING_FLIP] ? "MX" : "R0"}]
switch $arrangement {
    bit_slice {
        set pairs {{0 low 1 low west} {2 low 3 low west} {0 high 1 high east} {2 high 3 high east}}
    }
    bank_pairs {
        set pairs {{0 low 0 high west} {1 low 1 high west} {2 low 2 high east} {3 low 3 high east}}
    }
    all_east {
        set pairs {{0 low 0 high east} {1 low 1 high east} {2 low 2 high east} {3 low 3 high east}}
    }
    single_east {
        set pairs {}
    }
    default {
        stop "STAGING_ARRANGEMENT $arrangement is not a plan of the specification"
    }
}
set banks_east [expr {$arrangement in {all_east single_east}}]

# Staging pairs: west and east macro facing their channel, on the south edge
set staging_top 0.0
set west_staging 0
set staging_right 0.0
foreach pair $pairs {
    lassign $pair west_bank west_half east_bank east_half side
    set west [macro u_staging_buffer.u_bank${west_bank}_${west_half}.u_macro]
    set east [macro u_staging_buffer.u_bank${east_bank}_${east_half}.u_macro]
    expect_orient $west $west_orient
    expect_orient $east $east_orient
    lassign [box_of $west] west_left west_bottom west_right west_top
    lassign [box_of $east] east_left east_bottom east_right east_top
    if {abs($east_left - $west_right - $staging_channel) > 0.06} {
        fail [format "staging pair %s has a channel of %.3f um" [lrange $pair 0 3] [expr {$east_left - $west_right}]]
    }
    # Turned macros may stand one M4 track up, so that their pins meet the tracks inside the core.
    if {abs($west_bottom - $core_bottom) > 0.1 || abs($east_bottom - $core_bottom) > 0.1} {
        fail "staging pair [lrange $pair 0 3] is not on the south edge of the core"
    }
    if {($side eq "west" && $east_right > [lindex $keepout 0]) || ($side eq "east" && $west_left < [lindex $keepout 2])} {
        fail "staging pair [lrange $pair 0 3] is not $side of the sensor"
    }
    if {$side eq "west"} {
        set west_staging 1
    }
    set staging_top [expr {max($staging_top, $west_top, $east_top)}]
    set staging_right [expr {max($staging_right, $east_right)}]
}

# Single macros (derivative W256): each bank east of the sensor on the south edge, its pin edge
# facing a channel of STAGING_CHANNEL um on its west side, less at most a router gcell
# (STAGING_GCELL) where the pin edge moved west onto a gcell boundary, and more by at most the
# macros' spacing and a site
if {$arrangement eq "single_east"} {
    set gcell [expr {[dict exists $settings STAGING_GCELL] ? [dict get $settings STAGING_GCELL] : 0.0}]
    set previous_right [lindex $keepout 2]
    foreach bank {0 1 2 3} {
        set inst [macro u_staging_buffer.u_bank${bank}.u_macro]
        expect_orient $inst $east_orient
        lassign [box_of $inst] left bottom right top
        set gap [expr {$left - $previous_right}]
        if {$gap < $staging_channel - $gcell - 0.06 || ($bank > 0 && $gap > $staging_channel + 0.072 + 0.054 + 0.01)} {
            fail [format "staging bank %d has a channel of %.3f um" $bank $gap]
        }
        if {abs($bottom - $core_bottom) > 0.1} {
            fail "staging bank $bank is not on the south edge of the core"
        }
        if {$left < [lindex $keepout 2]} {
            fail "staging bank $bank is not east of the sensor"
        }
        set staging_top [expr {max($staging_top, $top)}]
        set staging_right [expr {max($staging_right, $right)}]
        set previous_right $right
    }
    set staging_right [expr {$staging_right + $gcell}]
}
if {$banks_east} {
    if {$core_right - $staging_right > 0.2} {
        fail "the staging macros end [format %.2f [expr {$core_right - $staging_right}]] um short of the core's east edge"
    }
} elseif {abs([lindex [box_of [macro u_staging_buffer.u_bank0_low.u_macro]] 0] - $core_left) > 0.001} {
    fail "staging bank 0 does not start at the west edge of the core"
}

# Map cache: tag MY and entry R0 facing a 12 um channel, the top row on the north edge
set map_cache_place [dict get $settings MAP_CACHE_PLACE]
set north_ways [expr {$map_cache_place eq "northwest" ? {0 1} : {0 1 2 3}}]
foreach way {0 1 2 3} {
    set tag [macro u_map_cache.u_tag_way${way}.u_macro]
    set entry [macro u_map_cache.u_entry_way${way}.u_macro]
    expect_orient $tag MY
    expect_orient $entry R0
    if {abs([lindex [box_of $entry] 0] - [lindex [box_of $tag] 2] - $channel_width) > 0.06} {
        fail "map cache way $way has no 12 um channel"
    }
    if {$way in $north_ways} {
        foreach inst [list $tag $entry] {
            if {$core_top - [lindex [box_of $inst] 3] > $row_height} {
                fail "[$inst getName] is not on the north edge of the core"
            }
        }
    }
}

# Descriptor queue: on the east edge in the upper half, or beside it where the staging macros take
# the east edge
foreach half {low high} {
    set queue [macro u_descriptor_queue.u_queue_${half}.u_macro]
    lassign [box_of $queue] left bottom right top
    if {$banks_east} {
        expect_orient $queue [expr {$half eq "low" ? "MY" : "R0"}]
        if {$core_right - $right > 40.0 || $bottom < $die_height / 2} {
            fail "[$queue getName] is not within 40 um of the east edge in the upper half"
        }
    } else {
        expect_orient $queue R0
        # The floorplan may step the queue up to 20 sites west, off the vertical tracks.
        if {$core_right - $right > 20 * 0.054 + 0.001 || $bottom < $die_height / 2} {
            fail "[$queue getName] is not on the east edge in the upper half"
        }
    }
}

# Pin sides
proc pin_side {pin} {
    set shapes [$pin getBPins]
    if {[llength $shapes] == 0} {
        return none
    }
    set box [lindex [[lindex $shapes 0] getBoxes] 0]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
    if {$left <= $::die_left + 0.001} { return west }
    if {$right >= $::die_right - 0.001} { return east }
    if {$top >= $::die_top - 0.001} { return north }
    if {$bottom <= $::die_bottom + 0.001} { return south }
    return inside
}
foreach pin [$block getBTerms] {
    set name [$pin getName]
    if {[[$pin getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side [pin_side $pin]
    set box [[lindex [[lindex [$pin getBPins] 0] getBoxes] 0] getBox]
    set middle [expr {[um [$box yMin]] / 2 + [um [$box yMax]] / 2}]
    set centre [expr {[um [$box xMin]] / 2 + [um [$box xMax]] / 2}]
    if {[string match host_* $name] || [string match scan_* $name] || $name eq "test_mode"} {
        if {$side ne "west" || ($west_staging && $middle < $staging_top)} {
            fail "pin $name is on the $side side, not on the west above any staging macro"
        }
    } elseif {[string match map_* $name]} {
        if {$side ne "north"} {
            fail "pin $name is on the $side side, not on the north"
        }
    } elseif {$name in {clk rst_n}} {
        if {$side ne "north" || abs($centre - $die_width / 2) > 10.0} {
            fail "pin $name is not near the middle of the north edge"
        }
    } elseif {[string match eng_* $name]} {
        if {$side ne "east"} {
            fail "pin $name is on the $side side, not on the east"
        }
    } else {
        fail "pin $name has no side in the plan"
    }
}

# Scan chains: from each scan_in through buffers to SI pins and on from QN, to its own scan_out
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}
proc next_stops {net} {
    set stops {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach pin [$net getBTerms] {
            if {[$pin getIoType] eq "OUTPUT" && [string match scan_out* [$pin getName]]} {
                lappend stops [list port [$pin getName]]
            }
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal]} {
                continue
            }
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $stops
}
set scan_flops {}
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [$block findBTerm "scan_in\[$chain\]"]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        fail "no scan_in\[$chain\]"
        continue
    }
    set net [$pin getNet]
    set length 0
    while 1 {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            fail "chain $chain forks or ends after $length flops ([llength $stops] next stops)"
            break
        }
        lassign [lindex $stops 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $object"
            }
            incr chains
            break
        }
        set name [$object getName]
        if {[string match *u_clock_divider.* $name]} {
            fail "sensor clock divider flop $name is in chain $chain"
        }
        if {[dict get $scan_flops $name] > 0} {
            fail "flop $name is in two chains"
            break
        }
        dict set scan_flops $name [expr {$chain + 1}]
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at $name"
            break
        }
    }
    puts "chain $chain: $length flops"
}
set unchained [dict keys [dict filter $scan_flops value 0]]
if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan flops are in no chain, such as [lrange $unchained 0 2]"
}
foreach inst $cells {
    if {[string match *u_clock_divider.* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        fail "sensor clock divider flop [$inst getName] is a scan flop"
    }
}
if {$chains != $chain_count} {
    fail "$chains complete chains, expected $chain_count"
}

finish
