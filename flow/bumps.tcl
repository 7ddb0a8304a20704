# Bump sites, anchored on the sensor centre

# VDD sites lie every 50 um from 12.5 um south-west of the sensor centre, VSS sites 25 um further
# in x and y. The VDD and VSS sites next to the sensor belong to its own supply. Sites whose 16 um
# pad would reach past the core are left out.
proc bump_sites {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sensor [[$block findInst u_sensor] getBBox]
    set sensor_x [expr {([$sensor xMin] + [$sensor xMax]) / 2.0 / $dbu}]
    set sensor_y [expr {([$sensor yMin] + [$sensor yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu) + $::bump_pad / 2}]
    set bottom [expr {[$core yMin] / double($dbu) + $::bump_pad / 2}]
    set right [expr {[$core xMax] / double($dbu) - $::bump_pad / 2}]
    set top [expr {[$core yMax] / double($dbu) - $::bump_pad / 2}]

    set sites {}
    foreach {net shift own} [list VDD -$::bump_offset VDD_SENSOR VSS $::bump_offset VSS_SENSOR] {
        set first_x [expr {$sensor_x + $shift - floor(($sensor_x + $shift - $left) / $::bump_pitch) * $::bump_pitch}]
        set first_y [expr {$sensor_y + $shift - floor(($sensor_y + $shift - $bottom) / $::bump_pitch) * $::bump_pitch}]
        for {set x $first_x} {$x <= $right} {set x [expr {$x + $::bump_pitch}]} {
            for {set y $first_y} {$y <= $top} {set y [expr {$y + $::bump_pitch}]} {
                set supply $net
                if {abs($x - $sensor_x - $shift) < 1e-6 && abs($y - $sensor_y - $shift) < 1e-6} {
                    set supply $own
                }
                lappend sites [list $supply [format %.3f $x] [format %.3f $y]]
            }
        }
    }
    return $sites
}

set bump_pitch 50.0
set bump_offset 12.5
set bump_pad 16.0
