# V1 keep-out around the cuts of the METAL_ECO_KEEPOUT masters, as in the metal ECO stage. The
# technology LEF gives V1 18 nm of spacing, while the kit's deck asks 23 nm corner to corner
# between cuts that both have an M2 end-cap (V1.S.2), and the clock gates hold V1 cuts of their
# own in their pins.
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
