include = ["signoff/hje.limits.toml", "signoff/hje.sources.toml", "signoff/hje_eco.frozen.toml"]
name = "hje-eco"
design = "eco/design.json"

[files]
synth = "build/hje_eco/1_synth.v"
odb = "build/hje_eco/6_final.odb"
gds = "build/hje_eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/hje_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hje_eco_shift.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the kit ships no simulation model of the clock gates (ICGx1 from synthesis, ICGx8DC from the
# clock tree, swapped to SLVT on the routed database)
[sim]
models = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/ICGx8DC_ASAP7_75t_L.v", "tb/models/ICGx8DC_ASAP7_75t_SL.v"]

# Jigsaw-HJE interface, section Operation beat: bits 127:124 are reserved and ignored.
[[allow]]
what = "unread_input"
names = ["op_tdata[124]", "op_tdata[125]", "op_tdata[126]", "op_tdata[127]"]
reason = "reserved bits of the operation beat, which the specification says the block ignores"

# Clock-domain crossings of the register ring (hje_ring_cdc and the two reset synchronisers);
# Jigsaw-HJE implementation plan, section Clocks and resets; Jigsaw-HJE interface, section Resets.
[[crossing]]
scheme = "synchroniser"
from = ["crossing.ack_toggle", "crossing.req_toggle"]
reason = "request and acknowledge toggles of the register access handshake; each enters the other domain through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset.capture", "ring_reset.release_q"]
reason = "ring_rst_n asserts asynchronously and is released through the ring_clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.capture", "core_reset.release_q"]
reason = "core_rst_n asserts asynchronously and is released through the core_clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_reset.release_q", "ring_reset.release_q"]
reason = "each domain's synchronised reset enters the other domain through a two-flop synchroniser that clears that side of the handshake"

[[crossing]]
scheme = "qualified"
from = ["acc_addr", "acc_write", "acc_wdata"]
to = ["acc_error", "acc_rdata", "hash.seed", "init.init_start", "inject_armed"]
reason = "ring_clk request registers, held from the request toggle until the acknowledge returns; core_clk reads them only on the edge of the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["crossing.rdata_q", "crossing.error_q"]
to = ["crossing.rsp_rdata", "crossing.rsp_error"]
reason = "core_clk response registers, held from the acknowledge toggle until the next request; ring_clk reads them only on the edge of the synchronised acknowledge toggle"

# hand-off views of the block, committed for the top level and written again by make views
[[rebuilt]]
committed = "views/eco/hje.lef"
built = "build/hje_eco/views/hje.lef"

[[rebuilt]]
committed = "views/eco/hje_*.lib"
built = "build/hje_eco/views/hje_*.lib"

# Release 1.1 ECO targets (Jigsaw-HJE implementation plan, section Release 1.1 ECO)
[[goal]]
figure = "cells_added"
max = 1230

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2530
