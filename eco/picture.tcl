set stage_input $::env(BUILD)/6_final.odb
source flow/load_corners.tcl

# The placement alone, with the cells that the patch added highlighted (the repair rounds'
# buffers are not).
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
foreach pattern {eco_* regs.miss_* count_miss*} {
  select -type Inst -name $pattern -highlight 0
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]
save_image -area $area -resolution [expr {[$die dx] / $dbu / 700}] $::env(BUILD)/hje_eco.png
exit
