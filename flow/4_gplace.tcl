set stage_input $::env(BUILD)/3_pdn.odb
source flow/load.tcl
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

# a rough placement first, so that the pins can be ordered along their edges
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
source flow/pins.tcl

set timing [expr {$::env(TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the new buffers
global_connect
write_db $::env(BUILD)/4_gplace.odb
