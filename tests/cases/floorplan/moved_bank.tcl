# Bad input for scripts/check_floorplan.tcl on the derivative W256: the placed DEF with staging bank 1
# 3 um east of its place, which narrows bank 2's channel to about 7 um
# Reads FLOORPLAN_LEFS and FLOORPLAN_DEF, writes MOVED_DEF.

foreach lef $::env(FLOORPLAN_LEFS) {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set bank [[ord::get_db_block] findInst u_staging_buffer.u_bank1.u_macro]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 3 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$bank setPlacementStatus FIRM
write_def $::env(MOVED_DEF)
