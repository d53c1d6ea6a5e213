# Functional patch of release 1.0's routed database: the fan-in cones of the changed and new
# registers are copied from the patched RTL's netlist (eco/cones.py), the new flops join the
# clock tree and the scan chains beside a sibling of the same function, and the new clock gate
# is built as the clock-tree stage builds every gate. Unchanged cells keep their places.
set stage_input $::env(ECO_START)
source flow/load_corners.tcl
source $::env(ECO_BUILD)/cones.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_BUILD)/reports/eco_patch.txt w]

proc say {line} {
  puts $::report $line
  puts $line
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    puts "ERROR instance $name not found in the database"
    exit 1
  }
  return $inst
}

proc location {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A signal may reach the patch through any net of its buffer tree: the one whose driver lies
# nearest the given point is taken.
proc nearest_copy {net point} {
  set best $net
  set driver [driver_of $net]
  set best_distance [expr {$driver eq "NULL" ? 1e18 : [distance [location [$driver getInst]] $point]}]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set gap [distance [location $inst] $point]
      if {$gap < $best_distance} {
        set best $output
        set best_distance $gap
      }
      lappend queue $output
    }
  }
  return $best
}

# nets of the start database whose pins change, for the route stage
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# fillers out
set fillers 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
say "patch: $fillers filler and decap cells removed"

# nets that lose a load to the patch, whose drivers may be left without one
set orphans {}

# siblings of the new registers and the new clock gate
set siblings [dict create]
dict set siblings {count_miss$_SDFF_PN0_} {count_result$_SDFF_PN0_}
dict set siblings {regs.miss_increment$_SDFF_PN0_} {regs.increment[1][0]$_DFF_P_}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set siblings "regs.miss_count\[$bit\]\$_SDFF_PN0_" "regs.counter\[[expr {96 + $bit}]\]\$_SDFF_PN0_"
}
set gate_sibling {regs.counters[1].counter_gate.icg}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the scan input that follows a flop in its chain, through hold buffers
proc scan_successor {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [$inst getName] ni $seen} {
        lappend seen [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  puts "ERROR no scan successor of [$flop getName]"
  exit 1
}

# new flops into a chain, in the given order, between a flop and its successor
proc stitch_after {flop flops} {
  set next [scan_successor $flop]
  touch [$next getNet]
  lappend ::orphans [$next getNet]
  $next disconnect
  set previous $flop
  foreach inst $flops {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    touch [[$previous findITerm QN] getNet]
    set previous $inst
  }
  $next connect [[$previous findITerm QN] getNet]
}

# new registers, as scan flops beside their siblings
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$::env(MAIN_VT)]
set anchor [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master
  if {![dict exists $siblings $name]} {
    puts "ERROR new register $name has no sibling"
    exit 1
  }
  set sibling [find_inst [dict get $siblings $name]]
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  lassign [location $sibling] x y
  $inst setLocation $x [expr {$y + $row_height}]
  $inst setPlacementStatus PLACED
  dict set anchor $name [location $sibling]
  set output [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  if {![string match {regs.miss_count*} $name]} {
    [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    touch [[$sibling findITerm CLK] getNet]
  }

  if {![string match {regs.miss_count*} $name]} {
    stitch_after $sibling [list $inst]
  }
}
say "patch: [llength $eco_new_registers] new registers placed beside their siblings"
foreach entry $eco_new_gates {
  dict set anchor [lindex $entry 0] [location [find_inst $gate_sibling]]
}

# cone inputs in the database
set nets [dict create]
foreach entry $eco_leaves {
  lassign $entry net kind name pin owner
  if {[dict exists $anchor $owner]} {
    set point [dict get $anchor $owner]
  } else {
    set point [location [find_inst $owner]]
  }
  switch $kind {
    register {
      set source [[find_inst $name] findITerm $pin]
      if {$source eq "NULL" || [$source getNet] eq "NULL"} {
        puts "ERROR register output $name/$pin has no net"
        exit 1
      }
      set db_net [nearest_copy [$source getNet] $point]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        puts "ERROR port $name not found"
        exit 1
      }
      set db_net [nearest_copy [$bterm getNet] $point]
    }
    macro {
      set source [[find_inst $name] findITerm $pin]
      if {$source eq "NULL" || [$source getNet] eq "NULL"} {
        puts "ERROR macro output $name/$pin has no net"
        exit 1
      }
      set db_net [nearest_copy [$source getNet] $point]
    }
    default {
      puts "ERROR cone input $net of kind $kind is not handled"
      exit 1
    }
  }
  dict set nets $net $db_net
}

# A cone cell whose inputs are signals that a start cell of the same type already takes, pin
# for pin, is not copied: the start cell's output is used. Signals are compared at the root of
# their buffer trees. This keeps the copied reset and scan_mode gates, and the new loads that
# they put on the port buffers, out of the patch.
set roots [dict create]
proc root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set result $net
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set result [root [$input getNet]]
    }
  }
  dict set ::roots $net $result
  return $result
}

proc signature {master pins} {
  set key [list $master]
  foreach {pin net} [lsort -stride 2 -index 0 $pins] {
    lappend key $pin [root $net]
  }
  return $key
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_buffer $inst] || [regexp {^(DFF|SDF|ICG|TAP|TIE)} [$master getName]]} continue
  set output NULL
  set inputs {}
  set complete 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$output ne "NULL"} {
        set complete 0
      }
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        set complete 0
      } else {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
  }
  if {!$complete || $output eq "NULL"} continue
  dict set start_cells [signature [$master getName] $inputs] $output
}

# cone cells in order from their inputs, each first at the register that it feeds
set added {}
set reused 0
set waiting $eco_cells
while {[llength $waiting]} {
  set later {}
  foreach entry $waiting {
    lassign $entry name master owner pins
    set inputs {}
    set output ""
    set outputs 0
    set ready 1
    foreach {pin net} $pins {
      set direction [[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType]
      if {$direction eq "OUTPUT"} {
        set output $net
        incr outputs
      } elseif {[dict exists $nets $net]} {
        lappend inputs $pin [dict get $nets $net]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend later $entry
      continue
    }
    if {[dict exists $anchor $owner]} {
      set point [dict get $anchor $owner]
    } else {
      set point [location [find_inst $owner]]
    }
    set key [signature $master $inputs]
    if {$outputs == 1 && [dict exists $start_cells $key]} {
      set db_net [nearest_copy [dict get $start_cells $key] $point]
      dict set nets $output $db_net
      incr reused
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend added $inst
    foreach {pin net} $pins {
      if {![dict exists $nets $net]} {
        dict set nets $net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $net _]"]
      }
      [$inst findITerm $pin] connect [dict get $nets $net]
    }
  }
  if {[llength $later] == [llength $waiting]} {
    puts "ERROR [llength $later] cone cells have inputs that no cone cell or cone input drives"
    exit 1
  }
  set waiting $later
}
say "patch: [llength $added] cone cells copied, $reused taken from start cells of the same inputs, [llength $eco_leaves] cone inputs"


# the cones' outputs drive the changed and new registers; the clock gate is built below
set gate_enables [dict create]
foreach entry $eco_ends {
  lassign $entry name pin net
  if {![dict exists $nets $net]} {
    puts "ERROR the cone of $name/$pin has no net"
    exit 1
  }
  if {$pin eq "ENA"} {
    dict set gate_enables $name [dict get $nets $net]
    continue
  }
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
  touch [dict get $nets $net]
}

# clock gating of the new counter: copies of at most GATE_CLUSTER_SINKS flops, each at the
# centre of its cluster and fed from the leaf of the sibling gate's copy nearest to it
proc clusters {iterms sinks span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $iterms] <= $sinks && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 1}]
  return [concat [clusters $low $sinks $span] [clusters $high $sinks $span]]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set sibling_gates {}
foreach inst [$block getInsts] {
  if {[string first [db_name $gate_sibling] [$inst getName]] == 0} {
    lappend sibling_gates $inst
  }
}
if {![llength $sibling_gates]} {
  puts "ERROR no copy of $gate_sibling in the database"
  exit 1
}
foreach entry $eco_new_gates {
  lassign $entry name master
  set sinks {}
  foreach register $eco_new_registers {
    if {[string match {regs.miss_count*} [lindex $register 0]]} {
      lappend sinks [[find_inst [lindex $register 0]] findITerm CLK]
    }
  }
  set groups [clusters $sinks $::env(GATE_CLUSTER_SINKS) $::env(GATE_CLUSTER_SPAN)]
  set index 0
  foreach group $groups {
    set copy_name [expr {$index == 0 ? [db_name $name] : "[db_name $name]_split$index"}]
    set gate [odb::dbInst_create $block $gate_master $copy_name]
    set point [centre $group]
    $gate setLocation {*}$point
    $gate setPlacementStatus PLACED
    set nearest [lindex $sibling_gates 0]
    foreach sibling $sibling_gates {
      if {[distance [location $sibling] $point] < [distance [location $nearest] $point]} {
        set nearest $sibling
      }
    }
    [$gate findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$gate findITerm SE] connect [[$nearest findITerm SE] getNet]
    [$gate findITerm ENA] connect [dict get $gate_enables $name]
    touch [[$nearest findITerm CLK] getNet]
    touch [[$nearest findITerm SE] getNet]
    set gated [odb::dbNet_create $block "eco_miss_clk_$index"]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    foreach iterm $group {
      $iterm connect $gated
    }
    say [format "patch: clock gate %s on %d flops at (%.2f, %.2f), fed from %s beside %s" $copy_name [llength $group] \
      [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] \
      [[[$nearest findITerm CLK] getNet] getName] [$nearest getName]]
    lappend added $gate
    incr index
  }
}

# The counter's flops follow one another in the chain, a gate copy at a time, so that only the
# hops into and out of the run cross clock branches. The run goes after the RESULT_COUNT flop
# that ends a run of that counter's flops in the chain.
set counter_flops {}
foreach group $groups {
  set bits [lmap iterm $group {
    set inst [$iterm getInst]
    regexp {miss_count\\?\[(\d+)\\?\]} [$inst getName] -> bit
    list $bit $inst
  }]
  foreach item [lsort -integer -index 0 $bits] {
    lappend counter_flops [lindex $item 1]
  }
}
set sibling_names [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set sibling_names [db_name "regs.counter\[[expr {96 + $bit}]\]\$_SDFF_PN0_"] $bit
}
set run_end NULL
foreach name [lsort -dictionary [dict keys $sibling_names]] {
  set flop [$block findInst $name]
  if {![dict exists $sibling_names [[[scan_successor $flop] getInst] getName]]} {
    set run_end $flop
    break
  }
}
if {$run_end eq "NULL"} {
  puts "ERROR no RESULT_COUNT flop ends a run in its chain"
  exit 1
}
stitch_after $run_end $counter_flops
say "patch: [llength $counter_flops] counter flops stitched after [$run_end getName]"

# cells of the old cones that drive nothing now, followed back from the nets that lost a load
set removed {}
while {[llength $orphans]} {
  set orphans [lassign $orphans net]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  set driver [driver_of $net]
  if {$loaded || $driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAP)} [$master getName]]} continue
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$outputs != 1} continue
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    touch $input_net
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend orphans $input_net
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
}
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr emptied
  }
}
say "patch: [llength $removed] cells swept, $emptied empty nets removed"
set stream [open $::env(ECO_BUILD)/reports/eco_removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $stream [join $entry " "]
}
close $stream

# Placement of the copied cells: a few passes towards the mean of the new cells and registers
# that they connect to. Cone inputs do not pull, since a cone input near a port (the reset and
# scan_mode trees at the south edge) drew the copied reset gates next to the port buffers,
# where the ECO's route then stopped at DRT-1231 on a neighbouring flop.
set pulls [dict create]
foreach inst $added {
  dict set pulls [$inst getName] 1
}
foreach entry $eco_ends {
  dict set pulls [db_name [lindex $entry 0]] 1
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 12} continue
      foreach other $pins {
        if {[$other getInst] eq $inst || ![dict exists $pulls [[$other getInst] getName]]} continue
        lassign [location [$other getInst]] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

# legalisation of the new cells only, every start cell locked in its place
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
foreach entry $eco_new_registers {
  dict set new_cells [db_name [lindex $entry 0]] 1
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

# every net of a new cell is routed again, with those whose pins changed
foreach name [dict keys $new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}
set stream [open $::env(ECO_BUILD)/reports/eco_touched.txt w]
set destroyed 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $stream $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
close $stream
global_connect
say "patch: [dict size $new_cells] cells added, [llength $removed] removed, [dict size $touched] nets touched, $destroyed wires removed"
close $report
write_db $::env(ECO_BUILD)/eco_2_patch.odb
