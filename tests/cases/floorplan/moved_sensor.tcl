# Bad input for scripts/check_floorplan.tcl: the placed DEF with the sensor 20 um east of its place
# Reads FLOORPLAN_LEFS and FLOORPLAN_DEF, writes MOVED_DEF.

foreach lef $::env(FLOORPLAN_LEFS) {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set sensor [[ord::get_db_block] findInst u_sensor]
lassign [$sensor getLocation] x y
$sensor setPlacementStatus PLACED
$sensor setLocation [expr {$x + 20 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$sensor setPlacementStatus FIRM
write_def $::env(MOVED_DEF)
