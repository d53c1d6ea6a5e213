Jigsaw-HJE implementation plan
==============================

Jigsaw-HJE is one hash join engine of the database offload accelerator. It
holds a chained hash table of 2,048 rows in 2,048 buckets, takes insert,
delete and probe operations from a 128-bit AXI4-Stream and returns one result
packet for each operation. The block is built flat in ASAP7 as the level
``hje`` (top module ``hje``) and closes at 800 MHz at the SS corner (0.63 V,
100 C). What is seen at the ports and registers is specified in the Jigsaw-HJE
interface document. This page is the implementation's specification: units,
memories, pipeline, clocks, floorplan, power and test.

Units
-----

Every unit is one module in one file under ``rtl/``. SRAMs, clock gates and
synchronizers are reached only through wrappers.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``hje_ingress``
     - two-entry skid buffer on ``op_*``, opcode decode
   * - hash
     - ``hje_hash``
     - seeded CRC-32C of the key in one stage, active seed
   * - hazard scoreboard
     - ``hje_scoreboard``
     - one entry per context, compare with every busy entry and accept in one
       cycle
   * - walk engine
     - ``hje_walk``, ``hje_context``
     - ``NUM_CONTEXTS`` operation contexts, key compare, predecessor copy,
       result deferral
   * - lane issue
     - ``hje_lane_issue``
     - up to two slot requests a cycle, one per lane, never two to one bank
   * - head manager
     - ``hje_head``
     - four 256x32 macros, head read and atomic read-modify-write of one head
   * - free-list manager
     - ``hje_freelist``
     - four 128x64 two-port macros, a FIFO of 2,048 slot indices with a
       one-word prefetch
   * - slot banks and crossbar
     - ``hje_slot_bank``, ``hje_slot_xbar``
     - eight 256x128 macros, lane select at each bank, request and return
       stations
   * - egress
     - ``hje_egress``
     - result queue and skid buffer on ``res_*``
   * - initialization
     - ``hje_init``
     - clears the heads and loads the free list
   * - ring node
     - ``hje_ring_node``
     - ``ring_clk`` domain, frame store, forwarding, register access
   * - register crossing
     - ``hje_ring_cdc``
     - toggle handshake for one register access at a time
   * - registers
     - ``hje_regs``
     - seed, control, status, error injection and counters
   * - wrappers
     - ``hje_sram_256x128``, ``hje_sram_256x32``, ``hje_rf_128x64``,
       ``hje_clock_gate``, ``hje_sync``, ``hje_reset_sync``
     -

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - size (um)
     - organization
   * - bucket heads
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - bank = bucket[1:0], word = bucket[9:2], half = bucket[10]; a head is a
       valid bit and an 11-bit slot index
   * - free slot indices
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - entry e in macro e[10:9], word e[8:2], 16-bit lane e[1:0]; a push
       writes one lane through ``wmask_in``
   * - slots
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - slot s in bank s[2:0], row s[10:3]

A slot word holds the key (bits 63:0), the payload (111:64), the next index
(122:112), next valid (123), valid (124) and three even parity bits (127:125)
over the key, the payload, and the next pointer with both valid bits.

The two heads in one word belong to different buckets, so two contexts can
own them at once. A context therefore never writes a whole head word. It sends
the bucket and the new head to ``hje_head``, which reads the word, merges the
half and writes it back while it holds the bank for both cycles. The register
file has separate read and write ports, so a push into the word that is being
prefetched, or into an empty list, is forwarded to the pop side.

The macros have a typical timing view only, so every timing figure that rests
on them is an estimate. They are derated by 10% in both directions. They ship
no GDS and stand as black boxes in the GDS. The stock simulation models OR a
write into the old word and drive unknown outputs, and the register file's
model has the wrong ports, so the project's own models (plain write, old word
on a read during a write, output held while idle) are used in RTL and netlist
simulation. Every macro input needs 50 ps of hold at every corner.

Operation flow
--------------

An operation is accepted from the skid buffer, hashed, and accepted by the
scoreboard into a free context. If a busy context holds the same bucket, the
new context records the youngest such context (the one whose tail flag is
set) and waits until that context's busy bit is low. Operations on one bucket
therefore run in arrival order, and operations on other buckets run out of
order. A context that retires in a cycle is left out of that cycle's compare
and is not reallocated in it. A context retires only after its last write has
been performed in the macro and its last beat has been handed to the egress.

A probe reads the head and walks the chain, comparing each key. It holds its
latest match beat until another match arrives or the chain ends, and only the
beat sent at the chain's end carries ``res_tlast`` = 1. Slot returns cannot be
stalled, so a context has room for two beats and issues a slot read only
while it holds at most one. When a second match returns, the older beat is
pushed into the egress with ``res_tlast`` = 0 before the next read. The held
beat leaves with ``res_tlast`` = 1 at the chain's end, or with ``res_tlast`` =
0 ahead of a ``PARITY`` beat. The egress is locked to one context from a beat
with ``res_tlast`` = 0 until that context's last beat. While it is locked
only the owner may push, so the owner always makes progress as the port
drains the queue, and every other context waits with at most two held beats.
A rule that pushed the held beat before every further read was found wrong by
the pipeline model: on the chain [K, J] a probe of K then has no beat left to
carry ``res_tlast``.

An insert pops an index, writes the slot with the old head as its next
pointer and writes the new head. A delete walks with the predecessor's full
slot word in the context, then rewrites the predecessor (or the head) with the
victim's next pointer and pushes the victim's index.

Even contexts issue on lane 0 and odd contexts on lane 1, which saves a return
mux in every context. When both lanes want one bank in a cycle, the lanes take
turns. The free list reads single entries into a four-entry pop queue instead
of keeping a one-word prefetch. An entry is read only after its write has
gone in, so no forwarding is needed, and a freed index can be popped about
three cycles after its push. A pop that finds free entries counted but none
queued yet waits rather than answering ``FULL``. The egress takes one beat a
cycle, which is twice what the sustained rate produces. A parity failure on a
walk ends the operation with a ``PARITY`` beat and writes nothing.

Latency and throughput
----------------------

The planned schedule of an uncontended probe whose chain holds one matching
row is below, counted from the edge at which ``op_*`` transfers. The bound is
15 cycles. The link loop (edges 6 to 12) takes 6 cycles against a bound of 9,
so the placed bus plan may add at most two stations to it.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - beat in the ingress register
   * - 1
     - bucket registered
   * - 2
     - scoreboard accept, context loaded
   * - 3
     - head request registered at the head bank
   * - 4, 5
     - head macro samples, head word registered at the context
   * - 6
     - slot request in the lane issue register
   * - 7
     - request station
   * - 8
     - slot macro samples the request
   * - 9
     - return station
   * - 10
     - lane return register at the context array
   * - 11
     - key compare, beat into the egress queue
   * - 12
     - beat in the output register; a longer chain issues its next request
   * - 13
     - last beat transferred

At one operation every two cycles, Little's law allows a context to be held
32 cycles on average with 16 contexts. A probe of a two-row chain holds one
for about 20 cycles, and an insert (pop, head read, slot write, head
read-modify-write) for about 12.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
   * - ``core_clk``
     - 1.25 ns
     - ``func``
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - ``func``
   * - both
     - 10 ns
     - ``shift``

Each reset enters through ``hje_reset_sync`` in its own domain, which asserts
at once and releases after two edges of its clock. Only those synchronizers'
flops have an asynchronous clear. Every other flop takes a synchronous reset,
and every clock gate is held open while its reset is asserted, so flops can be
swapped to scan flops. ``op_tready``, ``res_tvalid`` and ``ring_out_frame``
are forced low by the synchronizer's output and drop in the cycle reset is
asserted.

A register access crosses from ``ring_clk`` to ``core_clk`` by a toggle
handshake. Each side brings the other domain's reset in through a two-flop
synchronizer that asserts and releases on the local clock. That reset clears
the local handshake state and blocks the access strobe, and the incoming
toggle passes through two more flops than the reset before edge detection. A
reset on either side therefore never replays or invents an access. The
minimum reset lengths (32 ``core_clk`` cycles, 4 ``ring_clk`` cycles) are
both 40 ns, which covers the other domain's two-flop synchronizer with a
cycle to spare.

Core clock tree
---------------

``core_clk`` enters at the northeast corner. The target is at most 350 ps of
insertion delay and 80 ps of skew between registers at SS. The budget is
150 ps for the pin, root and trunk, 100 ps for distribution and 100 ps for the
gate and leaf stage. The trunk runs on M7 and M6 at double width and spacing
with SLVT buffers, down over the east end and west along the spine to the
centroid of the west-side registers, with taps for the spine, the slot banks
and the register block. The SRAM clock pins hang on trunk taps above the
register leaves and are clocked about 50 ps early, which meets the 50 ps
hold of the 1,848 macro inputs without a delay chain on each. Each clock gate
drives one leaf cluster and is placed with its flops.

As built in run 11 the trunk departs from this plan: its nets carry no
non-default rule and route on M4 to M7, because the double width and spacing
rule on M4 to M7 stalled detailed routing on Rect Only violations (run 6).
Runs 8 to 10 put the tree's inner nets on M6 and M7 with the rule on those two
layers only; run 10 then routed clean with 352 ps of insertion and 28 ps of
skew, against 399 ps and 43 ps for run 7 (run record "Runs 7 to 11", section
Runs 8 to 10).

The deck forbids M6 and M7 wires at an even multiple of the minimum width, so
the double-width trunk broke M6.W.3 (run 12a). From run 13 the trunk keeps
double spacing on M6 and M7; its width is a setting, CLOCK_TRUNK_WIDTH, which
may take the minimum or a width from the technology's width table (0.16 um
and up). Each clock gate is split into copies of at most 16 flops within
24 um, and each leaf is balanced up to the latest leaf without passing it
(CLOCK_BALANCE_ROUNDING 0).

In run 13b the latest registers sat behind LVT clock gates at the west end of
the trunk, at 354.2 ps of insertion at SS. With every gate swapped to SLVT on
the routed database (CLOCK_GATE_VT), run 14 read 349.0 ps (run record
"Run 14", section Swap stage). The gates are now built in SLVT
(CLOCK_GATE_CELL), so the balance below the taps sees the delay that
sign-off sees, and the swap finds nothing left to change.

Run 14's latest register at SS took 230.5 ps to the output of its tap buffer,
52.4 ps in the tree above its leaf and 66.1 ps in the leaf buffer, the gate
and the wires to the flop, against the budget of 150, 100 and 100 ps. Each
BUFx12f stage of the trunk costs 17 to 25 ps, and its spans of 49 to 64 um
add 4 to 20 ps of wire, which is close to the best spacing for that buffer at
minimum width. BUFx16f and BUFx24 are slower than BUFx12f at the trunk's
loads of 15 to 25 fF (Liberty at SS). Two stages that stood within 21 um of
the next one are therefore left out:

- the spine ends at the west tap without a repeater of its own;
- the tree builder's root buffer below each tap is removed, and the tap
  buffer or its ``clkbuf_regs`` buffer drives the first level.

Each macro's clock buffer is fed by a buffer placed beside the driver of its
tree net, so that the wire to the macro does not load a net that is already
balanced. A leaf that the tree builder leaves wider than its cluster diameter
is split in the same way as a clock gate, with a copy of its leaf buffer for
each part.

Run 23 is the first routed run of this structure (run record "Run 23"). Its
``make clock-check`` reads ``core_clk`` at 276.4 to 309.5 ps at SS with 33.1 ps
of skew, against 312.4 to 349.0 ps in run 14 and 310.4 to 342.4 ps in run 18.
Its latest register is again ``egress.entry[313]``. Measured as ``make
clock-check`` measures, the midpoint of its early and late arrival with the
SDC's derates at SS on the extracted parasitics, its 309.5 ps split into:

.. list-table::
   :header-rows: 1

   * - share
     - budget (ps)
     - run 14 (ps)
     - run 23 (ps)
   * - pin, root and trunk, to the output of the tap buffer
     - 150
     - 230.5
     - 216.3
   * - distribution above the leaf
     - 100
     - 52.4
     - 23.8
   * - leaf buffer, clock gate and wire to the flop
     - 100
     - 66.1
     - 69.5

The trunk is still over its share, since the pin is at the northeast corner
and the latest registers are at the west end of the spine, but the whole
insertion keeps 40 ps to the 350 ps limit. Sign-off's clock slew at TT fell from
57.0 ps (run 18) to 39.5 ps; the cause was not traced.

Floorplan
---------

The die is a 2:1 rectangle, wide in x. The macros take 13,764 um2 (eight
slot banks of 1,404 um2, four head macros of 351 um2 and four free-list
macros of 281 um2). With the standard cells estimated at 7,700 um2 before
synthesis, 52% utilization gives a core of 41,280 um2, or about 288 x 144 um.
The RTL was frozen at commit 90344f0. Its synthesis gave 6,624 um2 of
standard cells, so 52% utilization asks for a core of 39,246 um2. With the
core on the row and site grid and 2.16 um of margin on every side, the die is
fixed at 286.74 x 143.37 um (41,110 um2) and the core at 282.42 x 139.05 um,
51.9% full at the floorplan. Later RTL changes need a reason from a report, a
review or a failing test.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - port logic (skid buffers)
     - west edge, about 8 um wide
   * - head and free-list macros
     - north edge, west part, four columns of a head macro over a free-list
       macro (75.6 um tall), each with a pin channel
   * - slot banks S0 to S7
     - north edge, west to east, 84 um tall, one channel of about 7 um west
       of each
   * - scoreboard, contexts, lane issue, egress
     - band under the head and free-list columns and S0 to S2, about
       7,500 um2
   * - bus spine, request stations, bank lane muxes, hold cells
     - band under S2 to S7, north half, at the foot of each channel
   * - return stations
     - placed for timing, between their bank's read pins and the lane muxes
   * - ring node, registers, crossing
     - south-east corner, beside the ring pins

The north row is four columns of 8.36 um and eight banks of 16.72 um, each
with a 7 um channel, 251 um in all. Macros are placed MX, so their pins stay
on the west edge on M4 and the clock and address pins come to the row's south
end, next to the spine. The channels hold no cells, so the 267 pin nets of a
slot bank (about 60% of its tracks) climb the channel unhindered. The request
and return buses of each lane run east along the spine under the banks and
may use M5 to M7 over the macros, which block only M1 to M4.

The return stations are not held at the channel foot. A bank's read data pins
sit 47 to 84 um up its west edge, and the segment from the bank to its station
has far more slack than the segment from the station to the lane return
register. In run 14 at SS the first has at least 810 ps in every bank and the
second as little as 309 ps (S0), so the timing-driven placer puts each station
beside the first gate of its lane muxes, toward the lane return registers, and
up to 220 um from its channel foot. About a quarter of the stations (245 of
1,024) take the free rows beside the macro row at the height of their pin,
west of the head columns or east of S7. Fencing the stations at the foot alone
lengthens the segment with the least slack, so they are moved there only
together with the lane muxes and the lane return registers.

Pins
----

Both streams are on the west edge, facing the accelerator's network bridge.
The ring ports and ``ring_clk`` are on the south edge, east part, with the
resets and the scan ports spread along the south edge. ``core_clk`` is at the
northeast corner, where the chip's clock spine ends. Signals use M1 to M7,
and M8 and M9 carry power only.

Power
-----

Power uses M1 and M2 rails, sparse M5 and M6 straps that also join the
macros' M4 pins, and an M8 and M9 mesh. Static drop is at most 3% per rail,
with 2.5 mW for each 256x128 macro and 1.0 mW for each of the others (both
estimates from abstract models). Each rail is fed from its own pads on a
60 um grid, VDD and VSS offset by 30 um, which stand for the chip's bumps.
Each pad is modelled as points across its 16 um footprint on the M8 and M9
straps under it.

As built, M7 has a 0.544 um strap of each net every 7.2 um, and M8 and M9 a
2 um strap of each net every 8 um, so that every pad lands on two straps of
its net in each direction. The first plan, with one 1.6 um strap of each net
every 60 um on M8 and M9 and M7 every 21.6 um, dropped 12.0% on VDD (run 11):
at 0.4 ohm a square a 1.6 um strap has 15 ohm between pads, and the free-list
macros, which draw the densest current, were fed over long M6 straps. The pad
grid starts at (8.37, 11.7) um for VDD, which gives VDD 15 pads and VSS 10.
Note that signoff's drop analysis adds the macro estimates to the macros' own
Liberty power, so in run 11 it drew 73.3 mW in the macros, where the estimates
alone give 28 mW.

Test
----

Full scan uses 16 chains. Flops are swapped from ``DFFHQNx1`` to ``SDFHx1``
after the floorplan and stitched by location after global placement.
``SDFHx1`` has only the QN output, so chains invert. Chains never mix clocks:
the ``ring_clk`` flops make one chain and the ``core_clk`` flops share the
other fifteen. The reset synchronizers' asynchronous flops are left out, and
``scan_mode`` takes their outputs from the reset ports. No chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` as their test
enable.

The clock-tree stage takes the chains apart before its first repair and
stitches them again once the tree is balanced. The flops are listed in the
order of a walk down the tree from each clock port, so that the flops of one
leaf follow each other, and a hop between leaves stays below the deepest
tree net that both share. Within a net, the later branches are taken first,
so that a hop between branches launches from the later clock. Within a leaf,
each flop is followed by the nearest one left. The core walk is cut into
fifteen runs that differ in length by at most one flop, and the runs go to
the core chains west to east by their centre, as the scan pins are placed.
Note that a hold check between flops on different leaves carries the early
and late derates of both clock paths below their shared net, 10 to 40 ps at
FF, while within a leaf pessimism removal takes nearly all of it back.

``scan_en`` reaches about 11,200 pins and ``scan_mode`` a few. Both are
constant in each sign-off mode. In release 1.0 only their slew is judged; from
release 1.1 on the shift constraints hold ``scan_en`` at the scan flops only, so
that it is timed into every clock gate's test enable (Jigsaw-HJE integration
notes, section Test). The clock-tree
stage builds their trees once the clock gates are split: leaves of at most 24
loads within 30 um under a BUFx6f, then groups of at most 8 buffers, each
level twice as wide, up to one root buffer that the port drives; repair then
buffers the long upper nets.

LVT is the main library. SLVT may make up at most 32% of cells.

Size
----

The block was planned at about 50,000 standard cells, and ``NUM_CONTEXTS``
was chosen to come nearest that figure. The first synthesis, at 16 contexts,
gave 51,721 cells, of which two long hash paths were then cut out. The same
flow (``flow/1_synth.tcl``, LVT, SS, 1.25 ns) on the RTL of the second
placement run gave these counts, buffers and ties included and macros left
out.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - cells
     - area (um2)
   * - 12
     - 40,123
     - 5,420
   * - 16
     - 47,149
     - 6,380
   * - 17
     - 49,201
     - 6,620
   * - 18
     - 52,342
     - 6,930
   * - 20
     - 55,520
     - 7,400
   * - 24
     - 63,100
     - 8,410

Each context costs about 2,000 cells. ``NUM_CONTEXTS`` is 17, the count
nearest 50,000 cells.

Release 1.1 ECO
---------------

Release 1.1 adds ``MISS_COUNT`` and the new ``ID`` value as a functional ECO
on release 1.0's routed database, so that the rest of the layout keeps its
placement, routing and sign-off. The same ECO mends the initialize command,
which in release 1.0 starts clearing the table while result beats of earlier
operations still wait on ``res_*`` (``quiet`` leaves out the egress). The
seed and the address still load on every quiet cycle of the drain, and only
the move to the clear waits for the egress as well. No operation is accepted
during the drain, so the earlier loads are not seen, and the active seed's
CRC and the address keep their cones. A first form with the egress in
``quiet`` changed those registers too: its cone copy placed 617 cells, most
of them beside the ``SEED`` flops, and its first route stood at 941
violations there (run 28). The RTL change is a patch of four files,
applied by make to a copy of the sources and synthesized with release 1.0's
settings.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - change
   * - egress
     - ``count_miss`` (new, 1 flop)
     - set for one cycle after a ``MISS`` beat transfers, from
       ``out_valid``, ``res_tready`` and the status bits of the output
       register
   * - registers
     - ``regs.miss_increment`` (new, 1 flop)
     - ``count_miss`` registered again, as every counter's event is
   * - registers
     - ``regs.miss_count`` (new, 32 flops)
     - the counter, behind its own clock gate ``regs.miss_gate``
   * - registers
     - ``acc_rdata[31:0]``, ``acc_error``
     - read data and error flag of a register access, whose decode gains
       address 0x15 and whose ``ID`` bits 1:0 change
   * - egress
     - none (new output ``idle``)
     - no beat in the queue and none in the output register
   * - initialization
     - ``init.phase``
     - the drain moves to the clear only once ``egress.idle`` is also 1, so
       that every result beat of the earlier operations has left on
       ``res_*``

The testbench changes are two further patches (``eco/tb.patch`` and
``eco/tb_init.patch``), so that release 1.0's testbench still runs on release
1.0.

The miss counter stands outside the RTL's counter array. The array's flops
are named after their flattened bit index, with element 0 at the top, so a
sixth element renames all 160 counter flops of release 1.0, and the ECO finds
every cone by its register's name. Every other register keeps its name and its
next-state function, which the equivalence check confirms for all of them.

The cone copy (``eco/cones.py``) walks back from the data input of each
changed and new register, and from the new clock gate's enable, through the
patched netlist's logic to registers, ports and macro pins. Each cone input
is taken from the net of its buffer tree nearest the register that it feeds.
The patched netlist's cones hold 715 cells. A cone cell whose inputs are
signals that a start cell of the same type already takes, pin for pin and
compared at the roots of their buffer trees, is not copied, and the start
cell's output is used instead. On run 23's database that holds for 217 cells,
among them the gates that combine ``scan_mode`` and ``core_rst_n``, so that
no new load lands on the port buffers. The other 498 are copied. The old
cones of ``acc_rdata`` and ``acc_error``, the old read multiplexer among them,
are then swept back from their registers as far as a cell drives nothing
else (229 cells).

Placement
~~~~~~~~~

The final database is filled, so the ECO first removes the filler and decap
cells (68,377 of them), which frees every site that is not a logic cell. New
flops are placed one row above a sibling of the same function, and each cone
cell at the mean place of the new cells and registers that it connects to.
Cone inputs do not pull a cell, because the reset and ``scan_mode`` trees
start at the south edge, and a copied reset gate drawn next to the port
buffers there stopped the ECO's route (DRT-1231 on a neighbouring flop).
Legalization then moves only new cells, with every start cell locked: in the
trial patch the largest move was 7.6 um. Each new cell thus stays in the area of the unit that it
joins, the egress for ``count_miss`` and the registers unit for the rest.
Fill and decap cells are placed again after the last route.

.. list-table::
   :header-rows: 1

   * - new flop
     - sibling
   * - ``count_miss``
     - ``count_result`` (egress, about x = 101 um)
   * - ``regs.miss_increment``
     - ``regs.increment[1][0]`` (about x = 115 um)
   * - ``regs.miss_count[i]``
     - bit i of ``RESULT_COUNT``, ``regs.counter[96 + i]``
       (x = 250 to 270 um)

Event path
~~~~~~~~~~

The event follows the path of ``RESULT_COUNT``'s event. ``count_miss`` is
registered in the egress beside ``count_result`` (about x = 101 um), and
``regs.miss_increment`` takes it in the next cycle beside
``regs.increment[1][0]``, where the placer put that register in release 1.0.
From there the enable of ``regs.miss_gate`` and the counter's increment lie
about 150 um east, in the south-east corner. That wire has the whole cycle of
1,250 ps, less the uncertainty, the clock-to-output time and the clock gate's
enable setup. Three to four buffer stages of 17 to 25 ps at SS with their
wire take under 200 ps, which leaves about 900 ps, so no further register is
added. The new read multiplexer of ``acc_rdata`` is placed beside the access
registers, where the old one was.

Clock
~~~~~

``regs.miss_gate`` is built as the clock-tree stage builds every gate: an
SLVT ``ICGx8DC`` split into copies of at most 16 flops within 24 um, each at
its cluster's centre. The 32 counter flops make two copies, fed from the
leaves of ``RESULT_COUNT``'s own gate copies (``regs.counters[1]``), the copy
nearest each cluster. In the trial patch that is
``clknet_leaf_15_core_clk_trunk_7_net`` for ``regs.miss_gate.icg`` and
``clknet_leaf_13_core_clk_trunk_7_net`` for ``regs.miss_gate.icg_split1``, so
the new flops are expected at the insertion of ``RESULT_COUNT``'s flops.
``count_miss`` and ``regs.miss_increment`` take their siblings' clock nets.
The gate's enable is ``regs.miss_increment`` or the synchronized core reset,
so that the gate is held open while the reset is asserted, as every gate is,
and the counter's synchronous clear takes effect. ``make clock-check`` and
sign-off's clock checks run on the ECO's database at every corner.
One ``ICGx1`` on all 32 flops would break the 60 ps clock slew limit, and the
gates are not used by repair, so no later stage would mend it.

Scan
~~~~

Each new flop is a scan flop (``SDFHx1``) whose scan enable is its sibling's
``scan_en`` leaf, and each new gate copy takes the test enable of the sibling
gate copy beside it. ``count_miss`` and ``regs.miss_increment`` follow their
siblings in the siblings' chain. The 32 counter flops follow each other, one
gate copy after the other, after the ``RESULT_COUNT`` flop that ends a run of
that counter's flops, so that only the hops into and out of the run cross
clock branches. No chain mixes clocks and no other hop changes. In release
1.0 the core chains hold 682 or 683 flops and the ``ring_clk`` chain 161.
``count_miss`` joins chain 4 (683 to 684 flops), ``regs.miss_increment``
chain 7 (682 to 683) and the counter chain 14 (683 to 715), as traced on the
trial patch of run 23's database. A shift then takes 715 cycles in place of
683, 4.7% longer. Spreading the counter over all core chains would save those
cycles but restitch every chain, so the ECO does not do it. Chains invert, so
a new flop flips the polarity of the rest of its chain; the shift test traces
the polarity of every chain. The new hops get hold buffers where they need
them.

What changes
~~~~~~~~~~~~

Start cells keep their places. Repair may swap a start cell to its other
threshold voltage, which keeps the footprint, and otherwise mends timing with
new buffers. The wires of every net whose pins change are removed and routed
again: the nets of the new cells and of the swept cells, the changed
registers' data inputs, the scan hops into and out of the new flops, the
clock leaves and ``scan_en`` leaves that feed new sinks and the buffer-tree
nets that feed the cones. The router also moves some neighbouring wires and clock trunk wires.
Detailed routing keeps the metal ECO stage's V1 keep-out around every clock
gate, old and new, and stops on any conflict or router violation.

Targets
~~~~~~~

The ECO has targets of its own, besides every limit of the block.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - cells added
     - at most 1,230
     - twice the estimate of 614 logic cells: 498 copied cone cells, 34
       flops and the netlist's clock gate in 2 copies, and about 80 repair
       buffers (hold buffers on the new scan hops and about ten on the event
       wire)
   * - start cells moved
     - 0
     - legalization locks every start cell
   * - nets rerouted
     - at most 2,530
     - the 2,296 nets that sign-off found rerouted after a trial of the
       ECO on a copy of run 23's database, and 10% for the router's
       choices, since its neighbours' wires move with every route; the
       trial touched 1,037 nets itself (832 in the patch, 205 in repair)

900 MHz grade
-------------

Release 2.0 is a faster grade of release 1.1. ``core_clk`` runs at 1.111 ns
at SS (0.63 V, 100 C), and the function, registers, outline and pins are
release 1.1's, so that the top level exchanges the abstract and changes only
the clock period. Every other target is the release's. The grade's RTL is
release 1.1's (``rtl/`` with ``eco/rtl.patch``) with a patch of its own,
``g900/rtl.patch``, which make applies to a copy in ``build/hje_900/src``. The
release's stage scripts build it in ``build/hje_900`` with the settings in
``g900/settings.mk`` and the constraints ``constraints/hje_900_func.sdc`` and
``hje_900_shift.sdc``. The functional constraints differ from the release's in
the clock period and the bound of the register handshake, which they take from
``hje_900_common.sdc``. The shift constraints are release 1.1's, with the
10 ns shift clock and no handshake bound. ``make g900-TARGET`` makes any
target of the flow for the grade.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - 800 MHz (ps)
     - 900 MHz (ps)
   * - register to register, less 40 ps of uncertainty
     - 1,210
     - 1,071
   * - stream input to register (input delay 560 ps)
     - 650
     - 511
   * - register to stream output (output delay 625 ps)
     - 585
     - 446
   * - register handshake (maximum delay, ``core_clk`` to ``ring_clk`` and back)
     - 1,250
     - 1,111

The ring ports (4.0 ns each way), the scan shift (10 ns) and the hold
uncertainty (8 ps) are unchanged. Clock-to-output, setup and the 5% derate take
about 100 ps of a register-to-register path at SS. A clock gate's enable has
110 to 120 ps less. The gate's clock arrives about 82 ps before the flops'
clocks, since the gate and its output net lie below the tap (release 1.1:
228 ps at ``pred_gate`` against 310 ps at the launching register, SS), and an
``ICGx8DC`` needs about 60 ps of setup where a flop needs 20 to 35 ps.

Each stream port's budget at 1.111 ns is the period less its external delay
and the uncertainty. Timed at 1.111 ns on release 1.1's final database (``make
g900-endpoints``), the ports keep:

.. list-table::
   :header-rows: 1

   * - port
     - budget (ps)
     - release 1.1 at 1.111 ns (ps)
     - worst path
   * - ``op_tvalid``
     - 511
     - -51.4
     - through the transfer to the enable of the ingress main entry
   * - ``op_tdata``
     - 511
     - +240.0
     - into the ingress main entry
   * - ``res_tready``
     - 511
     - +138.7
     - to the egress output gate
   * - ``op_tready``
     - 446
     - +9.3
     - from the core reset synchronizer
   * - ``res_tvalid``
     - 446
     - +0.6
     - from the core reset synchronizer
   * - ``res_tdata``
     - 446
     - +175.6
     - from the output register
   * - ``res_tlast``
     - 446
     - +261.5
     - from the output register

Paths to mend
~~~~~~~~~~~~~

``make g900-endpoints`` times every endpoint of release 1.1's final database
at SS with its extracted parasitics under the grade's constraints. 1,079
endpoints miss, the worst by 119.1 ps. By unit:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
     - worst path
   * - walk, lane issue
     - 36
     - -119.1
     - ``walk.g_context[0].walker.slot_request`` through the arbiter and the
       bank conflict to the enable of ``lane_issue.g_lane[0].lane_gate``
   * - lane return register, walk
     - 281
     - -106.5
     - ``return_word[3]`` through the key compare to the enable of a
       context's ``pred_gate`` or ``payload_gate``
   * - egress, egress
     - 500
     - -104.7
     - ``egress.locked`` through the arbiter and the beat multiplexer to the
       queue entries and their gates
   * - egress, output register
     - 88
     - -103.0
     - the same, into ``res_tdata``
   * - walk, output register
     - 26
     - -75.8
     - a context's ``beat_last`` through the arbiter to ``res_tdata``
   * - slot crossbar, lane return register
     - 10
     - -71.6
     - ``slot_xbar.stage_bank`` through the lane's return multiplexer
   * - scoreboard, walk
     - 19
     - -60.9
     - ``busy`` through the accept decision to a context's ``pred_gate``
   * - walk, egress
     - 11
     - -54.3
     - a context's ``beat_last`` to the egress arbiter's mask
   * - ``op_tvalid``, ingress
     - 95
     - -51.4
     - the transfer into the enable of the main entry's 124 flops
   * - walk, free list
     - 2
     - -41.8
     - a context's ``push_request`` to the free count
   * - core reset, slot crossbar
     - 9
     - -36.4
     - the synchronized reset to the return gates' enables
   * - registers, registers
     - 2
     - -13.5
     - a counter's increment into its count

Release 1.0's worst path, ``return_word[136]`` to a context's predecessor
gate, is the second row. Most of the misses end at a clock gate's enable or
pass an arbiter whose priority chain the release's synthesis mapped as a
ripple of ``AND3x1`` cells.

What changes
~~~~~~~~~~~~

The RTL gains no register stage, and two of its enables change. The lane
gate (``lane_gate``) opened on the lane's issue, after the arbiter and the
bank conflict, and now opens on any request of the lane, which is an OR of
the contexts' request flops. A lane register loaded for a request that yields
to the other lane is never used, because every use is qualified by
``lane_valid``, and a parity injection still needs an issued write. The
ingress main entry loaded on a transfer and now loads whenever it is free,
so that ``op_tvalid`` stays off the enable of its 124 flops. A beat loaded
without a transfer is never valid. The 95 endpoints of the ``op_tvalid`` row
are all flops of the main entry. The skid entry keeps its enable, which
missed nowhere.

Both changes keep the registers' values wherever they are used, and neither
register group has a reset. ``grade-equal`` holds the grade's RTL to release
1.1's at every port in every cycle (Jigsaw-HJE verification, section 900 MHz
grade).

The other rows are mended by synthesis and repair. Synthesis maps with the
flow scripts' speed script for ABC (SOP balancing and mapping rounds) in place
of the release's, which left the ripple chains. On the release's RTL with the
lane gate change, placed at 1.111 ns with ideal clocks, the release's script
gave +52.9 ps with 671 SLVT cells and the speed script +61.7 ps with 11, for
47,224 cells in place of 50,582 after synthesis. With the speed script the
design met setup after the clock tree's repair (+49.1 ps) and after global
route's (+48.6 ps), without overflow (run 26).

A first grade also moved the late terms of the context and egress gates
(the key compare, the load, the arbiter's push and ``res_tready``) from the
enables into hold multiplexers in front of the flops. The selects then drove
up to 516 flops where the enables had driven a few gate copies, and that
grade had 5,490 more cells after the clock tree, 18.8% more wire and -278.0
ps at its first global route (run 27). Those gates keep release 1.1's enables.

The grade's global route stage ends with a second, full global route of the
repaired placement, so that detailed routing follows guides of the final
placement. On the first grade's database, the guides left by the incremental
route of the repairs read -115.7 ps of setup at SS, and a full route of the
same placement +18.0 ps.

The grade's metal ECO stage is the release's with a retry on routing
violations. On run 27's third grade the stage's route stood at 27 violations
between its 18 rerouted nets and clock wires for 25 iterations, and again
after those nets were routed afresh. Each retry now takes the V1 keep-out off
the micron around every violation, destroys the wires of every net that the
router's report names and routes again. The keep-out check after the route
still holds every cut. On run 27's third grade both retries stood at the same
27 violations, with 224 keep-out boxes taken off in the first, so the
violations do not come from the keep-out, and the stage has not ended clean
on the grade.

The outline, core, macro places, pins, power grid and clock tree structure are
the release's, and the settings of those stages are unchanged. The [frozen]
check of the grade's configuration holds its ports, pins, pin order and
outline to release 1.1's final database. The scan chains are stitched again
by the flow, so the grade's chain lengths, order and polarity are its own,
and the top level takes the grade's scan data with its abstract.

The minimum core reset of 32 ``core_clk`` cycles lasts 35.6 ns at 1.111 ns.
That still holds at least three ``ring_clk`` edges, against the two of the
ring side's synchronizer, so the derivation under Clocks and resets keeps a
cycle to spare. A ring cycle spans 9.0 core cycles in place of 8.

Latency
~~~~~~~

No stage is added, so the schedule above holds. The bench on the grade's RTL
reads 13 cycles for a probe with one matching row and 7 for each further link,
against bounds of 15 and 9, and 1.167 cycles an operation against 2.0. The
link figure is that of a chain of equal rows, where the held beat leaves
before the next read. A chain with one match takes the schedule's 6 cycles a
link (13, 19 and 25 cycles for one, two and three rows). An added stage in the
walk loop would cost a cycle of each bound, so the late enables were mended
in synthesis and repair instead.
