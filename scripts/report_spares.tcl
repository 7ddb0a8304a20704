# Spare cells of a layout: counts, clusters, keep-outs, connections and scan chains

set failures {}
proc fail {text} {
    puts "SPARES FAIL: $text"
    lappend ::failures $text
}
proc stop {text} {
    fail $text
    exit 1
}

foreach name {SPARE_LEFS SPARE_LAYOUT SPARE_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set layout $::env(SPARE_LAYOUT)
foreach path [concat $::env(SPARE_LEFS) [list $layout $::env(SPARE_CONFIG)]] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}
if {[catch {
    foreach lef $::env(SPARE_LEFS) {
        read_lef $lef
    }
    read_def $layout
} message]} {
    stop "reading the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block in $layout"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

# Settings of the flow
set settings {}
set file [open $::env(SPARE_CONFIG)]
set text [string map {"\\\n" " "} [read $file]]
close $file
foreach line [split $text \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key [regsub -all {\s+} $value " "]
    }
}
foreach key {SPARE_CHANNEL_WIDTH SPARE_TIE} {
    if {![dict exists $settings $key]} {
        stop "$::env(SPARE_CONFIG) sets no $key"
    }
}
set channel_width [expr {round([dict get $settings SPARE_CHANNEL_WIDTH] * $dbu)}]
set tie_master [dict get $settings SPARE_TIE]

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Excluded regions, each with its kind
set regions {}
set solids {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    lappend regions [list macro [$inst getName] $box]
    lappend solids [list [$inst getName] $box]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lassign $box x0 y0 x1 y1
        lappend regions [list halo [$inst getName] [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
            [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]]
    }
}
set index 0
foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    if {[$blockage isSoft]} {
        lappend regions [list "soft blockage" $index $box]
    } else {
        lappend regions [list "hard blockage" $index $box]
        lappend solids [list "blockage $index" $box]
    }
    incr index
}

# Channels: gaps narrower than SPARE_CHANNEL_WIDTH between facing macros or hard blockages. The
# one between the descriptor queue's halves is named apart.
foreach first $solids {
    foreach second $solids {
        lassign $first first_name first_box
        lassign $second second_name second_box
        lassign $first_box ax0 ay0 ax1 ay1
        lassign $second_box bx0 by0 bx1 by1
        set kind channel
        if {[string match u_descriptor_queue.* $first_name] && [string match u_descriptor_queue.* $second_name]} {
            set kind "queue channel"
        }
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$high > $low && $bx0 > $ax1 && $bx0 - $ax1 < $channel_width} {
            lappend regions [list $kind "$first_name | $second_name" [list $ax1 $low $bx0 $high]]
        }
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$high > $low && $by0 > $ay1 && $by0 - $ay1 < $channel_width} {
            lappend regions [list $kind "$first_name | $second_name" [list $low $ay1 $high $by0]]
        }
    }
}
if {![llength [lsearch -all -index 0 $regions "queue channel"]]} {
    fail "no channel found between the descriptor queue's halves"
}

# Spare cells
set spares {}
set masters {}
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spares $inst
    dict incr masters [[$inst getMaster] getName]
    if {[regexp {^spare_([0-9]+)_} $name -> cluster]} {
        dict incr clusters $cluster
    }
}
if {[llength $spares] == 0} {
    stop "no spare cells (spare_*) in $layout"
}

puts "spare cells in $layout"
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-24s %5d" $master [dict get $masters $master]]
}
puts [format "  %-24s %5d" total [llength $spares]]
set sizes [lsort -integer [dict values $clusters]]
puts "clusters: [dict size $clusters], [lindex $sizes 0] to [lindex $sizes end] cells each"
set counted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr counted
    }
}
puts [format "share of the cells: %.2f%% of %d (fillers, taps and row ends left out)" \
    [expr {100.0 * [llength $spares] / max(1, $counted)}] $counted]

# Utilization of the free core: cells over the core less the macros and hard blockages
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set taken 0.0
foreach region $regions {
    lassign $region kind name box
    lassign $box x0 y0 x1 y1
    if {$kind eq "macro"} {
        set taken [expr {$taken + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    }
}
foreach region $regions {
    lassign $region kind name box
    if {$kind ne "hard blockage"} continue
    lassign $box x0 y0 x1 y1
    set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    foreach other $regions {
        lassign $other other_kind other_name other_box
        if {$other_kind ne "macro" || ![overlaps $box $other_box]} continue
        lassign $other_box ox0 oy0 ox1 oy1
        set area [expr {$area - [um [expr {min($x1, $ox1) - max($x0, $ox0)}]] * [um [expr {min($y1, $oy1) - max($y0, $oy0)}]]}]
    }
    set taken [expr {$taken + $area}]
}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set free [expr {$core_area - $taken}]
puts [format "utilization of the free core (%.0f um2): %.2f%% with spares, %.2f%% without (spares %.1f um2)" \
    $free [expr {100.0 * $cell_area / $free}] [expr {100.0 * ($cell_area - $spare_area) / $free}] $spare_area]

# Spares in excluded regions
set inside {}
foreach kind {macro halo "hard blockage" "soft blockage" channel "queue channel"} {
    dict set inside $kind 0
}
foreach inst $spares {
    set box [box_of [$inst getBBox]]
    foreach region $regions {
        lassign $region kind name region_box
        if {[overlaps $box $region_box]} {
            dict incr inside $kind
            fail "[$inst getName] lies in the $kind of $name"
        }
    }
}
puts -nonewline "spares in excluded regions:"
dict for {kind count} $inside {
    puts -nonewline " $kind $count,"
}
puts ""

# Connections: gate inputs and flop D on a spare tie net, gate outputs open, tie nets with spare
# loads alone, and the flops on a clock, scan enable and scan data net
proc is_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            if {[[$inst getMaster] getName] ne $::tie_master} {
                return 0
            }
            incr drivers
        }
    }
    expr {$drivers == 1}
}

set bad 0
set flops {}
foreach inst $spares {
    set master [$inst getMaster]
    set flop [expr {[$master findMTerm CLK] ne "NULL"}]
    set tie [expr {[$master getName] eq $tie_master}]
    if {$flop} {
        lappend flops $inst
    }
    set problems {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {$tie} {
            if {[$iterm isOutputSignal] && ![is_tie_net $net]} {
                lappend problems "$pin drives more than spare inputs"
            }
        } elseif {$flop && $pin in {CLK SE SI QN}} {
            if {$net eq "NULL"} {
                lappend problems "$pin open"
            }
        } elseif {[$iterm isInputSignal]} {
            if {![is_tie_net $net]} {
                lappend problems "$pin not on a tie net"
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend problems "$pin drives [$net getName]"
        }
    }
    if {[llength $problems] > 0} {
        incr bad
        fail "[$inst getName]: [join $problems {, }]"
    }
}
puts "spares with a bad connection: $bad"

# Scan chains from each scan_in to its scan_out, through buffers and inverters
proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The next flop's SI on a net, or the net's port, or NULL
proc next_stop {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return {none NULL}
}

set instance_count [llength [$block getInsts]]
set chained {}
set lengths {}
set chain 0
while 1 {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} break
    set net [$scan_in getNet]
    set length 0
    while 1 {
        lassign [expr {$net eq "NULL" ? {none NULL} : [next_stop $net]}] kind stop
        if {$kind eq "none" || $length > $instance_count} {
            fail "chain $chain stops after $length flops"
            break
        }
        if {$kind eq "port"} {
            if {[$stop getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at [$stop getName]"
            }
            break
        }
        if {[string match spare_* [$stop getName]]} {
            dict set chained [$stop getName] $chain
        }
        incr length
        set net [[$stop findITerm QN] getNet]
    }
    lappend lengths $length
    incr chain
}
if {$chain == 0} {
    fail "no scan_in ports"
}
set outside [expr {[llength $flops] - [dict size $chained]}]
puts "spare flops: [llength $flops], in the $chain scan chains: [dict size $chained] (chains of [join [lsort -integer -unique $lengths] {, }] flops)"
if {$outside > 0} {
    fail "$outside spare flops are in no scan chain"
}

# Spare gates about the action resolver, for its rule change
set count 0
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {[string match u_action_resolver.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr count
        incr sum_x $x
        incr sum_y $y
    }
}
if {$count > 0} {
    set centre_x [expr {$sum_x / double($count)}]
    set centre_y [expr {$sum_y / double($count)}]
    puts [format "spare gates near the centroid of u_action_resolver (%.1f, %.1f um, %d cells)" \
        [um $centre_x] [um $centre_y] $count]
    foreach radius {30 60} {
        set near {}
        set total 0
        foreach inst $spares {
            set master [[$inst getMaster] getName]
            if {$master eq $tie_master || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
            lassign [$inst getLocation] x y
            if {hypot($x - $centre_x, $y - $centre_y) <= $radius * $dbu} {
                dict incr near [regsub {_ASAP7_75t_.*$} $master {}]
                incr total
            }
        }
        puts "  within $radius um: $total gates ([join [lmap {master number} $near { string cat "$master $number" }] {, }])"
    }
}

if {[llength $failures] > 0} {
    puts "SPARES FAILED: [llength $failures] misses"
    exit 1
}
puts "SPARES PASSED"
exit 0
