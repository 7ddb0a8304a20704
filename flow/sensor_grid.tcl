# Sensor supply: a window in the digital mesh, the sensor's own straps, and the bump pins

source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Digital shapes below M6 leave the sensor halo, and those on M8 and M9 leave a window of the
# sensor and 7 um around it (44 um), which the two sensor pads need.
set sensor_box [[$block findInst u_sensor] getBBox]
proc around {box margin} {
    set margin [expr {round($margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
set keepouts [list \
    [around $sensor_box $::env(SENSOR_HALO)] {M1 M2 M3 M4 M5} \
    [around $sensor_box $::env(SENSOR_WINDOW_MARGIN)] {M8 M9}]

set cut {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach {keepout keepout_layers} $keepouts {
                lassign $keepout left bottom right top
                set shared 0
                foreach layer $layers {
                    if {$layer in $keepout_layers} {
                        set shared 1
                    }
                }
                if {$shared && [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                    lappend cut [list $swire $box $keepout]
                    break
                }
            }
        }
    }
}
foreach entry $cut {
    lassign $entry swire box keepout
    lassign $keepout window_left window_bottom window_right window_top
    if {![$box isVia]} {
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        if {[$box getDX] > [$box getDY]} {
            set pieces [list [list $left $bottom $window_left $top] [list $window_right $bottom $right $top]]
        } else {
            set pieces [list [list $left $bottom $right $window_bottom] [list $left $window_top $right $top]]
        }
        foreach piece $pieces {
            lassign $piece piece_left piece_bottom piece_right piece_top
            if {$piece_right > $piece_left && $piece_top > $piece_bottom} {
                odb::dbSBox_create $swire $layer {*}$piece $type
            }
        }
    }
    odb::dbSBox_destroy $box
}
puts "sensor grid: [llength $cut] digital shapes cut out of the sensor halo and window"

# The sensor's own straps: M8 over its M7 pins, and M9 under its two bump columns. Of two nets on
# one pitch, the second strap lies half a pitch after the first.
pdngen -reset
set_voltage_domain -name CORE -power VDD_SENSOR -ground VSS_SENSOR
define_pdn_grid -name sensor -macro -cells thermal_voltage_sensor -halo [lrepeat 4 $::env(SENSOR_WINDOW_MARGIN)]
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -pitch 6.0 -offset 1.0 -nets {VDD_SENSOR VSS_SENSOR}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -pitch [expr {4 * $bump_offset}] -nets {VDD_SENSOR VSS_SENSOR} \
    -offset [expr {([$sensor_box xMax] - [$sensor_box xMin]) / 2.0 / $dbu - $bump_offset}]
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
pdngen

# Supply pins on M9 where each bump pad covers its net's straps
set top_layer [$tech findLayer M9]
foreach site [bump_sites] {
    lassign $site name x y
    set net [$block findNet $name]
    set pad_left [expr {round(($x - $bump_pad / 2) * $dbu)}]
    set pad_right [expr {round(($x + $bump_pad / 2) * $dbu)}]
    set pad_bottom [expr {round(($y - $bump_pad / 2) * $dbu)}]
    set pad_top [expr {round(($y + $bump_pad / 2) * $dbu)}]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box xMin] >= $pad_left &&
                [$box xMax] <= $pad_right && [$box yMax] > $pad_bottom && [$box yMin] < $pad_top} {
                lappend straps $box
            }
        }
    }
    if {[llength $straps] == 0} {
        error "sensor grid: no $name strap on M9 under the bump at $x, $y"
    }
    set pin [$net get1stBTerm]
    if {$pin eq "NULL"} {
        set pin [odb::dbBTerm_create $net $name]
        $pin setSigType [$net getSigType]
        $pin setIoType INOUT
        $pin setSpecial
    }
    foreach strap $straps {
        set shape [odb::dbBPin_create $pin]
        odb::dbBox_create $shape $top_layer [$strap xMin] [expr {max([$strap yMin], $pad_bottom)}] \
            [$strap xMax] [expr {min([$strap yMax], $pad_top)}]
        $shape setPlacementStatus FIRM
    }
}
