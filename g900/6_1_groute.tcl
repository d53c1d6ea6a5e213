source flow/6_1_groute.tcl

# The incremental route of the repairs left guides that read -115.7 ps of setup at SS on run
# 27's database, where a full route of the same placement read +18.0 ps. The grade routes
# once more from scratch, so that detailed routing follows guides of the final placement.
global_route -congestion_report_file $::env(BUILD)/reports/congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_slack "routed again"

write_db $::env(BUILD)/6_1_groute.odb
