set database [expr {[info exists ::env(BUS_PLAN_DB)] ? $::env(BUS_PLAN_DB) : "$::env(BUILD)/6_final.odb"}]
set document [expr {[info exists ::env(BUS_PLAN_DOC)] ? $::env(BUS_PLAN_DOC) : "doc/bus_plan.rst"}]
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
set stage_input $database
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc base_name {inst} {
  return [lindex [split [string map {\\ ""} [$inst getName]] "$"] 0]
}

# scan pins and clock pins carry no bus data
proc is_data_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$iterm getIoType] eq "INPUT" && [$mterm getSigType] ne "CLOCK"
    && [lsearch -exact {SI SE} [$mterm getName]] < 0}]
}

proc is_stage_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0}]
}

# cell classes from the libraries
set repeater_kind [dict create]
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    dict set repeater_kind [get_name $cell] buffer
  } elseif {[get_property $cell is_inverter]} {
    dict set repeater_kind [get_name $cell] inverter
  }
}

proc stage_match {spec inst} {
  set name [base_name $inst]
  foreach rule [lrange $spec 1 end] {
    lassign $rule pattern first last
    if {![regexp $pattern $name -> index]} continue
    if {$first eq "" || ($index >= $first && $index <= $last)} {
      return 1
    }
  }
  return 0
}

proc stage_pins {spec direction} {
  global stage_cache
  if {[dict exists $stage_cache $spec $direction]} {
    return [dict get $stage_cache $spec $direction]
  }
  set pins {}
  set kind [lindex $spec 0]
  if {$kind eq "ports"} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] eq ($direction eq "out" ? "INPUT" : "OUTPUT")
          && [regexp [lindex $spec 1] [$bterm getName]]} {
        lappend pins $bterm
      }
    }
    return $pins
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_stage_cell $inst]} continue
    switch $kind {
      macro { if {[[$inst getMaster] getName] ne [lindex $spec 1]} continue }
      reg { if {[[$inst getMaster] isBlock] || ![stage_match $spec $inst]} continue }
      any { if {[[$inst getMaster] isBlock]} continue }
    }
    foreach iterm [$inst getITerms] {
      if {![signal_net [$iterm getNet]]} continue
      if {$direction eq "out" ? [$iterm getIoType] eq "OUTPUT" : [is_data_input $iterm]} {
        lappend pins $iterm
      }
    }
  }
  dict set stage_cache $spec $direction $pins
  return $pins
}

proc is_port {pin} {
  return [string match *dbBTerm $pin]
}

proc reached {pins cone} {
  set kept {}
  foreach pin $pins {
    if {[dict exists $cone [$pin getNet]]} {
      lappend kept $pin
    }
  }
  return $kept
}

# nets reached from the start pins without passing a register or a macro
proc forward_cone {pins} {
  set seen [dict create]
  set queue [lmap pin $pins {$pin getNet}]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {![signal_net $net] || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_stage_cell $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [signal_net [$output getNet]]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $seen
}

proc backward_cone {pins} {
  set seen [dict create]
  set queue [lmap pin $pins {$pin getNet}]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {![signal_net $net] || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[is_stage_cell $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [signal_net [$input getNet]]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $seen
}

# wiring
set routed_nets 0
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets > 0} {
  set wiring detailed
} elseif {[grt::have_routes]} {
  set wiring global
} else {
  set wiring placement
}

# clocks
# The port buffer is the root of a built tree, and before clock tree synthesis the port
# drives the registers and gates directly.
set clock_root [[$block findBTerm core_clk] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_root getITerms] {
  if {![dict exists $repeater_kind [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}
read_sdc constraints/hje_func.sdc

# parasitics
# A routed database is read with the SPEF that its run wrote, when one is given, so that the
# slack matches that run's reports. Without one it is extracted here.
set spef_file [expr {[info exists ::env(BUS_PLAN_SPEF)] ? $::env(BUS_PLAN_SPEF) : ""}]
if {$spef_file ne "" && $wiring ne "detailed"} {
  fail "$spef_file given for a database with $wiring wiring"
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  fail "no parasitics $spef_file"
}
switch $wiring {
  detailed {
    if {$spef_file ne ""} {
      read_spef $spef_file
      set parasitics "parasitics read from ``$spef_file``"
    } else {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      set spef [file tempfile spef_path]
      close $spef
      write_spef $spef_path
      read_spef $spef_path
      file delete $spef_path
      set parasitics "parasitics extracted from the detailed routing"
    }
  }
  global {
    estimate_parasitics -global_routing
    set parasitics "parasitics estimated from the global route"
  }
  placement {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from the placement"
  }
}

set tech [ord::get_db_tech]
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
  }
}

# Each net length is a dict of layer to um, with "-" as layer for a placement estimate.
proc net_lengths {net} {
  global wiring dbu tech
  switch $wiring {
    detailed {
      if {[$net getWire] eq "NULL"} {
        return [dict create]
      }
      set values [drt::route_layer_lengths [$net getWire]]
    }
    global {
      set values [grt::route_layer_lengths $net]
    }
    placement {
      set box [$net getTermBBox]
      return [dict create - [expr {([$box dx] + [$box dy]) / double($dbu)}]]
    }
  }
  set lengths [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set value [lindex $values [$layer getNumber]]
    if {$value ne "" && $value > 0} {
      dict set lengths [$layer getName] [expr {$value / double($dbu)}]
    }
  }
  return $lengths
}

proc sta_pins {pins} {
  set objects {}
  foreach pin $pins {
    if {[is_port $pin]} {
      lappend objects [get_ports [$pin getName]]
    } else {
      lappend objects [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
  }
  return $objects
}

proc sta_sources {pins} {
  set objects {}
  set insts [dict create]
  foreach pin $pins {
    if {[is_port $pin]} {
      lappend objects [get_ports [$pin getName]]
    } else {
      dict set insts [[$pin getInst] getName] 1
    }
  }
  foreach name [dict keys $insts] {
    lappend objects [get_cells $name]
  }
  return $objects
}

# buses
# A bus is a list of stages, each a register group, a macro master or a set of ports, and a
# segment runs between two stages. Register rules are a name pattern and, where the pattern
# captures an index, its range.
proc lane_issue {lane} {
  return [list reg \
    [list {^lane_data\[(\d+)\]$} [expr {128 * $lane}] [expr {128 * $lane + 127}]] \
    [list {^lane_bank\[(\d+)\]$} [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [list [format {^lane_issue\.g_lane\[%d\]\.row_q\[} $lane]] \
    [list [format {^lane_issue\.lane_(?:valid|write)\[%d\]$} $lane]]]
}

set buses [list \
  "slot request" [list \
    "lane 0 issue to request station" \
      [lane_issue 0] \
      {reg {{^slot_xbar\.g_bank\[\d\]\.bank\.macro_(?:row|wdata|ce|we)}}} \
    "lane 1 issue to request station" \
      [lane_issue 1] \
      {reg {{^slot_xbar\.g_bank\[\d\]\.bank\.macro_(?:row|wdata|ce|we)}}} \
    "request station to slot bank" \
      {reg {{^slot_xbar\.g_bank\[\d\]\.bank\.macro_(?:row|wdata|ce|we)}}} \
      {macro fakeram_256x128}] \
  "slot return" [list \
    "slot bank to return station" \
      {macro fakeram_256x128} \
      {reg {{^slot_xbar\.bank_word\[}}} \
    "return station to lane 0 return register" \
      {reg {{^slot_xbar\.bank_word\[}}} \
      {reg {{^return_word\[(\d+)\]$} 0 127}} \
    "return station to lane 1 return register" \
      {reg {{^slot_xbar\.bank_word\[}}} \
      {reg {{^return_word\[(\d+)\]$} 128 255}} \
    "lane 0 return register to contexts" \
      {reg {{^return_word\[(\d+)\]$} 0 127}} \
      {any} \
    "lane 1 return register to contexts" \
      {reg {{^return_word\[(\d+)\]$} 128 255}} \
      {any}] \
  "result" [list \
    "context beat to egress queue" \
      {reg {{^beat_data\[}}} \
      {reg {{^egress\.}}}] \
  "head request" [list \
    "contexts to head bank register" \
      {any} \
      {reg {{^head\.g_bank\[\d\]\.heads\.}}} \
    "head bank register to head macro" \
      {reg {{^head\.g_bank\[\d\]\.heads\.}}} \
      {macro fakeram7_256x32}] \
  "head return" [list \
    "head macro to head return register" \
      {macro fakeram7_256x32} \
      {any} \
    "head return register to contexts" \
      {reg {{^head\.read_link\[}}} \
      {any}] \
  "free list" [list \
    "free-list register to register file" \
      {reg {{^freelist\.g_list\[\d\]\.entries\.}} {{^freelist\.write_(?:value|init)}}} \
      {macro fakeregfile_128x64} \
    "register file to pop queue" \
      {macro fakeregfile_128x64} \
      {any} \
    "pop queue to contexts" \
      {reg {{^freelist\.queue\[}}} \
      {any}] \
  "ring" [list \
    "ring_in to node" \
      {ports {^ring_in_}} \
      {any} \
    "node to ring_out" \
      {any} \
      {ports {^ring_out_}} \
    "crossing to registers" \
      {reg {{^acc_(?:addr|wdata|write)}}} \
      {any} \
    "registers to crossing" \
      {reg {{^acc_(?:rdata|error|done)}}} \
      {any}]]

# measure
set stage_cache [dict create]
set rows {}
foreach {bus segments} $buses {
  foreach {segment from to} $segments {
    set start_pins [stage_pins $from out]
    if {$from ne "any" && [llength $start_pins] == 0} {
      fail "$bus, $segment: no start pins for $from"
    }
    set end_pins [stage_pins $to in]
    if {$to ne "any" && [llength $end_pins] == 0} {
      fail "$bus, $segment: no end pins for $to"
    }

    # Open sides take the cone of the other side, so only the named side is walked in full.
    if {$from eq "any"} {
      set start_pins [reached $start_pins [backward_cone $end_pins]]
      set forward [forward_cone $start_pins]
    } else {
      set forward [forward_cone $start_pins]
      set end_pins [reached $end_pins $forward]
    }
    set backward [backward_cone $end_pins]
    set nets [dict keys [dict filter $forward script {net value} {dict exists $backward $net}]]
    set end_pins [reached $end_pins $forward]
    if {[llength $nets] == 0} {
      fail "$bus, $segment: no nets between $from and $to"
    }
    if {[llength $end_pins] == 0} {
      fail "$bus, $segment: no endpoints"
    }

    # lengths and layers
    set layer_total [dict create]
    set net_totals {}
    foreach net $nets {
      set total 0.0
      dict for {layer length} [net_lengths $net] {
        if {![dict exists $layer_total $layer]} {
          dict set layer_total $layer 0.0
        }
        dict set layer_total $layer [expr {[dict get $layer_total $layer] + $length}]
        set total [expr {$total + $length}]
      }
      lappend net_totals $total
    }
    set net_totals [lsort -real $net_totals]
    set sum [tcl::mathop::+ {*}$net_totals]
    set length [format "%.1f / %.1f / %.1f" [lindex $net_totals 0] [expr {$sum / [llength $net_totals]}] [lindex $net_totals end]]
    if {[dict exists $layer_total -]} {
      set layers "not routed"
    } else {
      set layers {}
      foreach name $layer_names {
        if {[dict exists $layer_total $name]} {
          set share [expr {round(100 * [dict get $layer_total $name] / $sum)}]
          if {$share > 0} {
            lappend layers "$name $share%"
          }
        }
      }
      set layers [join $layers ", "]
    }

    # repeaters on the segment nets
    set buffers 0
    set inverters 0
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[[$driver getInst] getMaster] getName]
      if {[dict exists $repeater_kind $master]} {
        if {[dict get $repeater_kind $master] eq "buffer"} {
          incr buffers
        } else {
          incr inverters
        }
      }
    }

    # stations
    set stations none
    if {[lindex $to 0] ne "ports" && [lindex $to 0] ne "macro"} {
      set flops [dict create]
      foreach pin $end_pins {
        dict set flops [$pin getInst] 1
      }
      set stations "[dict size $flops] flops"
    }

    # setup slack of the segment paths
    set paths [find_timing_paths -from [sta_sources $start_pins] -to [sta_pins $end_pins] -path_delay max \
      -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "$bus, $segment: no timed path"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]

    lappend rows [list $bus $segment [llength $nets] $length $layers $stations "$buffers / $inverters" [format "%.1f" $slack]]
    puts [join [lindex $rows end] " | "]
  }
}

# table
if {[catch {exec git rev-parse --short HEAD} commit]} {
  fail "no commit: $commit"
}
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks, because the clock tree is not built"}]
set wire_source [dict get {
  detailed "routed wire length of each net"
  global "length of the global route of each net, taken from the routing guides"
  placement "half perimeter of the pins of each net, because the database is not routed"
} $wiring]

proc paragraph {out text} {
  set line {}
  foreach word $text {
    if {[string length "$line $word"] > 100} {
      puts $out $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  puts $out $line
  puts $out ""
}

set out [open $document w]
puts $out ".. generated by flow/bus_plan.tcl from $database at commit $commit"
puts $out ""
puts $out "Jigsaw-HJE bus plan"
puts $out "==================="
puts $out ""
paragraph $out [concat \
  "Every bus that crosses the block is listed below, segment by segment. A segment runs from one" \
  "register stage, macro or port group to the next, and its nets are all nets on a path between" \
  "the two, including any logic between them. Where a side is named for a group of units" \
  "(contexts, node, registers), it takes every register that the other side reaches. Length is" \
  "the $wire_source. The repeaters are the buffers and inverters that drive segment nets, whether" \
  "they were placed by synthesis or by repair. The stations" \
  "column gives the flops of the register stage that ends the segment. Slack is the worst setup" \
  "slack of a path from the start of the segment to its end."]
paragraph $out [concat \
  "The table was measured on ``$database`` by ``flow/bus_plan.tcl`` in OpenROAD with the SS" \
  "libraries, ``constraints/hje_func.sdc``, $clocks and $parasitics."]
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
set header {bus segment nets "length min / mean / max (um)" "layers" stations "repeaters (buffers / inverters)" "slack (ps)"}
foreach row [linsert $rows 0 $header] {
  set marker "*"
  foreach cell $row {
    puts $out "   $marker - $cell"
    set marker " "
  }
}
puts $out ""

# cycle bounds, from the bench figures that sign-off recorded
set figures [dict create]
set record [open runs/signoff.csv]
foreach line [split [read $record] \n] {
  set fields [split $line ,]
  if {[llength $fields] == 3} {
    dict set figures [lindex $fields 1] [lindex $fields 2]
  }
}
close $record
foreach figure {bench_probe_latency_cycles bench_link_latency_cycles} {
  if {![dict exists $figures $figure]} {
    fail "runs/signoff.csv has no $figure"
  }
}
puts $out "Cycle bounds"
puts $out "------------"
puts $out ""
paragraph $out [concat \
  "The buses above carry the probe path, whose cycle bounds are measured at the ports by the" \
  "testbench's ``latency`` run in an idle block. A probe whose first row matches returns its" \
  "last result beat [dict get $figures bench_probe_latency_cycles] cycles after the operation transfers," \
  "against a bound of 15, and each further row of the chain adds" \
  "[dict get $figures bench_link_latency_cycles] cycles, against a bound of 9. The figures are" \
  "those that sign-off recorded in ``runs/signoff.csv``."]
close $out
puts "wrote $document from $database ($wiring wiring, $parasitics, $clocks)"
