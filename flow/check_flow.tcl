set stage_input $::env(CHECK_DB)
source flow/load.tcl

set failures 0
proc verdict {label problems} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $label: [llength $problems] found"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    puts "ok   $label"
  }
}

# An SDC name that matches nothing is an error here, not a warning.
set unmatched {}
rename sta::sta_warn sta::sta_warn_logged
proc sta::sta_warn {id message} {
  if {[regexp {not found|no match|matches nothing} $message]} {
    lappend ::unmatched "STA-$id $message"
  }
  sta::sta_warn_logged $id $message
}
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_[string toupper $mode])}]
read_sdc $sdc
verdict "sdc-unmatched ($mode)" $unmatched

# every endpoint constrained
# The reset inputs are bounded by set_max_delay alone, so they are expected to lack an input
# delay. In shift mode the clock gates have SE held at 1 and OpenSTA passes no edge through
# them, so nearly every register reads as unclocked there and endpoints are judged in func only.
set classes {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
with_output_to_variable setup [list check_setup -verbose {*}$classes]
set problems {}
foreach line [split $setup "\n"] {
  set name [string trim $line]
  if {$name in {"" core_rst_n ring_rst_n} || [string match "*input ports missing set_input_delay*" $line]} continue
  lappend problems $name
}
verdict "check-setup ($mode)" $problems

if {$mode eq "func"} {
  with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints }
  verdict "unconstrained endpoints ($mode)" [lsearch -all -inline -not -regexp [split $setup "\n"] {^\s*$}]
} else {
  puts "not judged: unconstrained endpoints ($mode)"
}

if {$mode ne "func"} {
  exit [expr {$failures > 0}]
}

# macros legal, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend problems "[$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < [$macro getName]} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict "macro placement" $problems

# The standard cells are only legal after detailed placement, so before it the legality
# check covers the macros, taps and end caps alone.
set placed_cells 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    set placed_cells 0
    break
  }
}
if {$placed_cells || [string match *dplace* $stage_input]} {
  set problems {}
  if {[catch {check_placement -verbose} message]} {
    lappend problems $message
  }
  verdict "check_placement" $problems
}

# supplies
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on $expected"
    }
  }
}
verdict "supply pins" $problems
foreach net {VDD VSS} {
  set problems {}
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems $message
  }
  verdict "power grid $net" $problems
}

exit [expr {$failures > 0}]
