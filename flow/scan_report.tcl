set stage_input $::env(SCAN_DB)
source flow/load_corners.tcl
source flow/scan.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1

# Parasitics come first, since the constraints take the port budgets from the mean clock
# arrival when they are read.
if {[info exists ::env(SCAN_SPEF)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SCAN_SPEF)
  }
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_[string toupper $::env(SCAN_MODE)])
sta::worst_slack_cmd min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {iterm} {
  return [sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# early, late and mean arrival of the rising clock at FF
proc arrival {iterm} {
  set vertex [lindex [[pin_of $iterm] vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ff \S+ \S+ \^} [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$side eq "min"} {
          lappend early $time
        } else {
          lappend late $time
        }
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  set early [tcl::mathfunc::min {*}$early]
  set late [tcl::mathfunc::max {*}$late]
  return [list $early $late [expr {($early + $late) / 2}]]
}

# The leaf is the net below the last cell of the tree that is no balance buffer, and the gate
# is the first clock gate above the flop.
proc leaf_of {iterm} {
  set net [$iterm getNet]
  set gate -
  set leaf ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$leaf eq "" && ![string match clock_balance_* [$inst getName]]} {
      set leaf [$net getName]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $leaf $gate]
}

# clock nets from the flop up to the port
proc tree_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ni $nets} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $nets
}

# The arrival spread at the deepest net that both flops share is what pessimism removal takes
# back from a hold check between them.
proc common_spread {launch capture} {
  set shared ""
  set capture_nets [tree_path [$capture findITerm CLK]]
  foreach net [tree_path [$launch findITerm CLK]] {
    if {$net in $capture_nets} {
      set shared $net
      break
    }
  }
  if {$shared eq "" || [driver_of $shared] eq "NULL"} {
    return [list - 0.0 0.0]
  }
  lassign [arrival [driver_of $shared]] early late mean
  return [list [$shared getName] $mean [expr {$late - $early}]]
}

# hop ending at a scan input or a scan output port, traced back through buffers and inverters
proc hop_to {net} {
  set cells {}
  while 1 {
    if {[llength [$net getBTerms]] && [driver_of $net] eq "NULL"} {
      return [list [[lindex [$net getBTerms] 0] getName] $cells]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan report: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $cells]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "scan report: net [$net getName] is driven by $master [$inst getName]"
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# cells other than macros and tap cells
set cell_count 0
set cell_area 0
set hold_total 0
set hold_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_total
    set hold_area [expr {$hold_area + $area}]
  }
}

set hops [open $::env(SCAN_HOPS) w]
puts $hops "chain position launch capture launch_leaf capture_leaf launch_gate capture_gate launch_early capture_late skew slack hold_buffers other_cells distance hold_skew unshared"
# Hops are timed in the functional mode only. In shift mode the clock gates pass no rising
# edge in this STA, so the flops behind them are counted as unclocked.
set timed [expr {$::env(SCAN_MODE) eq "func"}]
set unclocked 0
set rows {}
set on_scan {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set capture "scan_out\[$chain\]"
  set chain_rows {}
  while 1 {
    lassign [hop_to $net] launch cells
    set hold 0
    foreach cell $cells {
      if {[string match hold* [$cell getName]]} {
        incr hold
        dict set on_scan [$cell getName] 1
      }
    }
    set other [expr {[llength $cells] - $hold}]
    set capture_inst [$block findInst $capture]
    if {$capture_inst ne "NULL" && ![llength [arrival [$capture_inst findITerm CLK]]]} {
      incr unclocked
    }
    set port [expr {[string match scan_* $launch] || [string match scan_* $capture]}]
    if {$port || !$timed} {
      set launch_name [expr {[string match scan_* $launch] ? $launch : [$launch getName]}]
      set leaf [expr {$port ? "-" : "untimed"}]
      lappend chain_rows [list $chain $launch_name $capture $leaf $leaf - - 0 0 0 0 $hold $other 0 0 0]
    } else {
      lassign [leaf_of [$launch findITerm CLK]] launch_leaf launch_gate
      lassign [leaf_of [$capture_inst findITerm CLK]] capture_leaf capture_gate
      lassign [arrival [$launch findITerm CLK]] launch_early launch_late launch_mean
      lassign [arrival [$capture_inst findITerm CLK]] capture_early capture_late capture_mean
      lassign [common_spread $launch $capture_inst] common common_mean spread
      set slack [get_property [pin_of [$capture_inst findITerm SI]] slack_min]
      lassign [location $launch] x0 y0
      lassign [location $capture_inst] x1 y1
      lappend chain_rows [list $chain [$launch getName] $capture $launch_leaf $capture_leaf $launch_gate $capture_gate \
        $launch_early $capture_late [expr {$capture_mean - $launch_mean}] $slack $hold $other \
        [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [expr {$capture_late - $launch_early - $spread}] \
        [expr {$capture_mean - $common_mean}]]
    }
    if {[string match scan_* $launch]} break
    set capture [$launch getName]
    set net [[$launch findITerm SI] getNet]
  }
  set position 0
  foreach row [lreverse $chain_rows] {
    lassign $row chain launch capture launch_leaf capture_leaf launch_gate capture_gate launch_early capture_late skew slack hold other distance hold_skew unshared
    puts $hops [format "%d %d %s %s %s %s %s %s %.1f %.1f %.1f %.1f %d %d %.1f %.1f %.1f" $chain $position $launch $capture \
      $launch_leaf $capture_leaf $launch_gate $capture_gate $launch_early $capture_late $skew $slack $hold $other $distance \
      $hold_skew $unshared]
    incr position
    lappend rows $row
  }
}
close $hops

# summary
proc add_hop {histogram bin kind hold} {
  upvar $histogram table
  if {![info exists table] || ![dict exists $table $bin]} {
    dict set table $bin {0 0 0 0}
  }
  lassign [dict get $table $bin] count same with_buffers sum
  dict set table $bin [list [incr count] [expr {$same + ($kind eq "same")}] [expr {$with_buffers + ($hold > 0)}] [incr sum $hold]]
}

proc print_histogram {title histogram width} {
  puts "$title: hops, same leaf, with hold buffers, hold buffers"
  foreach bin [lsort -integer [dict keys $histogram]] {
    puts [format "  %4d to %4d: %6d %6d %6d %6d" $bin [expr {$bin + $width}] {*}[dict get $histogram $bin]]
  }
}

set flop_hops 0
set cross 0
set cross_gate 0
set port_buffers 0
set buffered {same 0 cross 0}
set buffers {same 0 cross 0}
set wire 0
foreach row $rows {
  lassign $row chain launch capture launch_leaf capture_leaf launch_gate capture_gate launch_early capture_late skew slack hold other distance hold_skew unshared
  if {$launch_leaf eq "-"} {
    incr port_buffers $hold
    continue
  }
  incr flop_hops
  if {$launch_leaf eq "untimed"} continue
  set wire [expr {$wire + $distance}]
  set kind [expr {$launch_leaf eq $capture_leaf ? "same" : "cross"}]
  if {$kind eq "cross"} {
    incr cross
  }
  if {$launch_gate ne $capture_gate} {
    incr cross_gate
  }
  dict incr buffers $kind $hold
  if {$hold} {
    dict incr buffered $kind
  }
  add_hop skews [expr {int(floor($skew / 5.0)) * 5}] $kind $hold
  add_hop hold_skews [expr {int(floor($hold_skew / 10.0)) * 10}] $kind $hold
  add_hop unshared_latencies [expr {int(floor($unshared / 50.0)) * 50}] $kind $hold
}
puts [format "cells: %d, %.1f um2 without macros and tap cells" $cell_count $cell_area]
puts [format "hold buffers: %d in the block (%.1f um2), %d on scan hops, %d of them on the port hops" \
  $hold_total $hold_area [dict size $on_scan] $port_buffers]
puts "scan flops without a rising clock in $::env(SCAN_MODE) mode: $unclocked"
puts [format "flop to flop hops: %d, %d across leaves, %d across clock gates, %.0f um of hop distance" $flop_hops $cross $cross_gate $wire]
foreach kind {same cross} {
  puts [format "  %-5s leaf: %d hops with hold buffers, %d hold buffers" $kind [dict get $buffered $kind] [dict get $buffers $kind]]
}
if {$timed} {
  print_histogram "mean clock arrival at FF, capture minus launch (ps)" $skews 5
  print_histogram "hold skew at FF, late capture minus early launch less pessimism removal (ps)" $hold_skews 10
  print_histogram "capture clock latency below the deepest shared net at FF (ps)" $unshared_latencies 50
}
foreach corner {ss ff} {
  puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $::env(SCAN_MODE) $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
