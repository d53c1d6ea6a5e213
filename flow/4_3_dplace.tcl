set stage_input $::env(BUILD)/4_2_repair.odb
source flow/load.tcl
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Buffers that repair put over the macro row move far when legalized, so the paths
# through them are repaired once more and only the changed cells are placed again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $::env(BUILD)/4_3_dplace.odb
