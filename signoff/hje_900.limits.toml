kind = "block"
kit = "asap7"

# 900 MHz grade of the block, pin for pin a replacement of the 800 MHz one

# planned 50,000 cells, with room for synthesis settings
cells = 100000

[timing]
# register access handshake between ring_clk and core_clk
max_delay_ns = 1.111

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# network bridge streams, the bridge's own delays as at 800 MHz
[[timing.port]]
name = ["op_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for drop analysis, from abstract models, scaled from 800 to 900 MHz
[power]
macro_mw = { fakeram_256x128 = 2.8125, fakeram7_256x32 = 1.125, fakeregfile_128x64 = 1.125 }

# throughput on uniform keys with a full table
[[goal]]
figure = "bench_cycles_per_op"
max = 2.0

# uncontended probe with one matching slot, port to port
[[goal]]
figure = "bench_max_probe_latency_cycles"
max = 15

# each further chain link
[[goal]]
figure = "bench_max_link_latency_cycles"
max = 9

# the 800 MHz block's outline
[[goal]]
figure = "die_area_um2"
max = 41110
