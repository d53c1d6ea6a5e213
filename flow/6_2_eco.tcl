# ECO stage on the routed database: timing repair on extracted parasitics and a second detailed
# route where cells were added or the first route left violations. With nothing to mend it
# writes the routed database unchanged.
set stage_input $::env(BUILD)/6_route.odb
source flow/load_corners.tcl
source flow/route_retry.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

proc extract {db spef} {
  file delete $spef
  if {[catch {exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef \
      openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
      > $::env(BUILD)/logs/[file rootname [file tail $spef]]_extract.log 2>@1} message] || ![file exists $spef]} {
    puts "ERROR extraction failed: $message"
    exit 1
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# violations that the detailed router left, from its report
proc route_violations {} {
  set file $::env(BUILD)/reports/route_drc.rpt
  if {![file exists $file]} {
    puts "ERROR the router's report $file is missing"
    exit 1
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# The port budgets count from the register nearest the mean clock arrival, which is picked as
# the SDC is read, so the SDC is read on the extracted parasitics, as signoff reads it. Read
# ahead of the SPEF, it put the port paths of run 14's final database up to 13 ps off signoff's.
extract $::stage_input $::env(BUILD)/6_2_eco_in.spef
read_sdc $::env(SDC_FUNC)
set setup [slack max]
set hold [slack min]
set violations [route_violations]
puts [format "routed: setup WNS %.1f ps, hold WNS %.1f ps, %d routing violations" $setup $hold $violations]

# Hold below the margin is repaired, although it costs a detailed route of the whole block:
# signoff's extraction read a port path 3.9 ps worse than this one (run 11, -0.046 ps at FF).
if {$setup >= $::env(ECO_SETUP_MARGIN_PS) && $hold >= $::env(ECO_HOLD_MARGIN_PS) && $violations == 0} {
  puts "eco: nothing to mend"
  write_db $::env(BUILD)/6_2_eco.odb
  exit 0
}

# Setup first by swapping cells on the failing paths to their SLVT twins. The flavours share
# their layout but for the implant, so no wire moves and no net needs routing again.
proc twin {master from to} {
  if {![regsub "_ASAP7_75t_$from\$" [$master getName] "_ASAP7_75t_$to" name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

proc swap_setup {label} {
  set swapped 0
  for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES) && [slack max] < $::env(ECO_SETUP_MARGIN_PS)} {incr pass} {
    set count 0
    foreach end [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN_PS)] {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set faster [twin [$inst getMaster] L SL]
        if {$faster eq "NULL" || [string match ICG* [$faster getName]]} continue
        $inst swapMaster $faster
        incr count
      }
    }
    incr swapped $count
    puts [format "eco %s swap pass %d: %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" $label $pass $count \
      [slack max] [slack min]]
    if {$count == 0} break
  }
  return $swapped
}

# Hold misses left after the last route: SLVT cells on the failing paths go back to LVT where
# the setup slack through their output keeps ECO_HOLD_SWAP_GUARD_PS.
proc swap_hold {label} {
  set swapped 0
  for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES) && [slack min] < 0} {incr pass} {
    set count 0
    foreach end [find_timing_paths -path_delay min -scenes ff -sort_by_slack -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set slower [twin [$inst getMaster] SL L]
        if {$slower eq "NULL" || [string match ICG* [$slower getName]]} continue
        set through [lindex [find_timing_paths -through $pin -path_delay max -scenes ss -group_path_count 1] 0]
        if {$through ne "" && [sta::time_sta_ui [$through slack]] < $::env(ECO_HOLD_SWAP_GUARD_PS)} continue
        $inst swapMaster $slower
        incr count
      }
    }
    incr swapped $count
    puts [format "eco %s hold swap pass %d: %d cells to LVT, setup WNS %.1f ps, hold WNS %.1f ps" $label $pass \
      $count [slack max] [slack min]]
    if {$count == 0} break
  }
  return $swapped
}

set swapped [swap_setup routed]

# Setup that the swaps leave, hold misses, and what the router left need new cells or new
# wires: timing repair with incremental global routing, then a detailed route of every net
# along the new guides, since the incremental global route of a database read from file
# rewrites the guides of all nets.
set setup [slack max]
set hold [slack min]
if {$setup >= $::env(ECO_SETUP_MARGIN_PS) && $hold >= $::env(ECO_HOLD_MARGIN_PS) && $violations == 0} {
  puts [format "eco: %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps" $swapped [slack max] $hold]
  write_db $::env(BUILD)/6_2_eco.odb
  exit 0
}

remove_fillers

# The wires are removed ahead of repair, and the SPEF still times every net. On a routed
# database repair_timing estimates what it changes from the global routes, and its buffering
# stops at RSZ-0074.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -start_incremental

# Nets that repair makes or changes get placement estimates, and every other net keeps its SPEF.
# Without a parasitics source the new nets have no wire at all (0 fF on a 45-load net), and a
# path that repair_design buffered can pass the margin that it missed on the extraction.
est::set_parasitics_src placement

# Repair sees the test enables as free inputs, for the loads that the cells added since the
# clock-tree stage bring to their trees.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# What the swaps left of setup is repaired by sizing and buffering before hold. A repair that
# leaves every cell as it was while setup is below zero, extracted or in its own view, has
# missed the violation or cannot mend it, as in run 13a, whose repair found no violation with
# setup at -28.4 ps.
if {$setup < $::env(ECO_SETUP_MARGIN_PS)} {
  set cells [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]
  utl::teeStringBegin
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
  set log [utl::teeStringEnd]
  set after [slack max]
  puts [format "eco repair: setup WNS %.1f ps" $after]
  set unchanged [expr {[lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}] eq $cells}]
  if {$unchanged && min($setup, $after) < 0} {
    set verdict [expr {[string match "*No setup violations found*" $log] ? "found no setup violation" : "changed nothing"}]
    puts [format "ERROR repair_timing %s, with setup WNS %.1f ps extracted and %.1f ps in its own view" \
      $verdict $setup $after]
    exit 1
  }
}
if {$hold < $::env(ECO_HOLD_MARGIN_PS)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_utilization $::env(MAX_UTILIZATION)
}
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "eco: $swapped cells swapped, $rerouted nets routed again"
route_with_retry $::env(ROUTE_RETRIES) {} -output_drc $::env(BUILD)/reports/eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITER)
write_db $::env(BUILD)/6_2_eco_unfilled.odb

# The second route moves slack by up to 20 ps (run 12b: setup from +13.5 to -5.3 ps, hold from
# +8 to -3.1 ps), so the new wires are extracted and the cells swapped once more.
extract $::env(BUILD)/6_2_eco_unfilled.odb $::env(BUILD)/6_2_eco_routed.spef
puts [format "rerouted: setup WNS %.1f ps, hold WNS %.1f ps" [slack max] [slack min]]
set late [swap_setup rerouted]
set early [swap_hold rerouted]
puts [format "eco: after the second route %d cells to SLVT and %d to LVT, setup WNS %.1f ps, hold WNS %.1f ps" \
  $late $early [slack max] [slack min]]
report_check_types -max_slew -max_capacitance -violators

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(BUILD)/6_2_eco.odb
