# Picture of the routed block for the README
# Run by openroad -gui with QT_QPA_PLATFORM=offscreen, since the router draws no pictures.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells, macros and signal wires; fill and the M8 and M9 mesh would hide the rest
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -area $area -width 640 $::env(PICTURE_IMAGE)
exit
