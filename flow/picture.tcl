# Pictures of the trial global route: the layout, and the router's congested gcells over it
# Run by openroad -gui with QT_QPA_PLATFORM=offscreen, since the router draws no pictures.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

gui::fit
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -area $area -resolution $resolution $out/layout.png

# Each marker is a gcell edge over its capacity in the router's own congestion report. The router
# writes no report when nothing overflows, and the picture then has no markers.
if {[file exists $::env(PICTURE_CONGESTION)]} {
    set congestion [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(PICTURE_CONGESTION)]
    puts "congested gcell edges: [$congestion getMarkerCount]"
    gui::select_marker_category $congestion
} else {
    puts "congested gcell edges: 0 (no congestion report)"
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -resolution $resolution $out/congestion.png
exit
