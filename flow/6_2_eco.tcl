# ECO stage on the routed database: timing repair on extracted parasitics and a second detailed
# route where cells were added or the first route left violations. With nothing to mend it
# writes the routed database unchanged.
set stage_input $::env(BUILD)/6_route.odb
source flow/load_corners.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set ::clock_tree_built 1
read_sdc constraints/hje_func.sdc
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

proc extract {} {
  set spef $::env(BUILD)/6_2_eco_in.spef
  file delete $spef
  if {[catch {exec env EXTRACT_DB=$::stage_input EXTRACT_SPEF=$spef \
      openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
      > $::env(BUILD)/logs/6_2_eco_extract.log 2>@1} message] || ![file exists $spef]} {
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

# The trunk's double width on M6 and M7 breaks the deck's rules on even multiples of the
# minimum width (M6.W.3, 14 markers in run 12a) and on via widths, which the router does not
# know. The trunk nets take a rule of double spacing at the normal width and are routed again.
set widened {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend widened [$net getName]
  }
}
if {[llength $widened]} {
  set spacings {}
  foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron]}]
  }
  create_ndr -name clock_trunk_spaced -spacing $spacings
  foreach name $widened {
    assign_ndr -ndr clock_trunk_spaced -net $name
  }
  puts "eco: [llength $widened] trunk nets take double spacing at normal width"
}

extract
set setup [slack max]
set hold [slack min]
set violations [route_violations]
puts [format "routed: setup WNS %.1f ps, hold WNS %.1f ps, %d routing violations" $setup $hold $violations]

# Hold below the margin is repaired, although it costs a detailed route of the whole block:
# signoff's extraction read a port path 3.9 ps worse than this one (run 11, -0.046 ps at FF).
if {$setup >= $::env(ECO_SETUP_MARGIN_PS) && $hold >= $::env(ECO_HOLD_MARGIN_PS) && $violations == 0 && ![llength $widened]} {
  puts "eco: nothing to mend"
  write_db $::env(BUILD)/6_2_eco.odb
  exit 0
}

# Setup first by swapping cells on the failing paths to their SLVT twins. The flavours share
# their layout but for the implant, so no wire moves and no net needs routing again.
proc twin {master} {
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

set swapped 0
for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES) && [slack max] < $::env(ECO_SETUP_MARGIN_PS)} {incr pass} {
  set count 0
  foreach end [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN_PS)] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set faster [twin [$inst getMaster]]
      if {$faster eq "NULL" || [string match ICG* [$faster getName]]} continue
      $inst swapMaster $faster
      incr count
    }
  }
  incr swapped $count
  puts [format "eco swap pass %d: %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" $pass $count \
    [slack max] [slack min]]
  if {$count == 0} break
}

# Hold misses, and what the router left, need new cells or new wires: timing repair with
# incremental global routing, then a detailed route of every net along the new guides, since
# the incremental global route of a database read from file rewrites the guides of all nets.
set hold [slack min]
if {$hold >= $::env(ECO_HOLD_MARGIN_PS) && $violations == 0 && ![llength $widened]} {
  puts [format "eco: %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps" $swapped [slack max] $hold]
  write_db $::env(BUILD)/6_2_eco.odb
  exit 0
}

remove_fillers
global_route -start_incremental

# The gates that the clock tree splits off join the test enable's tree late: run 12a had 916
# SE pins over the slew limit, up to 1.42 ns. Repair sees the test enables as free inputs.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_utilization $::env(MAX_UTILIZATION)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
if {$hold < $::env(ECO_HOLD_MARGIN_PS)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_utilization $::env(MAX_UTILIZATION)
}
detailed_placement
check_placement -verbose
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $swapped cells swapped, $rerouted nets routed again"
detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITER)
write_db $::env(BUILD)/6_2_eco_unfilled.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(BUILD)/6_2_eco.odb
