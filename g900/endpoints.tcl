# Slack, startpoint and endpoint of the worst path into every endpoint below ENDPOINT_SLACK_PS
# at the slow corner, and a count by unit pair. A routed database is timed with its extracted
# parasitics (ENDPOINT_SPEF), a placed one with estimated parasitics and ideal clocks.
set ::env(VIEWS_CORNER) ss
source flow/load_one_corner.tcl
read_db $::env(ENDPOINT_DB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# Without an extraction, parasitics are estimated from placement, and clocks are ideal
# until the tree is built.
set ::clock_tree_built [expr {[info exists ::env(ENDPOINT_TREE)] && $::env(ENDPOINT_TREE)}]
if {$::env(ENDPOINT_SPEF) ne ""} {
  read_spef $::env(ENDPOINT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ENDPOINT_SDC)
} else {
  read_sdc $::env(ENDPOINT_SDC)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
set limit $::env(ENDPOINT_SLACK_PS)
set out [open $::env(ENDPOINT_REPORT) w]

# the unit of a register or port: its first name component, with array indices dropped
proc unit {name} {
  regsub {/[^/]+$} $name {} name
  set first [lindex [split $name .] 0]
  regsub {\$_.*$} $first {} first
  regsub -all {\[[0-9]+\]} $first {} first
  return $first
}

set count 0
set worst 1e9
array set pairs {}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $limit]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%8.1f  %s  ->  %s" $slack $start $end]
  incr count
  if {$slack < $worst} { set worst $slack }
  set key "[unit $start] -> [unit $end]"
  if {![info exists pairs($key)]} { set pairs($key) [list 0 1e9] }
  lassign $pairs($key) n w
  set pairs($key) [list [incr n] [expr {min($w, $slack)}]]
}
close $out
puts "endpoints below $limit ps: $count, worst [format %.1f $worst] ps"
foreach key [lsort [array names pairs]] {
  lassign $pairs($key) n w
  puts [format "pair %-60s %6d endpoints, worst %8.1f ps" $key $n $w]
}

# stream ports, worst setup slack through each
foreach name {op_tvalid op_tdata[*] res_tready} {
  set paths [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { puts "port $name: no path"; continue }
  puts [format "port %-12s input  %8.1f ps  to %s" $name [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
foreach name {op_tready res_tvalid res_tdata[*] res_tlast} {
  set paths [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { puts "port $name: no path"; continue }
  puts [format "port %-12s output %8.1f ps  from %s" $name [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] startpoint]]]
}
