# the 900 MHz grade: the release's constraints with core_clk at 1111 ps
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

# register handshake
# The ring node and the core registers trade a request and an acknowledge through two-stage
# synchronizers, and the data they qualify stays still until the handshake completes.
# Core to ring data is bounded to one core_clk period, so it settles before its qualifier.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core data is bounded to one core_clk period, so it settles before its qualifier.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# resets
# Both resets are asserted asynchronously and released through a synchronizer in their own
# domain, so their paths are bounded to one core_clk period instead of timed to a clock.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
