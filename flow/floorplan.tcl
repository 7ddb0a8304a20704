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
proc on_track {inst y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
                set pin_y [expr {round($y * $dbu) + ([$box yMin] + [$box yMax]) / 2}]
                set track_y {}
                foreach track [[$block findTrackGrid $layer] getGridY] {
                    if {$track <= $pin_y} {
                        set track_y $track
                    }
                }
                if {$track_y eq ""} {
                    error "floorplan: no $layer track below the pins of [$inst getName]"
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
    set y [on_track $inst $y]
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

# Staging banks along the south edge, each a low half (MY) and a high half (R0) whose pins face
# a 12 um channel. Banks 0 and 1 start at the west edge, banks 2 and 3 east of the sensor halo.
set channel 12.0
set x $core_left

# Macros side by side either abut or stand apart by the wide-metal spacing of their M4
# obstructions (72 nm). The site grid alone left 20 nm between them, which the router flags.
set macro_gap 0.072

foreach bank {0 1 2 3} {
    if {$bank == 2} {
        set x [grid_x [lindex $keepout 2] up]
    }
    set low [find_macro "u_staging_buffer\\.u_bank${bank}_low\\.u_macro"]
    set high [find_macro "u_staging_buffer\\.u_bank${bank}_high\\.u_macro"]
    place $low $x $core_bottom MY
    set x [grid_x [expr {$x + [width_of $low] + $channel}] up]
    place $high $x $core_bottom R0
    set x [grid_x [expr {$x + [width_of $high] + $macro_gap}] up]
    if {$bank == 1 && $x > [lindex $keepout 0]} {
        error "floorplan: staging banks 0 and 1 end at x = $x, inside the sensor halo"
    }
}
if {$x > $core_right} {
    error "floorplan: staging banks end at x = $x, beyond the core"
}

# Map cache along the north edge from 3/16 of the width (60 um of the trial 320 um), leaving the
# north-west corner to the command ingress. Each way is a tag bank (MY) and an entry bank (R0)
# facing a 12 um channel.
set x [grid_x [expr {3.0 / 16.0 * $die_width}]]
foreach way {0 1 2 3} {
    set tag [find_macro "u_map_cache\\.u_tag_way${way}\\.u_macro"]
    set entry [find_macro "u_map_cache\\.u_entry_way${way}\\.u_macro"]
    place $tag $x [grid_y [expr {$core_top - [height_of $tag]}] down] MY
    set x [grid_x [expr {$x + [width_of $tag] + $channel}] up]
    place $entry $x [grid_y [expr {$core_top - [height_of $entry]}] down] R0
    set x [grid_x [expr {$x + [width_of $entry] + $macro_gap}] up]
}

# Descriptor queue on the east edge, upper half, pins facing west
set y $core_top
foreach half {high low} {
    set queue [find_macro "u_descriptor_queue\\.u_queue_${half}\\.u_macro"]
    set y [grid_y [expr {$y - [height_of $queue] - $macro_gap}] down]
    place $queue [off_vertical_tracks $queue [grid_x [expr {$core_right - [width_of $queue]}] down]] $y R0
}
if {$y < $core_bottom + $die_height / 2} {
    error "floorplan: the descriptor queue reaches below half the height"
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
