set stage_input $::env(BUILD)/6_3_swap.odb
source flow/load_corners.tcl
set ::clock_tree_built 1

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def

# netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD)/6_final.v

# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD)/6_final.spef
}
# The port budgets count from the register nearest the mean clock arrival, picked as the SDC
# is read, so the SDC is read on the extracted parasitics, as in the ECO stage.
read_sdc $::env(SDC_FUNC)

set report [open $::env(BUILD)/reports/final.txt w]
proc say {line} {
  puts $::report $line
  puts $line
}
foreach {corner side} {ss max ff min ss min ff max} {
  set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
  say [format "%s %s WNS %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$worst slack]]]
}
say [format "setup TNS %.1f ps, hold TNS %.1f ps" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD)/reports/final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD)/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/reports/final_electrical.txt
report_clock_skew
