# Metal ECO on the routed database: new wires only where they are needed, and every other
# net keeps the route that it has.
#
# 1. Slew. Nets with a pin over the slew limit on this stage's own extraction are buffered
#    again (the resizer's repair of one net, with METAL_ECO_SLEW_MARGIN percent of margin,
#    since it plans on estimated wires). Run 13b ended with 15 pins over the limit at SS on four
#    nets that repair_design had judged on global-route parasitics (runs/r07_enable_tree.rst).
# 2. V1 cuts beside the cuts of clock gates. The technology LEF gives V1 18 nm of spacing,
#    while the kit's deck asks 23 nm corner to corner between cuts that both have an M2
#    end-cap (V1.S.2). The clock gates hold V1 cuts of their own in their pins, and in runs
#    12a, 13a and 13b the router put a V1 on a clock gate's CLK finger 18 nm from one of them.
#    Each V1 cut inside a METAL_ECO_KEEPOUT master gets a V1 obstruction 5 nm larger on each
#    side, so that the router's 18 nm becomes 23 nm there, and nets with a V1 cut closer than
#    that are routed again with the obstructions in place. The obstructions are removed
#    before the database is written, since they are no layout.
set stage_input $::env(BUILD)/6_2_eco.odb
source flow/load_corners.tcl
source flow/route_retry.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc extract {db spef} {
  file delete $spef
  if {[catch {exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef \
      openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
      > $::env(BUILD)/logs/[file rootname [file tail $spef]]_extract.log 2>@1} message] || ![file exists $spef]} {
    puts "ERROR extraction failed: $message"
    exit 1
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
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

# --- V1 keep-out around the cuts of the listed masters -------------------------------------
set cut_layer [$tech findLayer V1]
if {$cut_layer eq "NULL"} {
  puts "ERROR no layer V1 in the technology"
  exit 1
}
# V1.S.2 asks 23 nm where the router keeps 18 nm
set keepout_grow [expr {round(0.005 * $dbu)}]
set router_spacing [$cut_layer getSpacing]
if {$router_spacing != round(0.018 * $dbu)} {
  puts "ERROR V1 spacing in the technology is $router_spacing dbu, not the 18 nm that this stage was written for"
  exit 1
}

proc place_box {inst box} {
  lassign [$inst getOrigin] ox oy
  switch [$inst getOrient] {
    R0 {set sx 1; set sy 1}
    MX {set sx 1; set sy -1}
    MY {set sx -1; set sy 1}
    R180 {set sx -1; set sy -1}
    default {
      puts "ERROR orientation [$inst getOrient] of [$inst getName] is not handled"
      exit 1
    }
  }
  set x1 [expr {$ox + $sx * [$box xMin]}]
  set x2 [expr {$ox + $sx * [$box xMax]}]
  set y1 [expr {$oy + $sy * [$box yMin]}]
  set y2 [expr {$oy + $sy * [$box yMax]}]
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# the V1 cuts of a master, pins and obstructions
proc master_cuts {master} {
  set cuts {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
          lappend cuts $box
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
      lappend cuts $box
    }
  }
  return $cuts
}

# keep-out boxes (cut grown by keepout_grow), hashed on a 2 um grid
set ::grid_step [expr {2 * $dbu}]
proc keepout_boxes {} {
  global block keepout_grow
  set boxes {}
  set ::keepout_grid [dict create]
  set masters 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set listed 0
    foreach pattern $::env(METAL_ECO_KEEPOUT) {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} continue
    foreach cut [master_cuts [$inst getMaster]] {
      lassign [place_box $inst $cut] x1 y1 x2 y2
      set box [list [expr {$x1 - $keepout_grow}] [expr {$y1 - $keepout_grow}] \
        [expr {$x2 + $keepout_grow}] [expr {$y2 + $keepout_grow}]]
      lappend boxes $box
      dict lappend ::keepout_grid "[expr {$x1 / $::grid_step}],[expr {$y1 / $::grid_step}]" $box
    }
  }
  return $boxes
}

# The nets with a V1 cut of their own wire closer to a keep-out box than the router's spacing
# (Euclidean, edge to edge).
proc keepout_conflicts {} {
  global block router_spacing
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op != $odb::dbWireDecoder_TECH_VIA} continue
      set via [$decoder getTechVia]
      foreach vbox [$via getBoxes] {
        if {[$vbox getTechLayer] eq "NULL" || [[$vbox getTechLayer] getName] ne "V1"} continue
        lassign [$decoder getPoint] x y
        set cx1 [expr {$x + [$vbox xMin]}]
        set cy1 [expr {$y + [$vbox yMin]}]
        set cx2 [expr {$x + [$vbox xMax]}]
        set cy2 [expr {$y + [$vbox yMax]}]
        set gx [expr {$x / $::grid_step}]
        set gy [expr {$y / $::grid_step}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key "[expr {$gx + $dx}],[expr {$gy + $dy}]"
            if {![dict exists $::keepout_grid $key]} continue
            foreach box [dict get $::keepout_grid $key] {
              lassign $box bx1 by1 bx2 by2
              # Euclidean distance between the boxes, as the spacing is measured
              set gapx [expr {max(0, max($bx1 - $cx2, $cx1 - $bx2))}]
              set gapy [expr {max(0, max($by1 - $cy2, $cy1 - $by2))}]
              if {$gapx * $gapx + $gapy * $gapy < $router_spacing * $router_spacing} {
                set hit 1
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}

extract $::stage_input $::env(BUILD)/6_2_metal_in.spef
# The port budgets count from the register nearest the mean clock arrival, picked as the SDC
# is read, so the SDC is read on the extracted parasitics, as in the ECO stage.
read_sdc $::env(SDC_FUNC)
puts [format "extracted: setup WNS %.1f ps, hold WNS %.1f ps" [slack max] [slack min]]

# nets over the slew limit, by their driver
set slew_nets [dict create]
set sta_nets [dict create]
foreach name [slew_violators] {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    puts "ERROR pin $name of the slew report not found"
    exit 1
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set slew_nets [$net getName] $net
  dict set sta_nets [$net getName] [get_nets -of_objects $pin]
}
set keepout [keepout_boxes]
set conflicts [keepout_conflicts]
puts [format "metal eco: %d nets over the slew limit, %d V1 keep-out boxes, %d nets with a V1 cut in a keep-out" \
  [dict size $slew_nets] [llength $keepout] [llength $conflicts]]

if {[dict size $slew_nets] == 0 && [llength $conflicts] == 0} {
  puts "metal eco: nothing to mend"
  write_db $::env(BUILD)/6_2_metal.odb
  exit 0
}

remove_fillers
global_route -start_incremental

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
dict for {name net} $slew_nets {
  rsz::repair_net_cmd [dict get $sta_nets $name] 0 $::env(METAL_ECO_SLEW_MARGIN) 0
}

# New and resized cells are legalised; every other cell keeps its place.
set changed {}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

set touched [dict create]
dict for {name net} $slew_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name [$block findNet $name]
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $conflicts {
  dict set touched [$net getName] $net
}
puts [format "metal eco: %d cells added or resized, %d nets routed again" [llength $changed] [dict size $touched]]

set obstructions {}
foreach box $keepout {
  lassign $box x1 y1 x2 y2
  lappend obstructions [odb::dbObstruction_create $block $cut_layer $x1 $y1 $x2 $y2]
}
# An instance whose pin the router cannot reach loses the keep-out over it before the retry;
# the keep-out check after the route still holds its cuts.
proc release_keepout {inst} {
  set bbox [$inst getBBox]
  set kept {}
  foreach obstruction $::obstructions {
    set box [$obstruction getBBox]
    if {[$box xMax] > [$bbox xMin] && [$box xMin] < [$bbox xMax] && [$box yMax] > [$bbox yMin] && [$box yMin] < [$bbox yMax]} {
      odb::dbObstruction_destroy $obstruction
    } else {
      lappend kept $obstruction
    }
  }
  puts "metal eco: [expr {[llength $::obstructions] - [llength $kept]}] keep-out boxes over [$inst getName] removed"
  set ::obstructions $kept
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
route_with_retry $::env(ROUTE_RETRIES) release_keepout -output_drc $::env(BUILD)/reports/metal_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITER)

# The router can stall on violations that no local reroute mends: on run 27's grade 27
# violations against clock wires stood through retries of the nets that the report named,
# and in run 28 a retry that destroyed every signal wire and routed again on the same guides
# ended at 27 violations in the same places, so the guides of the incremental global route
# hold them. Each retry takes the V1 keep-out off the micron around every violation,
# destroys every signal wire and routes the whole block globally and then in detail again,
# as the route that ended clean before this stage did, up to ROUTE_RETRIES times. The
# keep-out check after the route still holds every cut.
for {set round 1} {$round <= $::env(ROUTE_RETRIES)} {incr round} {
  set stream [open $::env(BUILD)/reports/metal_drc.rpt]
  set report [read $stream]
  close $stream
  if {![regexp -line {^\s*violation type:} $report]} break
  set released 0
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    set xmin [expr {round(($x1 - 1.0) * $dbu)}]
    set ymin [expr {round(($y1 - 1.0) * $dbu)}]
    set xmax [expr {round(($x2 + 1.0) * $dbu)}]
    set ymax [expr {round(($y2 + 1.0) * $dbu)}]
    set kept {}
    foreach obstruction $obstructions {
      set box [$obstruction getBBox]
      if {[$box xMax] > $xmin && [$box xMin] < $xmax && [$box yMax] > $ymin && [$box yMin] < $ymax} {
        odb::dbObstruction_destroy $obstruction
        incr released
      } else {
        lappend kept $obstruction
      }
    }
    set obstructions $kept
  }
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    if {[$block findNet $name] eq "NULL"} {
      puts "ERROR net $name of the route's report not found"
      exit 1
    }
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -congestion_report_file $::env(BUILD)/reports/metal_congestion.rpt -verbose
  puts "metal eco: violation retry $round, $released keep-out boxes removed, wires of $destroyed nets destroyed, routed again globally and in detail"
  route_with_retry $::env(ROUTE_RETRIES) release_keepout -output_drc $::env(BUILD)/reports/metal_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ROUTE_END_ITER)
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set stream [open $::env(BUILD)/reports/metal_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set left [llength [keepout_conflicts]]
puts "metal eco: $violations routing violations, $left nets with a V1 cut in a keep-out after the route"
if {$violations > 0 || $left > 0} {
  puts "ERROR the metal ECO route left $violations violations and $left nets in a keep-out"
  exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(BUILD)/6_2_metal.odb
