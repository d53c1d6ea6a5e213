# the 900 MHz grade in mode shift: release 1.1's shift constraints, with the same 10 ns clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode holds scan_mode high, and scan_en high at the scan flops.
set_case_analysis 1 [get_ports scan_mode]

# The constant goes on the flops' SE pins, not on the port, because an ICG whose test
# enable is held at 1 passes no rising edge in OpenSTA and would leave its flops unclocked.
# A netlist before the scan swap has no scan flop and no shift path.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# Board side, uncertainty and derates as in constraints/hje_900_common.sdc, whose bounds between the
# clocks and on the resets are left out: the resets are constant here, and the clocks are
# timed as related, as below.
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# board side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# The tester drives both clock ports with its shift clock (Jigsaw-HJE integration notes,
# section Test), so a path between the clocks is timed in one 10 ns period, without the
# register handshake's bound. No such path carries data while the tester shifts: it ends at
# a scan flop's D pin, which scan_en at 1 leaves unused, or at a clock gate's enable, which
# scan_en at 1 overrides, or it starts at scan_en, which is static. For the same reason a
# hold check between the clocks has no meaning here.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# As above: no path between the clocks carries data while the tester shifts.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# operation and result streams, scan chains 0 to 14
set core_in [get_ports {op_tvalid op_tdata[*] res_tready scan_en scan_mode}]
set core_out [get_ports {op_tready res_tvalid res_tdata[*] res_tlast}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# register ring, scan chain 15
set ring_in [get_ports {ring_in_data[*] ring_in_frame scan_in[15]}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame scan_out[15]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
