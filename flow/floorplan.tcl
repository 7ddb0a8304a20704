# Macro floorplan: sensor, staging banks, map cache and descriptor queue

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Positions snap to the rows' sites, rounding towards the inside of the core
proc on_grid {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    switch $direction {
        up { set steps [expr {ceil($steps - 1e-6)}] }
        down { set steps [expr {floor($steps + 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [format %.3f [expr {$origin + $steps * $step}]]
}

proc grid_x {x {direction near}} {
    on_grid $x $::core_left $::site_width $direction
}

proc grid_y {y {direction near}} {
    on_grid $y $::core_bottom $::row_height $direction
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc width_of {inst} {
    microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
    microns [[$inst getMaster] getHeight]
}

# A macro's pins must lie on the tracks of their layer, or the router finds no way into them. Its y
# comes down to the nearest place where its first pin on a horizontal layer sits on a track.
proc on_track {inst y {orientation R0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [[$inst getMaster] getHeight]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
                set offset [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$orientation in {MX R180}} {
                    set offset [expr {$height - $offset}]
                }
                set pin_y [expr {round($y * $dbu) + $offset}]
                set track_y {}
                foreach track [[$block findTrackGrid $layer] getGridY] {
                    if {$track <= $pin_y} {
                        set track_y $track
                    }
                }
                if {$track_y eq ""} {
                    error "floorplan: no $layer track below the pins of [$inst getName]"
                }
                # Down to the track would leave the core: take the next track up instead.
                if {$y - ($pin_y - $track_y) / double($dbu) < $::core_bottom - 1e-6} {
                    foreach track [[$block findTrackGrid $layer] getGridY] {
                        if {$track > $pin_y} {
                            return [expr {$y + ($track - $pin_y) / double($dbu)}]
                        }
                    }
                }
                return [expr {$y - ($pin_y - $track_y) / double($dbu)}]
            }
        }
    }
    return $y
}

# The register file's pins are 24 nm squares, some of them 24 nm below an M4 supply stripe. A via
# dropped into such a pin needs an M4 stub long enough for the minimum area, and a stub that grows
# east runs into the stripe. The queue therefore moves west, a site at a time, until no vertical
# track of M2, M3 or M5 crosses its pins, and the router enters them along M4 from the west.
proc off_vertical_tracks {inst x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin_spans {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_spans [list [$box xMin] [$box xMax]]
            }
        }
    }
    set pin_spans [lsort -unique $pin_spans]
    set tracks {}
    foreach layer {M2 M3 M5} {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        lappend tracks {*}[$grid getGridX]
    }
    for {set step 0} {$step < 20} {incr step} {
        set left [expr {round($x * $dbu)}]
        set crossed 0
        foreach span $pin_spans {
            lassign $span low high
            foreach track $tracks {
                if {$track >= $left + $low && $track <= $left + $high} {
                    set crossed 1
                    break
                }
            }
            if {$crossed} break
        }
        if {!$crossed} {
            return $x
        }
        set x [grid_x [expr {$x - $::site_width}] down]
    }
    error "floorplan: no place off the vertical tracks for [$inst getName]"
}

proc place {inst x y orientation} {
    set y [on_track $inst $y $orientation]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Sensor at 40% of the width and half the height, fixed by the thermal plan
set sensor [find_macro u_sensor]
set sensor_x [grid_x [expr {0.4 * $die_width - [width_of $sensor] / 2}]]
set sensor_y [grid_y [expr {0.5 * $die_height - [height_of $sensor] / 2}]]
place $sensor $sensor_x $sensor_y R0

# The track alignment may have moved the sensor down, so the halo follows its real place.
set sensor_x [expr {[[$sensor getBBox] xMin] / double($dbu)}]
set sensor_y [expr {[[$sensor getBBox] yMin] / double($dbu)}]

# Sensor halo: no cells, and no routing below M6
set halo $::env(SENSOR_HALO)
set keepout [list [expr {$sensor_x - $halo}] [expr {$sensor_y - $halo}] \
    [expr {$sensor_x + [width_of $sensor] + $halo}] [expr {$sensor_y + [height_of $sensor] + $halo}]]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# Passages past the sensor
# Soft blockages keep logic out of the band between the halo and the north macros, the one place
# where wires cross the sensor column on every layer, and optionally out of a ring round the halo.
if {$::env(SENSOR_CORRIDOR_BLOCKAGE) > 0} {
    set margin $::env(SENSOR_CORRIDOR_BLOCKAGE)
    set corridor [odb::dbBlockage_create $block [expr {round(([lindex $keepout 0] - $margin) * $dbu)}] \
        [expr {round([lindex $keepout 3] * $dbu)}] [expr {round(([lindex $keepout 2] + $margin) * $dbu)}] \
        [expr {round(($core_top - 42.0) * $dbu)}]]
    $corridor setSoft
}
if {$::env(SENSOR_RING_BLOCKAGE) > 0} {
    set ring $::env(SENSOR_RING_BLOCKAGE)
    set outer [list [expr {[lindex $keepout 0] - $ring}] [expr {[lindex $keepout 1] - $ring}] \
        [expr {[lindex $keepout 2] + $ring}] [expr {[lindex $keepout 3] + $ring}]]
    foreach side [list \
        [list [lindex $outer 0] [lindex $outer 1] [lindex $keepout 0] [lindex $outer 3]] \
        [list [lindex $keepout 2] [lindex $outer 1] [lindex $outer 2] [lindex $outer 3]] \
        [list [lindex $keepout 0] [lindex $outer 1] [lindex $keepout 2] [lindex $keepout 1]]] {
        set box [lmap value $side { expr {round($value * $dbu)} }]
        [odb::dbBlockage_create $block {*}$box] setSoft
    }
}

# Staging macros along the south edge in pairs, whose pins face a channel between them
#   all_east    each bank's halves as a pair, all four banks east of the halo, so the read chain
#               runs one way into the egress
#   bank_pairs  each bank's halves as a pair, banks 0 and 1 west, banks 2 and 3 east (release 1.0)
#   bit_slice   the low halves (bits 0 to 127) west of the sensor and the high halves east of it
#   single_east one macro a bank (the derivative W256), all four east of the halo in bank order, each
#               with its pin edge facing a channel on its west side
set arrangement $::env(STAGING_ARRANGEMENT)
set channel $::env(STAGING_CHANNEL)
set single_macros [expr {$arrangement eq "single_east"}]
set banks_east [expr {$arrangement in {all_east single_east}}]
proc staging {bank half} {
    if {$::single_macros} {
        return [find_macro "u_staging_buffer\\.u_bank${bank}\\.u_macro"]
    }
    find_macro "u_staging_buffer\\.u_bank${bank}_${half}\\.u_macro"
}
switch $arrangement {
    bit_slice {
        set west_pairs [list [list 0 low 1 low] [list 2 low 3 low]]
        set east_pairs [list [list 0 high 1 high] [list 2 high 3 high]]
    }
    bank_pairs {
        set west_pairs [list [list 0 low 0 high] [list 1 low 1 high]]
        set east_pairs [list [list 2 low 2 high] [list 3 low 3 high]]
    }
    all_east {
        set west_pairs {}
        set east_pairs [list [list 0 low 0 high] [list 1 low 1 high] [list 2 low 2 high] [list 3 low 3 high]]
    }
    single_east {
        set west_pairs {}
        set east_pairs {}
    }
    default {
        error "floorplan: STAGING_ARRANGEMENT $arrangement is not bit_slice, bank_pairs, all_east or single_east"
    }
}

# Macros side by side either abut or stand apart by the wide-metal spacing of their M4
# obstructions (72 nm). The site grid alone left 20 nm between them, which the router flags.
set macro_gap 0.072

# The read data pins lie low on each macro's pin edge. Turned upside down (STAGING_FLIP), the
# macros face them to the free band above the banks, where the egress sits. STAGING_LIFT instead
# raises the macros and keeps logic out of the strip below them with a soft blockage.
set flip $::env(STAGING_FLIP)
set staging_bottom [grid_y [expr {$core_bottom + $::env(STAGING_LIFT)}] up]
proc place_pairs {pairs x {dry_run 0}} {
    set right $x
    foreach pair $pairs {
        lassign $pair west_bank west_half east_bank east_half
        set west [staging $west_bank $west_half]
        set east [staging $east_bank $east_half]
        if {!$dry_run} {
            place $west $x $::staging_bottom [expr {$::flip ? "R180" : "MY"}]
        }
        set x [grid_x [expr {$x + [width_of $west] + $::channel}] up]
        if {!$dry_run} {
            place $east $x $::staging_bottom [expr {$::flip ? "MX" : "R0"}]
            if {$::staging_bottom > $::core_bottom} {
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                set strip [odb::dbBlockage_create [ord::get_db_block] [[$west getBBox] xMin] \
                    [expr {round($::core_bottom * $dbu)}] [[$east getBBox] xMax] [[$west getBBox] yMin]]
                $strip setSoft
            }
        }
        set right [expr {$x + [width_of $east]}]
        set x [grid_x [expr {$right + $::macro_gap}] up]
    }
    return [list $x $right]
}

# One macro a bank: its channel, then the macro with its pins facing the channel. All 525 pins of a
# 256x256 macro lie on that edge, four to a router gcell, so the gcell column that holds the edge
# must not also lie over the macro, where it loses the layers below M5. Each macro therefore moves
# west to the nearest site whose x lies less than a site past a gcell boundary (STAGING_GCELL, um).
proc gcell_edge {x} {
    if {![info exists ::env(STAGING_GCELL)] || $::env(STAGING_GCELL) <= 0} {
        return $x
    }
    set step $::env(STAGING_GCELL)
    while {fmod($x + 1e-6, $step) >= $::site_width} {
        set x [grid_x [expr {$x - $::site_width}] down]
    }
    return $x
}

proc place_singles {x {dry_run 0}} {
    set right $x
    foreach bank {0 1 2 3} {
        set macro [staging $bank {}]
        set x [gcell_edge [grid_x [expr {$x + $::channel}] up]]
        if {!$dry_run} {
            place $macro $x $::staging_bottom [expr {$::flip ? "MX" : "R0"}]
        }
        set right [expr {$x + [width_of $macro]}]
        set x [grid_x [expr {$right + $::macro_gap}] up]
    }
    return [list $x $right]
}

set x [lindex [place_pairs $west_pairs $core_left] 0]
if {$x > [lindex $keepout 0]} {
    error "floorplan: the staging macros west of the sensor end at x = $x, inside the sensor halo"
}

# With all banks east, they end at the core's east edge, and the room left over opens a passage
# between the halo and bank 0 for wires that pass the sensor on its east side.
set x [grid_x [lindex $keepout 2] up]
if {$single_macros} {
    set x [grid_x [expr {$x + $core_right - [lindex [place_singles $x 1] 1]}] down]
    while {[lindex [place_singles $x 1] 1] > $core_right} {
        set x [grid_x [expr {$x - $site_width}] down]
    }
    set right [lindex [place_singles $x] 1]
} else {
    if {$arrangement eq "all_east"} {
        set x [grid_x [expr {$x + $core_right - [lindex [place_pairs $east_pairs $x 1] 1]}] down]
        while {[lindex [place_pairs $east_pairs $x 1] 1] > $core_right} {
            set x [grid_x [expr {$x - $site_width}] down]
        }
    }
    set right [lindex [place_pairs $east_pairs $x] 1]
}
if {$right > $core_right} {
    error "floorplan: staging macros end at x = $right, beyond the core"
}

# Map cache, each way a tag bank (MY) and an entry bank (R0) facing a 12 um channel
#   west        north edge from 3/16 of the width (60 um of the trial 320 um)
#   east        north edge from the sensor halo's east edge
#   northwest   ways 2 and 3 under ways 0 and 1, MAP_CACHE_INSET from the west edge
set rows [list [list 0 1 2 3]]
switch $::env(MAP_CACHE_PLACE) {
    west { set start [grid_x [expr {3.0 / 16.0 * $die_width}]] }
    east { set start [grid_x [lindex $keepout 2] up] }
    northwest {
        set start [grid_x [expr {$core_left + $::env(MAP_CACHE_INSET)}] up]
        set rows [list [list 0 1] [list 2 3]]
    }
    default { error "floorplan: MAP_CACHE_PLACE $::env(MAP_CACHE_PLACE) is not west, east or northwest" }
}
set top $core_top
set map_cache_right 0.0
foreach ways $rows {
    set x $start
    foreach way $ways {
        set tag [find_macro "u_map_cache\\.u_tag_way${way}\\.u_macro"]
        set entry [find_macro "u_map_cache\\.u_entry_way${way}\\.u_macro"]
        set y [grid_y [expr {$top - [height_of $tag]}] down]
        place $tag $x $y MY
        set x [grid_x [expr {$x + [width_of $tag] + 12.0}] up]
        place $entry $x $y R0
        set x [grid_x [expr {$x + [width_of $entry] + $macro_gap}] up]
    }
    set map_cache_right [expr {max($map_cache_right, $x)}]
    set top [expr {[[$tag getBBox] yMin] / double($dbu) - $macro_gap}]
}
if {$map_cache_right > [lindex $keepout 0] && $::env(MAP_CACHE_PLACE) eq "northwest"} {
    error "floorplan: the map cache ends at x = $map_cache_right, inside the sensor halo"
}

# East of the corridor, the band between the staging banks and the map cache is the passage for
# every wire that runs east or west below the map cache, since only M6 runs east over the banks. The
# placer fills it with overlap-table logic, whose pins take its M2 and M4 tracks, so its density is
# held to PASSAGE_DENSITY percent (0 for no limit).
if {$::env(PASSAGE_DENSITY) > 0 && $banks_east && $::env(MAP_CACHE_PLACE) eq "west"} {
    set banks_top 0.0
    foreach inst [$block getInsts] {
        if {[string match "u_staging_buffer.*" [$inst getName]] && [[$inst getMaster] isBlock]} {
            set banks_top [expr {max($banks_top, [[$inst getBBox] yMax] / double($dbu))}]
        }
    }
    set passage_left [expr {[lindex $keepout 2] + max($::env(SENSOR_CORRIDOR_BLOCKAGE), $::env(SENSOR_RING_BLOCKAGE))}]
    # Over the mouth of bank 0's channel the limit pushed logic down into the channel, where the
    # first write-data stage stands, so the passage starts at the channel's east side.
    set bank0_east [expr {[[[staging 0 high] getBBox] xMin] / double($dbu)}]
    set passage_left [expr {max($passage_left, $bank0_east)}]
    set passage_top [expr {$top + $macro_gap}]
    if {$banks_top <= 0.0 || $passage_top <= $banks_top || $map_cache_right <= $passage_left} {
        error "floorplan: no passage between the staging banks (top $banks_top) and the map cache (bottom $passage_top, east end $map_cache_right)"
    }
    create_blockage -region [list $passage_left $banks_top $map_cache_right $passage_top] -max_density $::env(PASSAGE_DENSITY)
    puts [format "floorplan: passage %.1f %.1f %.1f %.1f at most %d%% full" $passage_left $banks_top $map_cache_right $passage_top $::env(PASSAGE_DENSITY)]
}

# Descriptor queue on the east edge, upper half, pins facing west. With all banks east, the engine
# pins take the east edge above them, so the queue moves 12 um in from the east edge, its halves
# facing an 8 um channel. It draws the densest current of the block, and at the north edge it lay
# 37 um from the nearest VDD bump (VDD drop 1.58%), so it is centred on the highest row of VDD
# bumps instead. QUEUE_PLACE stack keeps the 1.0 column of two R0 halves, 12 um in.
if {$banks_east && $::env(QUEUE_PLACE) eq "stack"} {
    set y $core_top
    foreach half {high low} {
        set queue [find_macro "u_descriptor_queue\\.u_queue_${half}\\.u_macro"]
        set y [grid_y [expr {$y - [height_of $queue] - $macro_gap}] down]
        set x [off_vertical_tracks $queue [grid_x [expr {$core_right - 12.0 - [width_of $queue]}] down]]
        place $queue $x $y R0
    }
} elseif {$banks_east} {
    source [file join [file dirname [info script]] bumps.tcl]
    set low [find_macro "u_descriptor_queue\\.u_queue_low\\.u_macro"]
    set high [find_macro "u_descriptor_queue\\.u_queue_high\\.u_macro"]
    set row {}
    foreach site [bump_sites] {
        lassign $site supply site_x site_y
        if {$supply eq "VDD" && $site_y + [height_of $high] / 2 <= $core_top && ($row eq "" || $site_y > $row)} {
            set row $site_y
        }
    }
    set y [grid_y [expr {$row - [height_of $high] / 2}]]
    set x [grid_x [expr {$core_right - 12.0 - [width_of $high]}] down]
    set x [off_vertical_tracks $high $x]
    place $high $x $y R0
    set x [grid_x [expr {$x - 8.0 - [width_of $low]}] down]
    place $low $x $y MY
    # The channel between the halves has rows of 4 um stubs fed at one end, so a clock gate or tree
    # buffer there sets the block's worst drop. A soft blockage keeps global placement out of it.
    if {$::env(QUEUE_CHANNEL_BLOCKAGE)} {
        set low_box [$low getBBox]
        set high_box [$high getBBox]
        set channel [odb::dbBlockage_create $block [$low_box xMax] [$low_box yMin] \
            [$high_box xMin] [$high_box yMax]]
        $channel setSoft
    }
} else {
    set y $core_top
    foreach half {high low} {
        set queue [find_macro "u_descriptor_queue\\.u_queue_${half}\\.u_macro"]
        set y [grid_y [expr {$y - [height_of $queue] - $macro_gap}] down]
        set x [off_vertical_tracks $queue [grid_x [expr {$core_right - [width_of $queue]}] down]]
        if {$x < $map_cache_right} {
            error "floorplan: the descriptor queue at x = $x overlaps the map cache"
        }
        place $queue $x $y R0
    }
    if {$y < $core_bottom + $die_height / 2} {
        error "floorplan: the descriptor queue reaches below half the height"
    }
}

# Every kit and sensor macro must now be placed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [$inst getName] has no place in the floorplan"
    }
}

# Placement removes buffers before it runs, and this one carries sensor_clk.
foreach inst [$block getInsts] {
    if {[string match *u_clock_divider.u_clock_buffer [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
