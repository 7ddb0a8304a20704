# Bad input for scripts/report_spares.tcl: one spare gate moved into the channel between the
# descriptor queue's halves. Reads SPARE_LEFS and SPARE_LAYOUT, writes MOVED_DEF.

foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_LAYOUT)
set block [ord::get_db_block]

set halves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_descriptor_queue.* [$inst getName]]} {
        lappend halves [$inst getBBox]
    }
}
if {[llength $halves] != 2} {
    error "moved spare: [llength $halves] descriptor queue macros, expected two"
}
lassign [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $halves] west east
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] origin_x origin_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set x [expr {$origin_x + (([$west xMax] + [$east xMin]) / 2 - $origin_x) / $site_width * $site_width}]
set y [expr {$origin_y + (([$west yMin] + [$west yMax]) / 2 - $origin_y) / $row_height * $row_height}]

set moved ""
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2_* [$inst getName]]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    error "moved spare: no spare NAND2 in $::env(SPARE_LAYOUT)"
}
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] to [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]"
write_def $::env(MOVED_DEF)
