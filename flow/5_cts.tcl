set stage_input $::env(BUILD)/4_3_dplace.odb
source flow/load_corners.tcl
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

# The platform's clock wire estimate is 51 ohm/um, far above what the tree gets on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# old scan chains
# The chains stitched after placement are taken apart before any repair and stitched again in
# clock tree order once the tree stands. Cells destroyed after the first repair of the session
# leave the resizer with stale pins, and repair_design then crashes on them.
source flow/scan_order.tcl
# The port buffers stay: run 18 stitched the chains again without them, and its 16 scan_out
# ports met the last flop of their chain with no buffer between (sign-off's port_buffers).
# Each chain keeps the net after the buffers of its scan_in port and the first buffer of its
# scan_out port, and the new chain starts and ends there.
set chain_in [dict create]
set chain_out [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength [$net getBTerms]]} {
    error "scan order: scan_in\[$chain\] has no port buffer"
  }
  dict set chain_in $chain $net
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set head NULL
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set head [[$driver getInst] findITerm A]
    set net [$head getNet]
    if {[llength [$net getITerms]] != 2} break
  }
  if {$head eq "NULL"} {
    error "scan order: scan_out\[$chain\] has no port buffer"
  }
  dict set chain_out $chain $head
}
set kept [dict values $chain_in]
set unstitched 0
set removed 0
foreach inst [scan_flops] {
  set input [$inst findITerm SI]
  set net [$input getNet]
  $input disconnect
  if {[lsearch -exact $kept $net] < 0} {
    incr removed [strip_unloaded $net]
  }
  incr unstitched
}
dict for {chain head} $chain_out {
  set net [$head getNet]
  $head disconnect
  incr removed [strip_unloaded $net]
}
puts "scan order: $unstitched flops taken off their chains, $removed buffers removed"

# clock gates split by location
# A gate whose flops are spread over the die gets a wide subtree of its own, which the tree
# builder cannot balance against the rest. Each gate is therefore cloned so that every copy
# drives one compact cluster, and is placed at the centre of that cluster.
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

# Each gate is sized up to drive its flops without a tree of its own below it.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![$inst swapMaster $gate_master]} {
    error "[$inst getName] cannot take $::env(CLOCK_GATE_CELL)"
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [clusters $sinks $::env(GATE_CLUSTER_SINKS) $::env(GATE_CLUSTER_SPAN)]
  $inst setLocation {*}[centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_split$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
  }
  incr gate_count [llength $groups]
}
global_connect
puts "clock gates: $gate_count after the split"
detailed_placement

# The test enables get their trees once the gates are split, and repair sees them as free
# inputs to buffer the upper nets.
source flow/enable_tree.tcl
foreach port {scan_en scan_mode} {
  enable_tree $port
}
global_connect
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# insert_buffer crashes on this flat database, so buffers are added through odb.
proc buffer_loads {net master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The macros' clock pins are taken off the net so that the tree builder does not give them a
# macro tree of its own. They are hung on early taps once the register tree stands.
set macro_pins {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# core_clk trunk
# The sinks are split by x into taps that clock the same number of flops. The trunk runs from
# the pin down the east end and west along the spine under the macro row, and each tap hangs
# on the spine above the centre of its flops.
proc trunk_buffer {input x y} {
  set block [ord::get_db_block]
  set name core_clk_trunk_[incr ::trunk_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# repeaters along an L path, in y first or in x first
proc trunk_run {net x0 y0 x1 y1 order {end_buffer 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set first [expr {$order eq "yx" ? $dy : $dx}]
  set length [expr {$dx + $dy}]
  set stages [expr {max(1, int(ceil($length / ($::env(CLOCK_TRUNK_SPAN) * double($dbu)))))}]
  set nodes {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    set rest [expr {max(0, $along - $first)}]
    set along [expr {min($along, $first)}]
    if {$order eq "yx"} {
      set x [expr {$x0 + $sx * $rest}]
      set y [expr {$y0 + $sy * $along}]
    } else {
      set x [expr {$x0 + $sx * $along}]
      set y [expr {$y0 + $sy * $rest}]
    }
    if {$stage < $stages || $end_buffer} {
      set net [trunk_buffer $net $x $y]
    }
    lappend nodes [list $x $net]
  }
  return $nodes
}

set row_bottom [[$block getCoreArea] yMax]
set row_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
  }
}
set spine_y [expr {$row_bottom - int($::env(CLOCK_SPINE_GAP) * $dbu)}]
set column_x [expr {($row_east + [[$block getCoreArea] xMax]) / 2}]

# A gate counts as the flops that it drives.
set sinks {}
set total 0
foreach iterm [[$block findNet core_clk] getITerms] {
  if {![$iterm isInputSignal]} continue
  set weight 1
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set weight [expr {[llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] - 1}]
  }
  lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm $weight]
  incr total $weight
}
set groups {}
set group {}
set sum 0
foreach item [lsort -integer -decreasing -index 0 $sinks] {
  lassign $item x iterm weight
  lappend group $iterm
  incr sum $weight
  if {$sum >= $total * ([llength $groups] + 1) / $::env(CLOCK_TAPS)} {
    lappend groups $group
    set group {}
  }
}
if {[llength $group]} {
  lappend groups $group
}

set trunk_count 0
set pin_box [[$block findBTerm core_clk] getBBox]
set port_x [$pin_box xMin]
set port_y [expr {[$pin_box yMin] - 3 * $dbu}]
set net [trunk_buffer [$block findNet core_clk] $port_x $port_y]
set net [lindex [trunk_run $net $port_x $port_y $column_x $spine_y yx] end 1]
# The spine ends without a repeater. One there drove only the west tap's buffer 12 um away
# (core_clk_trunk_7 in run 14), a whole stage on the latest branch.
set west [lindex [centre [lindex $groups end]] 0]
set spine [concat [list [list $column_x $net]] [trunk_run $net $column_x $spine_y $west $spine_y xy 0]]

# each tap on the spine segment above it
set tap_nets {}
foreach group $groups {
  lassign [centre $group] x y
  foreach node $spine {
    if {[lindex $node 0] >= $x} {
      set net [lindex $node 1]
    }
  }
  set tap [lindex [trunk_run $net $x $spine_y $x $y xy] end 1]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
}
puts "clock trunk: $trunk_count buffers, [llength $tap_nets] taps"
detailed_placement

# The tree builder works below the taps only. Nets behind the clock gates are left out, so
# each gate drives its flops directly.
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets [concat $tap_nets [list $ring_net]] -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none
detailed_placement

# The tree builder balances gated against free branches with delay buffers high in the tree,
# which adds latency to every register and leaves about 100 ps of skew. Its delay buffers are
# taken out, and each leaf net is delayed instead by buffers at its driver until it comes
# within half a buffer stage of the latest leaf.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  incr removed
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "clock balance: $removed delay buffers of the tree builder removed"

# The tree builder puts a root buffer of its own at the top of each tree below a tap, 2 to 21 um
# from the tap buffer or from its clkbuf_regs buffer. Each root is taken out, and its driver
# takes its loads, so every register loses one stage.
set roots 0
foreach name $tap_nets {
  foreach suffix {"" _regs} {
    set inst [$block findInst clkbuf_0_$name$suffix]
    if {$inst eq "NULL"} continue
    incr roots
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
puts "clock tree: $roots root buffers below the taps removed"

# leaf split
# A few leaves come out of the tree builder far wider than its cluster diameter. The widest, 30
# flops of the free-list queue over 91 um of width and height, had the worst clock slew of run
# 14. Such a leaf is split like the gates, and each part gets a copy of the leaf buffer.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaves $net
  }
}
set split 0
foreach net $leaves {
  set loads {}
  set span $::env(CTS_CLUSTER_DIAMETER)
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set span $::env(CTS_GATE_CLUSTER_DIAMETER)
    }
  }
  set groups [clusters $loads [llength $loads] $span]
  if {[llength $groups] < 2} continue
  set leaf [[$net getFirstOutput] getInst]
  $leaf setLocation {*}[centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    incr split
    set clone [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_split$index"]
    [$clone findITerm A] connect [[$leaf findITerm A] getNet]
    set part [odb::dbNet_create $block "[$net getName]_split$index"]
    $part setSigType CLOCK
    [$clone findITerm Y] connect $part
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $part
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
  }
}
puts "clock tree: $split leaf buffers added where a leaf was wider than its cluster diameter"
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

proc latency {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \S+ core_clk \^} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc pin_of {iterm} {
  return [sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc leaf_latencies {} {
  set leaves {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend leaves [$iterm getNet] [latency $pin]
    }
  }
  return [dict map {net times} $leaves {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# the nets of the free tree, with the latency at their driver
proc tree_taps {} {
  set block [ord::get_db_block]
  set taps {}
  set pending [list [$block findNet core_clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend taps [list [$output getNet] [latency [pin_of $output]] {*}[lrange [$output getAvgXY] 1 2]]
      lappend pending [$output getNet]
    }
  }
  return $taps
}

proc nearest_tap {taps low high x y} {
  set best ""
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    if {$time < $low || $time > $high} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# tap balance
# Taps near the pin are delayed at their input until they reach the latest tap, so that the
# leaves below need little balancing of their own.
set arrivals {}
foreach name $tap_nets {
  set tap_buffer [[[$block findNet $name] getFirstOutput] getInst]
  dict set arrivals $tap_buffer [latency [pin_of [$tap_buffer findITerm A]]]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set padded 0
dict for {tap_buffer arrival} $arrivals {
  set stages [expr {int(($latest - $arrival) / $::env(CLOCK_BALANCE_STEP_PS) + 0.5)}]
  set input [$tap_buffer findITerm A]
  lassign [$tap_buffer getLocation] x y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [$input getNet]
    set name clock_tap_delay_[incr padded]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts [format "clock balance: taps up to %.1f ps, %d delay buffers ahead of the taps" $latest $padded]
detailed_placement
estimate_parasitics -placement

# A gate whose leaves come out later than nearly all others is hung on an earlier net of the
# free tree nearby. The tree builder leaves a few such gates, for example a small cluster near
# the pin that it reaches by way of the die centre.
set leaves [leaf_latencies]
set times [lsort -real [dict values $leaves]]
set bound [lindex $times [expr {int(0.97 * [llength $times])}]]
set taps [tree_taps]
set latest_below {}
dict for {net time} $leaves {
  while 1 {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match BUF* [[$gate getMaster] getName]]} break
    set net [[$gate findITerm A] getNet]
  }
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    dict set latest_below $gate [expr {max($time, [dict exists $latest_below $gate] ? [dict get $latest_below $gate] : 0)}]
  }
}
set moved 0
dict for {inst late} $latest_below {
  set excess [expr {$late - $bound}]
  if {$excess <= $::env(CLOCK_BALANCE_STEP_PS)} continue
  set clock_pin [$inst findITerm CLK]
  set arrival [latency [pin_of $clock_pin]]
  lassign [$inst getLocation] x y
  set tap [nearest_tap $taps [expr {$arrival - $excess - 40}] [expr {$arrival - $excess}] $x $y]
  if {$tap eq ""} continue
  $clock_pin disconnect
  $clock_pin connect $tap
  incr moved
}
puts [format "clock balance: bound %.1f ps, %d gates hung on earlier nets" $bound $moved]
estimate_parasitics -placement

# A leaf gets the whole number of stages that brings it nearest the latest leaf plus
# CLOCK_BALANCE_ROUNDING of a stage (0.5 rounds to the nearest stage, 0 never passes the latest).
set step $::env(CLOCK_BALANCE_STEP_PS)
for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
  set leaves [leaf_latencies]
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set inserted 0
  dict for {net time} $leaves {
    set stages [expr {int(($latest - $time) / $step + $::env(CLOCK_BALANCE_ROUNDING))}]
    if {$stages < 1} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] found x y
    incr inserted
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [buffer_loads $net $::env(CLOCK_BALANCE_BUFFER) clock_balance_${pass}_${inserted}_$stage $x $y]
      set net [[$buffer findITerm Y] getNet]
    }
  }
  puts [format "clock balance pass %d: latest leaf %.1f ps, %d leaves delayed" $pass $latest $inserted]
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
}

# macro taps
# Each macro gets a buffer of its own below its clock pin, fed from the net of the free tree
# whose arrival best matches the macro lead. A feed buffer beside that net's driver takes the
# wire to the macro, because the registers are balanced by now. In run 14 the west tap carried
# the wires to five macro buffers, and its registers were the latest.
set registers [mean_clock_arrival core_clk ss]
set target [expr {$registers - $::env(MACRO_CLOCK_LEAD_PS)}]
puts [format "macro taps: registers at %.1f ps, macros aimed at %.1f ps" $registers $target]

set taps [tree_taps]

# The feed buffer drives the wire to the macro on its own, so a tap further away than
# MACRO_CLOCK_FEED_SPAN is taken only when no nearer one is found.
proc choose_tap {taps wanted x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set near ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $wanted) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
    if {$distance <= $::env(MACRO_CLOCK_FEED_SPAN) && ($near eq "" || $cost < [lindex $near 0])} {
      set near [list $cost $net]
    }
  }
  return [lindex [expr {$near eq "" ? $best : $near}] 1]
}

proc driver_location {net} {
  return [[[$net getFirstOutput] getInst] getLocation]
}

# Macros are taken in name order, since handles name memory addresses and sorting them made
# the buffers' legalisation order differ from run to run.
set macro_insts [dict create]
foreach iterm $macro_pins {
  dict set macro_insts [[$iterm getInst] getName] [$iterm getInst]
}
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_buffers {}
foreach name [lsort [dict keys $macro_insts]] {
  set inst [dict get $macro_insts $name]
  set box [$inst getBBox]
  set column_bottom [$box yMin]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      set column_bottom [expr {min($column_bottom, [$other_box yMin])}]
    }
  }
  set x [$box xMin]
  set y [expr {$column_bottom - 4 * $dbu}]

  set name "macro_clock_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set tap [choose_tap $taps [expr {$target - 2 * $::env(MACRO_CLOCK_STAGE_PS)}] $x $y]
  set feed [odb::dbInst_create $block $master ${name}_feed]
  set feed_net [odb::dbNet_create $block ${name}_feed_net]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $tap
  [$feed findITerm Y] connect $feed_net
  $feed setLocation {*}[driver_location $tap]
  $feed setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  foreach iterm $macro_pins {
    if {[$iterm getInst] eq $inst} {
      $iterm connect $net
      set sample $iterm
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $feed $sample $x $y]
}
detailed_placement
global_connect
estimate_parasitics -placement

# Wire to the pin differs from macro to macro, so each tap is chosen once more from the
# arrival that its macro actually got.
foreach item $macro_buffers {
  lassign $item feed sample x y
  set error [expr {[latency [pin_of $sample]] - $target}]
  if {abs($error) < $::env(MACRO_CLOCK_TOLERANCE_PS)} continue
  set input [$feed findITerm A]
  set tap [choose_tap $taps [expr {[latency [pin_of $input]] - $error}] $x $y]
  $input disconnect
  $input connect $tap
  $feed setLocation {*}[driver_location $tap]
}
detailed_placement
estimate_parasitics -placement

foreach iterm $macro_pins {
  puts [format "macro clock %-60s %.1f ps" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [latency [pin_of $iterm]]]
}
report_clock_skew
report_clock_latency -clocks core_clk

# trunk wires
# On M4 to M7 (run 6) detailed routing stalled at 54 to 79 Rect Only violations on M4 to M6 at
# double-width wires. Kept on M6 and M7 the double width routed clean (run 10), but the deck
# forbids M6 and M7 wires at an even multiple of the minimum width (M6.W.3, 14 markers in run
# 12a). The technology's width table allows 0.032, 0.16, 0.288 um and up; the trunk takes
# CLOCK_TRUNK_WIDTH from it (0 keeps the minimum width) at CLOCK_TRUNK_SPACING, since the
# trunk's segments of up to 80 um carry most of the insertion delay (run 12b: 190 ps from the
# pin to the west end of the spine at SS).
set widths {}
set spacings {}
foreach name {M6 M7} {
  if {$::env(CLOCK_TRUNK_WIDTH) > 0} {
    lappend widths $name $::env(CLOCK_TRUNK_WIDTH)
  }
  lappend spacings $name $::env(CLOCK_TRUNK_SPACING)
}
if {[llength $widths]} {
  create_ndr -name clock_trunk -width $widths -spacing $spacings
} else {
  create_ndr -name clock_trunk -spacing $spacings
}
foreach net [$block getNets] {
  if {[string match core_clk_trunk_*_net [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# scan chains in clock tree order
# Chains stitched by location hop between leaves at almost every bit, and each such hop carries
# the derates of two unshared clock paths, which hold repair paid for with BUFx2 cells.
sta::worst_slack_cmd max
set core [nearest_path [lindex [tree_order [[$block findBTerm core_clk] getNet]] 1]]
set ring [nearest_path [lindex [tree_order [[$block findBTerm ring_clk] getNet]] 1]]
set listed [expr {[llength $core] + [llength $ring]}]
if {$listed != $unstitched} {
  error "scan order: $listed of $unstitched scan flops found below the clock ports"
}

# The core walk is cut into equal runs, which go to the core chains west to east by their
# centre, as the pins are.
set ring_chain $::env(RING_SCAN_CHAIN)
set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_chains $chain
  }
}
set runs {}
for {set run 0} {$run < [llength $core_chains]} {incr run} {
  set first [expr {$run * [llength $core] / [llength $core_chains]}]
  set last [expr {($run + 1) * [llength $core] / [llength $core_chains] - 1}]
  set flops [lrange $core $first $last]
  set x 0
  foreach inst $flops {
    incr x [lindex [$inst getLocation] 0]
  }
  lappend runs [list [expr {$x / double([llength $flops])}] $flops]
}
set chains [dict create $ring_chain $ring]
foreach chain $core_chains run [lsort -real -index 0 $runs] {
  dict set chains $chain [lindex $run 1]
}

set report [open $::env(BUILD)/reports/scan_chains.txt w]
dict for {chain flops} $chains {
  set tail {}
  while {[llength $flops] > 1 && [first_stage [lindex $flops end]]} {
    lappend tail [lindex $flops end]
    set flops [lrange $flops 0 end-1]
  }
  set flops [concat $tail $flops]

  set previous [dict get $chain_in $chain]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [dict get $chain_out $chain] connect $previous
  puts $report "$chain [clock_root [[lindex $flops 0] findITerm CLK]] [llength $flops]"
}
close $report
puts "scan order: [llength $core] core_clk and [llength $ring] ring_clk flops restitched in clock tree order"
estimate_parasitics -placement
repair_design -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
estimate_parasitics -placement

# timing repair after the tree
# Both corners are loaded, so setup is repaired at SS and hold at FF in one pass each.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(BUILD)/5_cts.odb
