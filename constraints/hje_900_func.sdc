# the 900 MHz grade: the release's constraints with core_clk at 1111 ps
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds the scan enable and the clock gates' test enable low.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/hje_900_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# operation and result streams
set stream_in [get_ports {op_tvalid op_tdata[*] res_tready}]
set stream_out [get_ports {op_tready res_tvalid res_tdata[*] res_tlast}]
set_input_delay {*}$core -max 560 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 625 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# register ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# test ports, the ring_clk flops on the last chain
set test_in [get_ports {scan_en scan_mode}]
set test_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend test_in [get_ports "scan_in\[$chain\]"]
  lappend test_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 625 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 625 $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
