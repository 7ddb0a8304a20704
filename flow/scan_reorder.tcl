# Scan chains stitched again on the built clock tree

# Placement stitched the chains before the tree existed, and a QN to SI link has only about 18 ps
# of hold slack at zero skew at the fast corner, so most links to a flop on another gated branch
# needed hold buffers. The chains now run through the flops of one leaf clock net at a time, and
# the order of these groups weighs wire length against the hold slack of each link between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Rising clk arrival at a pin at the fast corner, early and late
proc fast_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan reorder: no clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock cells from the root down to the cell that drives a leaf net, each with the pessimism that
# the timer takes back on a path whose two clocks part below it (late less early arrival there)
proc clock_path {net} {
    global clock_paths clock_credit
    set name [$net getName]
    if {[info exists clock_paths($name)]} {
        return $clock_paths($name)
    }
    set path {}
    set driver [net_driver $net]
    if {$driver ne "NULL" && [llength [$net getBTerms]] == 0} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input NULL
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set path [clock_path [$input getNet]]
        }
        set cell [$inst getName]
        lassign [fast_arrival [get_pins $cell/[[$driver getMTerm] getName]]] early late
        set clock_credit($cell) [expr {$late - $early}]
        lappend path $cell
    }
    set clock_paths($name) $path
    return $path
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *u_clock_divider.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set path [clock_path [[$inst findITerm CLK] getNet]]
        lassign [fast_arrival [get_pins [$inst getName]/CLK]] early late
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $path $early $late]
    }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
    error "scan reorder: $flop_count scan flops for $chain_count chains"
}

# Chain ends at the ports
# The ports reach the chains through port buffers, or through inverters that repair put where the
# last QN also drives logic (the scan shift check counts them). The net that feeds the first SI
# and the pin that takes the last QN stay the ends of each chain.
proc first_scan_net {net} {
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* $master] || [string match INV* $master]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} {
            return NULL
        }
        set net $next
    }
}

proc last_scan_sink {bterm} {
    set sink $bterm
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $sink
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return NULL
        }
        # Repair may have put the output buffer on a net that the last flop's QN shares with
        # functional loads. The chain then ends at the pin on that net, which alone moves.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            return $sink
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    return NULL
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        error "scan reorder: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set head [first_scan_net [$scan_in getNet]]
    set tail [last_scan_sink $scan_out]
    if {$head eq "NULL" || $tail eq "NULL"} {
        error "scan reorder: chain $chain is not stitched from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lappend heads $head
    lappend tails $tail
}

# Leaf groups: the flops on one clock net, with their centre, clock arrival and clock path
proc group {members} {
    set count [llength $members]
    set sums {0.0 0.0 0.0 0.0}
    foreach entry $members {
        lassign $entry inst x y path early late
        set sums [lmap sum $sums value [list $x $y $early $late] { expr {$sum + $value} }]
    }
    return [list $members {*}[lmap sum $sums { expr {$sum / $count} }] [lindex $members 0 3]]
}

set leaf_groups {}
foreach entry $flops {
    dict lappend leaf_groups [lindex $entry 3] $entry
}
set groups {}
dict for {path members} $leaf_groups {
    lappend groups [group [lsort -real -index 2 $members]]
}

# Bands of whole leaf groups, one per chain and equal in flops. Only the groups at a band edge are
# split, since every link between two groups can cost hold buffers.
set ordered {}
foreach entry [lsort -real -index 2 $groups] {
    lappend ordered {*}[lindex $entry 0]
}

# Link cost between two groups: Manhattan distance in um, plus link_weight um for each ps of hold
# slack that the link lacks against the repair margin. A QN to SI link has link_slack at zero skew
# (clock to QN less SI hold time and hold uncertainty). Heavier weights saved a few more hold
# buffers but made the scan wires longer than placement's and raised global route overflow.
set ::link_slack 18.0
set ::link_weight 8.0
proc link_cost {from to} {
    global clock_credit link_slack link_weight
    lassign $from members from_x from_y from_early from_late from_path
    lassign $to members to_x to_y to_early to_late to_path
    set credit 0.0
    foreach from_cell $from_path to_cell $to_path {
        if {$from_cell ne $to_cell} break
        set credit $clock_credit($from_cell)
    }
    set slack [expr {$link_slack + $from_early - $to_late + $credit}]
    return [expr {abs($from_x - $to_x) + abs($from_y - $to_y) + $link_weight * max(0.0, $::env(HOLD_SLACK_MARGIN) - $slack)}]
}

proc nearest {entries x y} {
    set best 0
    set best_distance {}
    set index 0
    foreach entry $entries {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band_groups {}
    foreach entry [lrange $ordered $first $last] {
        dict lappend band_groups [lindex $entry 3] $entry
    }
    set parts {}
    dict for {path members} $band_groups {
        lappend parts [group $members]
    }

    # First order: east through the groups of the lower half of the band and back west through
    # the upper half, so both ends lie near the west pins
    set middle [lindex [lsort -real [lmap part $parts { lindex $part 2 }]] [expr {[llength $parts] / 2}]]
    set lower {}
    set upper {}
    foreach part $parts {
        if {[lindex $part 2] < $middle} {
            lappend lower $part
        } else {
            lappend upper $part
        }
    }
    set parts [concat [lsort -real -index 1 $lower] [lsort -real -decreasing -index 1 $upper]]
    set count [llength $parts]

    set costs {}
    foreach from $parts {
        foreach to $parts {
            lappend costs [link_cost $from $to]
        }
    }

    # Runs of one to three groups move to the place where they cost least, until none gains.
    # The first and last group stay, so the ends stay near the pins.
    set sequence {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sequence $index
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach length {1 2 3} {
            for {set start 1} {$start + $length < $count} {incr start} {
                set end [expr {$start + $length - 1}]
                set run_first [lindex $sequence $start]
                set run_last [lindex $sequence $end]
                set before [lindex $sequence [expr {$start - 1}]]
                set after [lindex $sequence [expr {$end + 1}]]
                set gain [expr {[lindex $costs [expr {$before * $count + $run_first}]] \
                    + [lindex $costs [expr {$run_last * $count + $after}]] \
                    - [lindex $costs [expr {$before * $count + $after}]]}]
                set rest [lreplace $sequence $start $end]
                set best {}
                set best_gain 0.001
                for {set place 1} {$place < $count - $length} {incr place} {
                    if {$place == $start} continue
                    set left [lindex $rest [expr {$place - 1}]]
                    set right [lindex $rest $place]
                    set change [expr {$gain - [lindex $costs [expr {$left * $count + $run_first}]] \
                        - [lindex $costs [expr {$run_last * $count + $right}]] \
                        + [lindex $costs [expr {$left * $count + $right}]]}]
                    if {$change > $best_gain} {
                        set best $place
                        set best_gain $change
                    }
                }
                if {$best ne ""} {
                    set sequence [linsert $rest $best {*}[lrange $sequence $start $end]]
                    set moved 1
                }
            }
        }
    }

    # Flops of each group nearest first, from the port buffer on
    set driver [net_driver [lindex $heads $chain]]
    if {$driver eq "NULL"} {
        set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        set x [expr {[$box xMin] / double($dbu)}]
        set y [expr {[$box yMin] / double($dbu)}]
    } else {
        lassign [$driver getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
    }
    set order {}
    foreach index $sequence {
        set members [lindex $parts $index 0]
        while {[llength $members] > 0} {
            set next [nearest $members $x $y]
            set entry [lindex $members $next]
            set members [lreplace $members $next $next]
            lappend order [lindex $entry 0]
            lassign $entry inst x y
        }
    }
    lappend chains $order
}

# Stitch
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return $net
}

set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [lindex $heads $chain]
    foreach flop [lindex $chains $chain] {
        set pin [$flop findITerm SI]
        set net [$pin getNet]
        if {$net ne $previous} {
            if {$net ne "NULL"} {
                dict set old_nets [$net getName] 1
            }
            $pin disconnect
            $pin connect $previous
        }
        set previous [output_net $flop]
    }
    set tail [lindex $tails $chain]
    set net [$tail getNet]
    if {$net ne $previous} {
        dict set old_nets [$net getName] 1
        $tail disconnect
        $tail connect $previous
    }
}

# Buffers that placement put between a QN and the old next SI now drive nothing
set removed 0
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

set lengths [lmap chain $chains { llength $chain }]
puts "scan reorder: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $removed buffers removed"
estimate_parasitics -placement
