# Staging write-data registers placed against the bank pins that they drive

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows, as globals for row_at, since the flow sources hooks inside a procedure
set ::channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::channel_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

proc row_at {x y} {
    foreach row $::channel_rows {
        lassign $row left bottom right top orient
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return $row
        }
    }
    return ""
}

# A bank is a pair of 128-bit halves, or one macro of the whole beat (STAGING_BANK_MACROS = 1)
set ::bank_macros [expr {[info exists ::env(STAGING_BANK_MACROS)] ? $::env(STAGING_BANK_MACROS) : 2}]
proc bank_macro {bank half} {
    set name [expr {$::bank_macros == 1 ? "u_staging_buffer.u_bank${bank}.u_macro" : "u_staging_buffer.u_bank${bank}_${half}.u_macro"}]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "write data stages: no macro for bank $bank, $half half"
    }
    return $inst
}

# A register goes into the row level with the pin that it writes, at the row's end on the pin's side
# of the channel, past the end tap (side channel). With side west, both halves' registers stand in
# the rows that end at the west face of the bank's low half, two to a row. Where a row is full,
# the next free row up or down takes the register.
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
set placed 0
foreach {pattern bank side} $::env(WRITE_DATA_STAGES) {
    set per_row [expr {$side eq "west" || $::bank_macros == 1 ? 2 : 1}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $pattern $name] != 0} continue
        if {![regexp {^\\?\[([0-9]+)\\?\]} [string range $name [string length $pattern] end] -> bit]} continue
        set half [expr {$bit < 128 ? "low" : "high"}]
        set macro [bank_macro $bank $half]
        set pin [$macro findITerm "wd_in\[[expr {$::bank_macros == 1 ? $bit : $bit % 128}]\]"]
        lassign [$pin getAvgXY] found pin_x pin_y
        set macro_box [$macro getBBox]
        if {$side eq "west"} {
            set east 0
            set probe [expr {[[[bank_macro $bank low] getBBox] xMin] - round($::env(STAGING_CHANNEL) * $dbu / 2)}]
        } else {
            set east [expr {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])}]
            set probe [expr {$pin_x + ($east ? 1 : -1) * round($::env(STAGING_CHANNEL) * $dbu / 2)}]
        }
        set width [[$inst getMaster] getWidth]

        set spot ""
        for {set step 0} {$step < 40 && $spot eq ""} {incr step} {
            foreach offset [list $step [expr {-$step}]] {
                set row [row_at $probe [expr {$pin_y + $offset * $row_height}]]
                if {$row eq ""} continue
                lassign $row left bottom right top orient
                set key "$left $bottom $east"
                set slot [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
                if {$slot >= $per_row} continue
                dict set taken $key [expr {$slot + 1}]
                set x [expr {$east ? $left + $tap_width + $slot * $width : $right - $tap_width - ($slot + 1) * $width}]
                set spot [list $x $bottom $orient]
                break
            }
        }
        if {$spot eq ""} {
            error "write data stages: no free row near [[$pin getMTerm] getName] of [$macro getName]"
        }

        lassign $spot x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
    }
}
set expected [expr {[llength $::env(WRITE_DATA_STAGES)] / 3 * 256}]
if {$placed != $expected} {
    error "write data stages: $placed registers placed, expected $expected"
}
puts "write data stages: $placed registers placed against their bank pins"
