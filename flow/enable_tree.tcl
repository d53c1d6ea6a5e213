# test enable trees
# scan_en reaches every scan flop and every clock gate's SE pin. Repair before the clock tree
# (4_2_repair) strings its buffers in chains whose last nets span 60 um or more with 50 to 80
# loads; once routed on M2 and M3 they reached 0.48 ns of slew at SS (run 12b), and the clock
# gates that the tree stage splits off were the farthest loads. The tree is therefore built
# again after the split: every buffer behind the port is removed, the loads are grouped by
# location into compact leaves, each with a buffer at its centre, and the leaf buffers are
# grouped again in the same way up to one buffer, which the port drives. repair_design then
# buffers the long upper nets.

# Groups of at most max_loads iterms whose bounding box is at most max_span um in width plus
# height, split at the median of the longer side.
proc enable_groups {iterms max_loads max_span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $iterms] <= $max_loads && ($width + $height <= $max_span || [llength $iterms] == 1)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 1}]
  return [concat [enable_groups $low $max_loads $max_span] [enable_groups $high $max_loads $max_span]]
}

proc enable_tree {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]

  # the loads behind the buffers that repair built; an inverter or any other cell is a load
  set loads {}
  set buffers {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net ne $root && [llength [$net getBTerms]]} {
      error "enable tree: [$net getName] behind $port reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set level 0
  set max_loads $::env(ENABLE_LEAF_LOADS)
  set max_span $::env(ENABLE_LEAF_SPAN)
  set master [[ord::get_db] findMaster $::env(ENABLE_LEAF_BUFFER)]
  set count 0
  set summary {}
  while 1 {
    set groups [enable_groups $loads $max_loads $max_span]
    set inputs {}
    foreach group $groups {
      set name ${port}_tree_${level}_[incr count]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach iterm $group {
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
    lappend summary [llength $groups]
    if {[llength $groups] == 1} break
    set loads $inputs
    incr level
    set max_loads $::env(ENABLE_FANOUT)
    set max_span [expr {2 * $max_span}]
    set master [[ord::get_db] findMaster $::env(ENABLE_BUFFER)]
  }
  [lindex $inputs 0] connect $root
  puts "enable tree $port: [llength $buffers] repair buffers removed, buffers per level from the leaves: $summary"
}
