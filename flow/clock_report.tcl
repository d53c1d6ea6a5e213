set stage_input $::env(CLOCK_DB)
source flow/load_corners.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set clock core_clk
set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)
set block [ord::get_db_block]

# The latency of a pin is the midpoint of its early and late arrival of the rising edge, so
# that the derates do not count as skew.
proc latencies {pin} {
  global clock
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      dict lappend found $corner [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

# the clock gate above a sink, if any
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

sta::worst_slack_cmd max
set registers {}
set macros {}
set branches {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set macros $name [latencies $pin]
    continue
  }
  set times [latencies $pin]
  if {![dict size $times]} {
    puts "FAIL $name has no propagated $clock arrival"
    exit 1
  }
  dict set registers $name $times
  set gate [gate_of $iterm]
  dict lappend branches [expr {$gate eq "" ? "(ungated)" : $gate}] $times
}
if {![dict size $registers]} {
  puts "FAIL no register is clocked by $clock"
  exit 1
}

set status 0
set corners [dict keys [lindex [dict values $registers] 0]]
foreach corner $corners {
  set values [lmap times [dict values $registers] {dict get $times $corner}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]

  # only the slow corner is held to the limits
  if {$corner eq "ss"} {
    if {$high > $max_insertion} {
      puts [format "FAIL insertion delay %.1f ps is over %.1f ps" $high $max_insertion]
      set status 1
    }
    if {$high - $low > $max_skew} {
      puts [format "FAIL skew %.1f ps is over %.1f ps" [expr {$high - $low}] $max_skew]
      set status 1
    }
  }

  dict for {name times} $macros {
    if {[dict exists $times $corner]} {
      puts [format "  macro %-50s %.1f ps, %+.1f ps from the register mean" $name \
        [dict get $times $corner] [expr {[dict get $times $corner] - $mean}]]
    }
  }
}

if {[info exists ::env(CLOCK_BRANCHES)] && $::env(CLOCK_BRANCHES)} {
  dict for {gate list} $branches {
    set values [lmap times $list {dict get $times ss}]
    puts [format "  branch %-50s %5d sinks, %.1f to %.1f ps" $gate [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

if {!$status} {
  puts [format "ok %s insertion and skew at ss within %.0f and %.0f ps" $clock $max_insertion $max_skew]
}
exit $status
