source flow/scan.tcl

# Buffers left driving nothing once a scan input or output is taken off are removed back to
# the first cell that still has other loads.
proc strip_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# mean arrival of the rising clock at FF
proc flop_arrival {inst} {
  set pin [sta::get_port_pin_error pin [$inst getName]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ff \S+ \S+ \^} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "scan order: no clock arrival at [$inst getName]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Flops are listed in the order of a walk down the clock tree, so that each hop stays below
# the deepest tree net that its two flops share and the pessimism removal of the common path
# covers most of its clock. Branches are taken latest first, so that a hop between branches
# launches from a later clock than it captures with.
proc tree_order {net} {
  set items {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [list [flop_arrival $inst] $inst]
      }
      continue
    }
    if {![regexp {^(BUF|INV)} $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set branch [tree_order [$output getNet]]
        if {[llength [lindex $branch 1]]} {
          lappend items $branch
        }
      }
    }
  }
  if {[llength $flops]} {
    set times [lmap flop $flops {lindex $flop 0}]
    lappend items [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [list [lmap flop $flops {lindex $flop 1}]]]
  }
  set order {}
  set times {}
  foreach item [lsort -real -decreasing -index 0 $items] {
    lappend order {*}[lindex $item 1]
    lappend times [lindex $item 0]
  }
  if {![llength $order]} {
    return {0 {}}
  }
  return [list [tcl::mathfunc::max {*}$times] $order]
}

# the flops of each leaf in turn, each to the nearest one left in its leaf
proc nearest_path {leaves} {
  set path {}
  set x 0
  set y 0
  foreach flops $leaves {
    set points [lmap inst $flops {list $inst {*}[$inst getLocation]}]
    while {[llength $points]} {
      set best 0
      set best_distance -1
      set index 0
      foreach point $points {
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $points $best] inst x y
      set points [lreplace $points $best $best]
      lappend path $inst
    }
  }
  return $path
}

