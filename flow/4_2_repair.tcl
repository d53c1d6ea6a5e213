set stage_input $::env(BUILD)/4_1_scan_stitch.odb
source flow/load.tcl
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
estimate_parasitics -placement

# A buffer at every port but the clocks, so that repair can build a tree behind the
# high-fanout inputs (scan_en reaches 11,194 pins) and integration meets one known cell.
# The SDC holds the test enables constant, and buffer_ports and repair skip such nets, so
# they are freed for this step to get a tree behind their port buffers.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -max_utilization $::env(MAX_UTILIZATION)
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $::env(BUILD)/4_2_repair.odb
