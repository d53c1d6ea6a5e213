set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set table $::env(CHECK_TABLE)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# The worst setup and hold path from each input and to each output, for each edge at the
# port, with the clock of its budget and whether a set_max_delay bounds it.
# write_timing_model sets the derates aside while it times the block, so both sides are
# timed without them.
proc port_paths {} {
  set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clocks} continue
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        set through [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
        set worst ""
        foreach path [find_timing_paths $through $port -path_delay $side -group_path_count 1] {
          if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
          }
        }
        if {$worst eq ""} continue
        set clock [expr {$direction eq "input" ? [get_property $worst startpoint_clock] : [$worst target_clk]}]
        lappend found [list $name $direction $check $edge [sta::time_sta_ui [$worst slack]] \
          [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] [$worst is_path_delay]]
      }
    }
  }
  return $found
}

if {$::env(CHECK_SIDE) eq "block"} {
  source flow/load_one_corner.tcl
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  unset_timing_derate
  sta::worst_slack_cmd max

  # Port budgets count from the register nearest the mean arrival, the model's arcs from
  # the clock pin, so that register's early and late latency is written too.
  set out [open $table w]
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
          puts $out [format "latency\t%s\t%s\t%.3f\t%s" $clock $side [sta::time_sta_ui $time] [get_full_name $pin]]
        }
      }
    }
  }
  set die [ord::get_die_area]
  puts $out [format "outline\t%.3f\t%.3f" [lindex $die 2] [lindex $die 3]]
  foreach row [port_paths] {
    puts $out "port\t[join $row \t]"
  }
  close $out
  puts "written $table"
  exit 0
}

# One instance of the block, timed by its model. The model is read first, so that ps and fF
# are the units, and the macros' views only serve the derates of the constraints.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
foreach macro $::env(MACRO_CELLS) {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog tests/views/hje_wrapper.v
link_design hje_wrapper
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
unset_timing_derate

set reference [open $table]
set latency {}
set block {}
while {[gets $reference line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    latency { dict set latency [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
    outline { set outline [lrange $fields 1 2] }
    port { dict set block [join [lrange $fields 1 4] ,] [lrange $fields 1 end] }
  }
}
close $reference
if {![dict size $block] || ![info exists outline] || [dict size $latency] != 2} {
  fail "the block's table $table is incomplete"
}

# abstract
set master [[ord::get_db] findMaster hje]
set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
if {abs([lindex $size 0] - [lindex $outline 0]) > 1e-3 || abs([lindex $size 1] - [lindex $outline 1]) > 1e-3} {
  fail "the abstract is $size um, the block $outline um"
}
foreach {supply type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    fail "the abstract has no $type pin $supply"
  }
  set layers [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {[$box getTechLayer] getName}]]
  if {$layers ne {M8 M9}} {
    fail "$supply is on $layers, not on the M8 and M9 mesh"
  }
}
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "the abstract blocks $blocked, not M1 to M7"
}
puts "ok abstract: [join $size { by }] um, VDD and VSS on M8 and M9, M1 to M7 blocked"

# The wrapper times each budget from the clock pin, the block from its reference register,
# so the slacks differ by that register's latency, late for setup and early for hold: plus
# for input setup and output hold, minus for input hold and output setup.
set tolerance $::env(CHECK_TOLERANCE_PS)
set model {}
foreach row [port_paths] {
  dict set model [join [lrange $row 0 3] ,] $row
}
set status 0
set worst {}
set count {}
set skipped {}
dict for {key row} $block {
  lassign $row name direction check edge slack clock bounded
  if {$bounded} {
    lappend skipped "$name $check"
    continue
  }
  if {![dict exists $model $key]} {
    puts "FAIL $name $check ($edge) has a path in the block and none in the model"
    set status 1
    continue
  }
  set sign [expr {($direction eq "input") == ($check eq "setup") ? 1 : -1}]
  set reference [dict get $latency $clock [expr {$check eq "setup" ? "max" : "min"}]]
  set expected [expr {$slack + $sign * $reference}]
  set found [lindex [dict get $model $key] 4]
  set difference [expr {$found - $expected}]
  set group "$direction $check"
  dict incr count $group
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference "$name ($edge)" $expected $found]
  }
  if {abs($difference) > $tolerance} {
    puts [format "FAIL %s %s (%s): model slack %.1f ps, block %.1f ps, %+.1f ps apart" \
      $name $check $edge $found $expected $difference]
    set status 1
  }
}
dict for {key row} $model {
  if {![dict exists $block $key]} {
    puts "FAIL [lindex $row 0] [lindex $row 2] ([lindex $row 3]) has a path in the model and none in the block"
    set status 1
  }
}

puts [format "corner %s, reference register at %.1f to %.1f ps (core_clk), %.1f to %.1f ps (ring_clk)" $corner \
  [dict get $latency core_clk min] [dict get $latency core_clk max] [dict get $latency ring_clk min] [dict get $latency ring_clk max]]
foreach group {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $worst $group]} {
    puts "FAIL no $group path was compared"
    set status 1
    continue
  }
  lassign [dict get $worst $group] difference name expected found
  puts [format "  %-12s %3d edges, largest difference %+.2f ps at %s (block %.1f, model %.1f ps)" \
    $group [dict get $count $group] $difference $name $expected $found]
}
if {[llength $skipped]} {
  puts "  not compared, bounded by set_max_delay: [join [lsort -unique $skipped] {, }]"
}
if {!$status} {
  puts "ok corner $corner: every port edge within $tolerance ps of the block"
}
exit $status
