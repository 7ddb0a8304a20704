# Well taps, including the short rows in the macro channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# No rows within the sensor's supply window, which the digital rails leave
set sensor_box [[$block findInst u_sensor] getBBox]
set margin [expr {round($::env(SENSOR_WINDOW_MARGIN) * $dbu)}]
set window [list [expr {[$sensor_box xMin] - $margin}] [expr {[$sensor_box yMin] - $margin}] \
    [expr {[$sensor_box xMax] + $margin}] [expr {[$sensor_box yMax] + $margin}]]
lassign $window window_left window_bottom window_right window_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $window_bottom || [$box yMin] >= $window_top ||
        [$box xMax] <= $window_left || [$box xMin] >= $window_right} {
        continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set left_sites [expr {($window_left - [$box xMin]) / $step}]
    set right_start [expr {[$box xMin] + (($window_right - [$box xMin] + $step - 1) / $step) * $step}]
    set right_sites [expr {([$box xMax] - $right_start) / $step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $spacing
    }
}

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows under 14 um beside a macro can get no taps from tapcell, so every row without one gets a tap
# at its west end.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set found 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {$found} {
        continue
    }
    if {[$box dx] < [$tap_master getWidth]} {
        error "tapcell: row [$row getName] is narrower than a tap"
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $y
    $tap setPlacementStatus LOCKED
    incr added
}
puts "tapcell: $added taps added in rows that had none"

# Rows that start at the window's east side, above the staging banks, are fed from one end, because
# the digital M8 and M9 stop at the window. The worst drop of release 1.7 (VSS 1.05%, a tree buffer)
# and of a release 1.8 trial build (VDD 1.68%, a tree buffer and three SRAM clock taps) lay in their
# first 4 um, so cells keep SENSOR_WINDOW_CLEARANCE from the row ends there (VDD 0.85%, VSS 0.94%).
# The row-end taps stay outside, since a fixed cell under a blockage fails the placement check.
set banks_top 0
foreach inst [$block getInsts] {
    if {[string match "u_staging_buffer.*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        set banks_top [expr {max($banks_top, [[$inst getBBox] yMax])}]
    }
}
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set row_start ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $window_right && [$box yMin] >= $banks_top && [$box yMax] <= $window_top} {
        if {$row_start eq "" || [$box xMin] < $row_start} {
            set row_start [$box xMin]
        }
    }
}
# Where no macro stands beside the window below the banks' top (the derivative W256's bank 0 channel),
# those rows start at the window too, and the clearance reaches down to the window's bottom.
set clearance_bottom $banks_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$row_start ne "" && [$box xMin] == $row_start && [$box yMin] < $banks_top && [$box yMax] > $window_bottom} {
        set clearance_bottom [expr {min($clearance_bottom, max([$box yMin], $window_bottom))}]
    }
}
if {$row_start ne "" && $::env(SENSOR_WINDOW_CLEARANCE) > 0} {
    odb::dbBlockage_create $block [expr {$row_start + $tap_width}] $clearance_bottom \
        [expr {$row_start + round($::env(SENSOR_WINDOW_CLEARANCE) * $dbu)}] $window_top
    puts [format "tapcell: no cells from %.2f to %.2f um east of the sensor window, from y = %.2f um" \
        [expr {($row_start + $tap_width) / double($dbu)}] [expr {$row_start / double($dbu) + $::env(SENSOR_WINDOW_CLEARANCE)}] \
        [expr {$clearance_bottom / double($dbu)}]]
}

