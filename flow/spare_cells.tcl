# Spare cells for metal-only fixes, placed and fixed after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Keep-outs: macros with a clearance, their halos, every blockage hard or soft, and the narrow
# channels between facing macros or between a macro and the sensor halo
set clearance [to_dbu $::env(SPARE_MACRO_CLEARANCE)]
set keepouts {}
set solids {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend solids [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    # A density limit only steers the placer, and goes before detailed placement
    if {[$blockage getMaxDensity] > 0.0} continue
    set box [$blockage getBBox]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts $rectangle
    if {![$blockage isSoft]} {
        lappend solids $rectangle
    }
}
foreach solid $solids {
    lassign $solid x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
        [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}

set channel_width [to_dbu $::env(SPARE_CHANNEL_WIDTH)]
set channels {}
foreach first $solids {
    foreach second $solids {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$high > $low && $bx0 >= $ax1 && $bx0 - $ax1 < $channel_width} {
            lappend channels [list $ax1 $low $bx0 $high]
        }
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$high > $low && $by0 >= $ay1 && $by0 - $ay1 < $channel_width} {
            lappend channels [list $low $ay1 $high $by0]
        }
    }
}
lappend keepouts {*}$channels

proc overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
        }
    }
    return 0
}

# Rows by height, and the spans that fixed cells (taps, row ends) already take in each
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y $row
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Density of the modules that take late changes, on the dense grid
set dense_modules $::env(SPARE_DENSE_MODULES)
set fine_columns [expr {max(1, round(([lindex $core_box 2] - [lindex $core_box 0]) / double([to_dbu $::env(SPARE_DENSE_PITCH)])))}]
set fine_rows [expr {max(1, round(([lindex $core_box 3] - [lindex $core_box 1]) / double([to_dbu $::env(SPARE_DENSE_PITCH)])))}]
set fine_width [expr {([lindex $core_box 2] - [lindex $core_box 0]) / double($fine_columns)}]
set fine_height [expr {([lindex $core_box 3] - [lindex $core_box 1]) / double($fine_rows)}]
set density {}
set dense_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [lsearch -exact $dense_modules [lindex [split $name .] 0]] < 0} continue
    lassign [$inst getLocation] x y
    set column [expr {min($fine_columns - 1, max(0, int(($x - [lindex $core_box 0]) / $fine_width)))}]
    set row [expr {min($fine_rows - 1, max(0, int(($y - [lindex $core_box 1]) / $fine_height)))}]
    dict incr density "$column $row"
    incr dense_cells
}
set dense_threshold [expr {$::env(SPARE_DENSE_RATIO) * $dense_cells / double($fine_columns * $fine_rows)}]

# Cluster centres: one per tile of the base grid, or one per dense tile in a base tile that holds
# any dense tile, so that a dense area has no gap at a base tile's edge
set ratio [expr {max(1, round(double($::env(SPARE_PITCH)) / $::env(SPARE_DENSE_PITCH)))}]
set centres {}
set reserves {}
for {set base_row 0} {$base_row * $ratio < $fine_rows} {incr base_row} {
    for {set base_column 0} {$base_column * $ratio < $fine_columns} {incr base_column} {
        set members {}
        set dense 0
        for {set row [expr {$base_row * $ratio}]} {$row < min($fine_rows, ($base_row + 1) * $ratio)} {incr row} {
            for {set column [expr {$base_column * $ratio}]} {$column < min($fine_columns, ($base_column + 1) * $ratio)} {incr column} {
                lappend members [list $column $row]
                if {[dict exists $density "$column $row"] && [dict get $density "$column $row"] >= $dense_threshold} {
                    set dense 1
                }
            }
        }
        if {$dense} {
            foreach member $members {
                lassign $member column row
                lappend centres [list [expr {[lindex $core_box 0] + ($column + 0.5) * $fine_width}] \
                    [expr {[lindex $core_box 1] + ($row + 0.5) * $fine_height}] [expr {$fine_width / 2}] dense]
            }
        } else {
            foreach member $members {
                lassign $member column row
                set count 0
                if {[dict exists $density "$column $row"]} {
                    set count [dict get $density "$column $row"]
                }
                lappend reserves [list $count [expr {[lindex $core_box 0] + ($column + 0.5) * $fine_width}] \
                    [expr {[lindex $core_box 1] + ($row + 0.5) * $fine_height}] [expr {$fine_width / 2}] reserve]
            }
            set first [lindex $members 0]
            set last [lindex $members end]
            set x [expr {[lindex $core_box 0] + ([lindex $first 0] + [lindex $last 0] + 1) * $fine_width / 2}]
            set y [expr {[lindex $core_box 1] + ([lindex $first 1] + [lindex $last 1] + 1) * $fine_height / 2}]
            lappend centres [list $x $y [expr {$fine_width * ([lindex $last 0] - [lindex $first 0] + 1) / 2}] base]
        }
    }
}

# Focus: a square of clusters at a finer pitch about the registers that feed the decisions likeliest
# to change, whose logic lies between them
set focus_patterns $::env(SPARE_FOCUS_CELLS)
if {[llength $focus_patterns] > 0} {
    set focus_x 0
    set focus_y 0
    set focus_count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $focus_patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                set focus_x [expr {$focus_x + $x}]
                set focus_y [expr {$focus_y + $y}]
                incr focus_count
                break
            }
        }
    }
    if {$focus_count == 0} {
        error "spare cells: no cell matches SPARE_FOCUS_CELLS"
    }
    set focus_x [expr {$focus_x / double($focus_count)}]
    set focus_y [expr {$focus_y / double($focus_count)}]
    set focus_pitch [to_dbu $::env(SPARE_FOCUS_PITCH)]
    set side $::env(SPARE_FOCUS_SIDE)
    for {set row 0} {$row < $side} {incr row} {
        for {set column 0} {$column < $side} {incr column} {
            lappend centres [list [expr {$focus_x + ($column - ($side - 1) / 2.0) * $focus_pitch}] \
                [expr {$focus_y + ($row - ($side - 1) / 2.0) * $focus_pitch}] [expr {$focus_pitch / 2}] focus]
        }
    }
    puts "spare cells: focus about ([microns [expr {round($focus_x)}]], [microns [expr {round($focus_y)}]]) from $focus_count cells"
}

# Cluster contents, the tie cells last, and the inputs that the ties hold
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "spare cells: no master $::env(SPARE_TIE)"
}
proc cluster_masters {mix} {
    global db tie_master
    set masters {}
    foreach {name count} [concat $mix $::env(SPARE_FLOPS)] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare cells: no master $name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }
    set tied_pins 0
    foreach master $masters {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
                incr tied_pins
            }
        }
    }
    set tie_count [expr {($tied_pins + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
    for {set index 0} {$index < $tie_count} {incr index} {
        lappend masters $tie_master
    }
    return [list $masters $tied_pins]
}
set mixes [dict create base [cluster_masters $::env(SPARE_MIX)] focus [cluster_masters $::env(SPARE_FOCUS_MIX)]]

# Rows of one cluster, wide enough for the larger mix
set cluster_width 0
dict for {grade mix} $mixes {
    set width 0
    foreach master [lindex $mix 0] {
        incr width [$master getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
set row_width [expr {$cluster_width / $cluster_rows + 4 * $site_width}]

# Sites for one cluster about a centre, on rows above and below it, each cell clear of the
# keep-outs, the fixed cells and the core edge. Returns {} when the cluster does not fit.
proc cluster_sites {x y masters} {
    global core_box site_width row_height rows taken keepouts row_width cluster_rows
    set row_y [expr {[lindex $core_box 1] + round(($y - [lindex $core_box 1]) / double($row_height)) * $row_height}]
    set offsets {0}
    for {set step 1} {$step <= $cluster_rows} {incr step} {
        lappend offsets $step [expr {-$step}]
    }
    set sites {}
    set pending $masters
    foreach offset $offsets {
        if {[llength $pending] == 0} break
        set y0 [expr {$row_y + $offset * $row_height}]
        if {![dict exists $rows $y0]} continue
        set start [expr {[lindex $core_box 0] + round(($x - $row_width / 2 - [lindex $core_box 0]) / double($site_width)) * $site_width}]
        set cursor $start
        set used {}
        set fixed {}
        if {[dict exists $taken $y0]} {
            set fixed [dict get $taken $y0]
        }
        while {[llength $pending] > 0 && $cursor < $start + $row_width} {
            set master [lindex $pending 0]
            set box [list $cursor $y0 [expr {$cursor + [$master getWidth]}] [expr {$y0 + $row_height}]]
            if {$cursor < [lindex $core_box 0] || [lindex $box 2] > [lindex $core_box 2] ||
                [overlaps $box $keepouts] || [overlaps $box $fixed] || [overlaps $box $used]} {
                incr cursor $site_width
                continue
            }
            lappend sites [list $master $cursor $y0 [[dict get $rows $y0] getOrient]]
            lappend used $box
            set pending [lrange $pending 1 end]
            incr cursor [$master getWidth]
        }
    }
    if {[llength $pending] > 0} {
        return {}
    }
    return $sites
}

# A centre in a keep-out moves outwards in 1 um steps, up to half its tile, to the nearest place
# where the whole cluster fits
proc find_sites {x y reach masters} {
    set step [to_dbu 1.0]
    for {set radius 0} {$radius <= $reach} {incr radius $step} {
        set tried {}
        for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $step} {
            foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
                set sites [cluster_sites [expr {round($x + $dx)}] [expr {round($y + $dy)}] $masters]
                if {[llength $sites] > 0} {
                    return $sites
                }
            }
        }
    }
    return {}
}

# Short names for the instances
proc kind {master} {
    regsub {_ASAP7_75t_.*$} [$master getName] {} name
    regsub {x[0-9p]+$} $name {} name
    return [string tolower $name]
}

# Clusters
# scan_en is dont-touch from the scan swap on, which also bars new loads, so it opens for the
# spare flops and closes again at the end
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set kept [list $clock_net [$clock_net isDoNotTouch] $scan_enable [$scan_enable isDoNotTouch]]
$clock_net setDoNotTouch 0
$scan_enable setDoNotTouch 0
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
# The grid's count follows where the dense modules fall, so when it holds fewer than
# SPARE_MIN_CLUSTERS, the densest 20 um squares of the other tiles take one cluster each until it
# does. Release 1.7's dense logic left the squares under the sensor, where fewer clusters fit.
set reserves [lsort -integer -decreasing -index 0 $reserves]
set cluster 0
set created 0
set dropped 0
set grades {}
set position 0
while {$position < [llength $centres] || ($cluster < $::env(SPARE_MIN_CLUSTERS) && [llength $reserves] > 0)} {
    if {$position == [llength $centres]} {
        lappend centres [lrange [lindex $reserves 0] 1 end]
        set reserves [lrange $reserves 1 end]
    }
    set centre [lindex $centres $position]
    incr position
    lassign $centre x y reach grade
    lassign [dict get $mixes [expr {$grade eq "focus" ? "focus" : "base"}]] masters tied_pins
    set sites [find_sites $x $y [expr {round($reach)}] $masters]
    if {[llength $sites] == 0} {
        incr dropped
        continue
    }

    set ties {}
    set members {}
    set index 0
    foreach site $sites {
        lassign $site master x0 y0 orient
        set inst [odb::dbInst_create $block $master "spare_${cluster}_[kind $master]_$index"]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus FIRM
        dict lappend taken $y0 [list $x0 $y0 [expr {$x0 + [$master getWidth]}] [expr {$y0 + $row_height}]]
        if {$master eq $tie_master} {
            set net [odb::dbNet_create $block "spare_${cluster}_tie_[llength $ties]"]
            [$inst findITerm $tie_pin] connect $net
            lappend ties $net
        } else {
            lappend members $inst
        }
        incr index
        incr created
    }

    # Inputs spread over the tie nets. The flop takes the clock and scan enable, and stays free
    # of dont-touch because the tree builder skips a dont-touch sink.
    set pin_index 0
    foreach inst $members {
        set master [$inst getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$inst findITerm [$mterm getName]]
            switch -- [$mterm getName] {
                CLK { $pin connect $clock_net }
                SE { $pin connect $scan_enable }
                SI {}
                default {
                    $pin connect [lindex $ties [expr {$pin_index * [llength $ties] / $tied_pins}]]
                    incr pin_index
                }
            }
        }
        if {[$master findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $ties {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    dict incr grades $grade
    incr cluster
}

foreach {net state} $kept {
    $net setDoNotTouch $state
}

puts "spare cells: $created cells in $cluster clusters ([join [lmap {grade count} $grades { string cat "$count $grade" }] {, }]), $dropped centres without room"
if {$cluster < $::env(SPARE_MIN_CLUSTERS)} {
    error "spare cells: $cluster clusters, fewer than SPARE_MIN_CLUSTERS ($::env(SPARE_MIN_CLUSTERS))"
}
