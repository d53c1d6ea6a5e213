set stage_input $::env(BUILD)/4_gplace.odb
source flow/load.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set ring_chain $::env(RING_SCAN_CHAIN)

# flops by clock
set ring {}
set core {}
foreach inst [scan_flops] {
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    ring_clk { lappend ring $inst }
    core_clk { lappend core $inst }
    default { error "scan stitch: [$inst getName] has no clock port behind it ($root)" }
  }
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# Each chain climbs the west half of its stripe and comes back down the east half, so that
# it starts and ends at the south edge beside its pins.
proc serpentine {flops} {
  set flops [lsort -command by_x $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command by_y [lrange $flops $half end]]
  set chain [concat $west $east]
  set tail {}
  while {[llength $chain] > 1 && [first_stage [lindex $chain end]]} {
    lappend tail [lindex $chain end]
    set chain [lrange $chain 0 end-1]
  }
  return [concat $tail $chain]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# core flops in stripes of equal count, west to east, on the chains other than the ring's
set core [lsort -command by_x $core]
set core_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_chains $chain
  }
}
set chains [dict create $ring_chain [serpentine $ring]]
set stripe 0
foreach chain $core_chains {
  set first [expr {$stripe * [llength $core] / [llength $core_chains]}]
  incr stripe
  set last [expr {$stripe * [llength $core] / [llength $core_chains] - 1}]
  dict set chains $chain [serpentine [lrange $core $first $last]]
}

set report [open $::env(BUILD)/reports/scan_chains.txt w]
set ties {}
dict for {chain flops} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    lappend ties $tied
  }
  $out connect $previous
  puts $report "$chain [clock_root [[lindex $flops 0] findITerm CLK]] [llength $flops]"
}
close $report

# the tie cells that held the scan outputs low and now drive nothing
set tie_nets [dict create]
foreach net $ties {
  dict set tie_nets [$net getName] $net
}
foreach net [dict values $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

puts "scan stitch: [llength $core] core_clk and [llength $ring] ring_clk flops on $chain_count chains"
write_db $::env(BUILD)/4_1_scan_stitch.odb
