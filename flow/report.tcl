set stage_input [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$::env(BUILD)/4_3_dplace.odb"}]
source flow/load.tcl
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set out [open $::env(BUILD)/reports/placed.txt w]
proc say {line} {
  puts $::out $line
  puts $line
}

say "database $stage_input"
say [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
say [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say [format "hold WNS %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# area and cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set counts [dict create]
set areas [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind "clock gate"
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  regexp {_([A-Z]+)$} $name -> vt
  if {[$master isBlock]} {
    set vt -
  }
  dict incr counts $kind
  dict incr counts "vt $vt"
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  dict set areas "vt $vt" [expr {[dict exists $areas "vt $vt"] ? [dict get $areas "vt $vt"] + $area : $area}]
  set total [expr {$total + $area}]
}
say [format "core %.2f x %.2f um, utilization %.1f%%" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100 * $total / $core_area}]]
say [format "%-12s %8s %10s" kind cells "area um2"]
foreach kind [lsort [dict keys $counts]] {
  say [format "%-12s %8d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
close $out

report_checks -path_delay max -group_path_count 20 -format end > $::env(BUILD)/reports/placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD)/reports/placed_paths.txt
report_checks -path_delay max -group_path_count 10 -format summary
