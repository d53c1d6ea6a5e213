# Routing and timing repair of the patched database. The nets that the patch touched are routed
# first and the block is extracted, so that repair works on the real wires of the new logic.
# Repair may swap a start cell to its other threshold voltage, which keeps its footprint, and
# otherwise adds buffers; no start cell is resized or moved. Each round of repair is legalised
# with every start cell locked and routed again, and the stage ends on a routed, extracted
# database that meets the margins, or fails.
set stage_input $::env(ECO_BUILD)/eco_2_patch.odb
source flow/load_corners.tcl
source flow/route_retry.tcl
source $::env(ECO_BUILD)/cones.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source eco/keepout.tcl
set report [open $::env(ECO_BUILD)/reports/eco_route.txt w]

proc say {line} {
  puts $::report $line
  flush $::report
  puts $line
}

proc extract {db spef} {
  file delete $spef
  if {[catch {exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef \
      openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
      > $::env(ECO_BUILD)/logs/[file rootname [file tail $spef]]_extract.log 2>@1} message] || ![file exists $spef]} {
    puts "ERROR extraction failed: $message"
    exit 1
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  # the port budgets count from the register nearest the mean clock arrival, picked as the SDC is read
  read_sdc constraints/hje_func.sdc
}

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc twin {master from to} {
  if {![regsub "_ASAP7_75t_$from\$" [$master getName] "_ASAP7_75t_$to" name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      puts "ERROR unparsed report line: $line"
      exit 1
    }
  }
  return $pins
}

proc state {label} {
  say [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over the slew limit, %d over the capacitance limit" \
    $label [slack max] [slack min] [llength [violators -max_slew]] [llength [violators -max_capacitance]]]
}

proc good {} {
  return [expr {[slack max] >= $::env(ECO_SETUP_MARGIN_PS) && [slack min] >= 0
    && [llength [violators -max_slew]] == 0 && [llength [violators -max_capacitance]] == 0}]
}

# cells that the patch added, by name
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [string match {regs.miss_gate.icg*} [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
foreach entry $eco_new_registers {
  dict set new_cells [string map {[ \\[ ] \\]} [lindex $entry 0]] 1
}

proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $nets]
}

# route of the nets without wires, with the keep-out in place; stops on any violation
proc route_round {label} {
  set keepout [keepout_boxes]
  set ::obstructions {}
  foreach box $keepout {
    lassign $box x1 y1 x2 y2
    lappend ::obstructions [odb::dbObstruction_create $::block $::cut_layer $x1 $y1 $x2 $y2]
  }
  set drc $::env(ECO_BUILD)/reports/eco_${label}_drc.rpt
  route_with_retry $::env(ROUTE_RETRIES) release_keepout -output_drc $drc -verbose 1 \
    -droute_end_iter $::env(ROUTE_END_ITER)
  foreach obstruction $::obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set stream [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  set left [llength [keepout_conflicts]]
  set open [unrouted]
  say "$label: [llength $keepout] keep-out boxes, $violations routing violations, $left nets with a V1 cut in a keep-out, $open nets without wires"
  if {$violations > 0 || $left > 0 || $open > 0} {
    puts "ERROR the $label route left $violations violations, $left nets in a keep-out and $open nets without wires"
    exit 1
  }
}

proc release_keepout {inst} {
  set bbox [$inst getBBox]
  set kept {}
  foreach obstruction $::obstructions {
    set box [$obstruction getBBox]
    if {[$box xMax] > [$bbox xMin] && [$box xMin] < [$bbox xMax] && [$box yMax] > [$bbox yMin] && [$box yMin] < [$bbox yMax]} {
      odb::dbObstruction_destroy $obstruction
    } else {
      lappend kept $obstruction
    }
  }
  say "route retry: [expr {[llength $::obstructions] - [llength $kept]}] keep-out boxes over [$inst getName] removed"
  set ::obstructions $kept
}

proc unrouted {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# First route: the patch's nets. The patch was made in a session of its own, so an
# incremental global route would see no change and give the new nets no guides, and the
# detailed router then leaves them without wires and reports no violation. A full global
# route gives every net guides; the detailed router keeps the wires that the database holds.
say "patch: [unrouted] nets without wires"
global_route
route_round route_patch
write_db $::env(ECO_BUILD)/eco_3_route_patch.odb
extract $::env(ECO_BUILD)/eco_3_route_patch.odb $::env(ECO_BUILD)/eco_3_route_patch.spef
state "patch routed"

# setup: cells on the failing paths to SLVT, which keeps their footprint and their wires
proc swap_setup {} {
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
    if {$count == 0} break
  }
  return $swapped
}

# Repair rounds. New logic is sized and buffered first, with every start cell held, and is
# routed and extracted again; what setup then still misses is mended by threshold voltage.
for {set round 1} {![good]} {incr round} {
  if {$round > $::env(ECO_ROUNDS)} {
    state "ERROR after $::env(ECO_ROUNDS) rounds"
    exit 1
  }
  lassign [snapshot] cells_before nets_before

  # New logic is sized and buffered. Repair removes no buffer, clones no gate and swaps no
  # pins; a start cell that it resizes gets its own master back unless the new one is its
  # threshold-voltage twin, whose footprint is the same. Holding the start cells as dont-touch
  # instead stopped repair_design at RSZ-3006 on a net whose loads were start cells.
  global_route -start_incremental
  est::set_parasitics_src placement
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION)
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {[slack max] < $::env(ECO_SETUP_MARGIN_PS)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION) \
      -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }
  if {[slack min] < $::env(ECO_HOLD_MARGIN_PS)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
      -max_utilization $::env(MAX_UTILIZATION)
  }
  set restored 0
  dict for {name master} $cells_before {
    if {[dict exists $new_cells $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "ERROR repair removed the start cell $name"
      exit 1
    }
    set now [[$inst getMaster] getName]
    if {$now eq $master || [regsub {_ASAP7_75t_S?L$} $now {} ] eq [regsub {_ASAP7_75t_S?L$} $master {}]} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
  state "round $round repaired, $restored start cells given their master back"

  # what changed, legalised with every start cell locked
  lassign [snapshot] cells_after nets_after
  set changed {}
  dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict set new_cells $name 1
      lappend changed $name
    } elseif {[dict exists $new_cells $name] && [dict get $cells_before $name] ne $master} {
      lappend changed $name
    }
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  check_placement -verbose

  set touched 0
  dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  say "round $round: [llength $changed] cells added or resized, $touched nets routed again"
  global_route -end_incremental
  route_round route_round$round
  write_db $::env(ECO_BUILD)/eco_3_route_round$round.odb
  extract $::env(ECO_BUILD)/eco_3_route_round$round.odb $::env(ECO_BUILD)/eco_3_route_round$round.spef
  state "round $round routed"
  if {![good]} {
    set swapped [swap_setup]
    state "round $round, $swapped cells to SLVT"
  }
}

# Hold that the last route left: SLVT cells back to LVT where setup keeps its guard. The
# flavours share their layout, so nothing is routed again.
set early 0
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
  incr early $count
  if {$count == 0} break
}
state "final, $early cells to LVT for hold"
if {![good]} {
  puts "ERROR the routed ECO misses its margins"
  exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report
write_db $::env(ECO_BUILD)/6_3_swap.odb
