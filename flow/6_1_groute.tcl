# global route and repair on global-route parasitics
set stage_input $::env(BUILD)/5_cts.odb
source flow/load_corners.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)

proc report_slack {label} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)

# Repair buffers on the long nets up the macro channels can land far from a free site, more
# than the placer's default search of 100 rows. Setup is repaired once more for the cells
# that moved that far.
detailed_placement -max_displacement $::env(ROUTE_PLACE_DISPLACEMENT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "repaired"

write_db $::env(BUILD)/6_1_groute.odb
