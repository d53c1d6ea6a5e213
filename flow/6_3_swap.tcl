# Threshold-voltage swaps on the routed database, on its own extraction. LVT and SLVT cells
# share their layout but for the implant, so no wire moves and nothing is routed again.
# Run 13a's ECO stage ended with setup +11.0 ps and hold +6.5 ps but 42 pins over the slew
# limit (up to 378.6 ps against 320 ps), all on nets that its second route lengthened.
set stage_input $::env(BUILD)/6_2_metal.odb
source flow/load_corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

set spef $::env(BUILD)/6_3_swap_in.spef
file delete $spef
if {[catch {exec env EXTRACT_DB=$stage_input EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
    > $::env(BUILD)/logs/6_3_swap_extract.log 2>@1} message] || ![file exists $spef]} {
  puts "ERROR extraction failed: $message"
  exit 1
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
# The port budgets count from the register nearest the mean clock arrival, picked as the SDC
# is read, so the SDC is read on the extracted parasitics, as in the ECO stage.
read_sdc $::env(SDC_FUNC)

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc twin {master from to} {
  if {![regsub "_ASAP7_75t_$from\$" [$master getName] "_ASAP7_75t_$to" name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

# the pins over their slew limit, from the report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      puts "ERROR unparsed slew report line: $line"
      exit 1
    }
  }
  return $pins
}

proc report_state {label} {
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over the slew limit" $label \
    [slack max] [slack min] [llength [slew_violators]]]
}

report_state extracted

# setup: LVT cells on the failing paths to SLVT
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

# slew: the LVT driver of each net with a pin over its limit to SLVT, which drives harder
proc swap_slew {} {
  set swapped 0
  for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES)} {incr pass} {
    set count 0
    foreach name [slew_violators] {
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        puts "ERROR pin $name of the slew report not found"
        exit 1
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      foreach candidate [[$iterm getNet] getITerms] {
        if {![$candidate isOutputSignal]} continue
        set inst [$candidate getInst]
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

# hold: SLVT cells on the failing paths back to LVT where setup keeps ECO_HOLD_SWAP_GUARD_PS
proc swap_hold {} {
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
    if {$count == 0} break
  }
  return $swapped
}

# Clock gates to their CLOCK_GATE_VT twin. The latest registers of run 13b sit behind clock
# gates at the west end of the trunk (egress), at 354.2 ps of insertion at SS against 350 ps;
# on its routed database, all 1,316 gates in SLVT read 349.0 ps, setup +4.8 ps and hold at FF
# -1.0 ps. The gates take the same place and pins in either flavour.
proc swap_clock_gates {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set twin [twin $master $::env(MAIN_VT) $::env(CLOCK_GATE_VT)]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  return $swapped
}

set gates [swap_clock_gates]
report_state "$gates clock gates to $::env(CLOCK_GATE_VT)VT"
set late [swap_setup]
report_state "$late cells to SLVT for setup"
set strong [swap_slew]
report_state "$strong drivers to SLVT for slew"
set early [swap_hold]
report_state "$early cells to LVT for hold"

write_db $::env(BUILD)/6_3_swap.odb
