# SI pins of the scan flops with a setup and a hold path under one mode's constraints
set stage_input $::env(SHIFT_DB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set pins [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
if {[llength $pins] == 0} {
  puts "ERROR no scan flop in $stage_input"
  exit 1
}
set hold [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1]
set setup [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1]
puts "$::env(SHIFT_SDC): SI pins with a hold path [llength $hold], with a setup path [llength $setup], of [llength $pins]"
