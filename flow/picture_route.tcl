set stage_input $::env(BUILD)/6_final.odb
source flow/load_corners.tcl

# Only the upper routing layers are drawn, since M1 to M3 would hide the placement.
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# The window has no size in a headless session, so the area is given explicitly.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]
save_image -area $area -resolution [expr {[$die dx] / $dbu / 700}] $::env(BUILD)/hje_routed.png
exit
