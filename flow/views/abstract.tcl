# LEF abstract of the routed block

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)

# The abstract writer covers every used layer over the whole die, pins included. We replace its
# obstructions with the die less each pin and a clearance around it, so that the chip's router can
# reach every pin. The clearance is the wide-metal spacing of M4 to M7 with some margin, because the
# obstructions count as wide metal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clearance [expr {round(0.08 * $dbu)}]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

set holes [dict create]
foreach pin [$block getBTerms] {
    foreach shape [$pin getBPins] {
        foreach box [$shape getBoxes] {
            dict lappend holes [[$box getTechLayer] getName] [list \
                [expr {max([$die xMin], [$box xMin] - $clearance)}] \
                [expr {max([$die yMin], [$box yMin] - $clearance)}] \
                [expr {min([$die xMax], [$box xMax] + $clearance)}] \
                [expr {min([$die yMax], [$box yMax] + $clearance)}]]
        }
    }
}

# Rectangles that cover the die less the holes, slab by slab in x; neighbouring slabs with the same
# rows are merged.
proc cover {die holes} {
    set edges [list [$die xMin] [$die xMax]]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]

    set open {}
    set result {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend cuts [list $y0 $y1]
            }
        }
        set rows {}
        set bottom [$die yMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut y0 y1
            if {$y0 > $bottom} {
                lappend rows [list $bottom $y0]
            }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < [$die yMax]} {
            lappend rows [list $bottom [$die yMax]]
        }

        if {[llength $open] && [lindex $open 1] eq $rows} {
            lset open 2 $right
            continue
        }
        if {[llength $open]} {
            lappend result $open
        }
        set open [list $left $rows $right]
    }
    lappend result $open

    set boxes {}
    foreach slab $result {
        lassign $slab left rows right
        foreach row $rows {
            lappend boxes [list $left [lindex $row 0] $right [lindex $row 1]]
        }
    }
    return $boxes
}

set text "  OBS\n"
foreach layer $layers {
    append text "    LAYER $layer ;\n"
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    foreach box [cover $die $layer_holes] {
        append text "      RECT [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]] ;\n"
    }
}
append text "  END\n"

set file [open $::env(VIEW_OUTPUT)]
set lef [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef found]} {
    error "abstract: no obstructions in $::env(VIEW_OUTPUT)"
}
set lef [string replace $lef [expr {[lindex $found 0] + 1}] [lindex $found 1] $text]
set file [open $::env(VIEW_OUTPUT) w]
puts -nonewline $file $lef
close $file
