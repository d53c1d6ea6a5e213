Jigsaw-HJE integration notes
============================

Jigsaw-HJE is one of the 16 hash join engines of the offload accelerator, one
for each key-space partition. It is delivered as a flat hard block (level
``hje``) in ASAP7 with its own floorplan, clock tree and power grid. This page
gives what the top level must provide and what it can rely on. The port
behaviour is specified in the Jigsaw-HJE interface document.

Placement and pins
------------------

The block is a 2:1 rectangle, wide in x. Both streams are on the west edge,
facing the network bridge, so the engine should be placed with that edge
toward the bridge. The ring ports and ``ring_clk`` sit on the east part of the
south edge, so engines can be chained along their south edges. ``core_clk``
enters at the northeast corner, where the chip's clock spine ends. Signal pins
are on M4 and M5. The block routes signals on M1 to M7 and uses M8 and M9 for
its power mesh only, so the top level must not route over it on M8 and M9
except to join that mesh. The abstract blocks M1 to M7 over the whole outline
and gives VDD and VSS as pins on the mesh's straps, 2 um wide on an 8 um pitch
for each net, horizontal on M8 and vertical on M9.

Every signal pin is listed below with its edge, layer and the centre of its
shape.

.. include:: pins.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 1.25 ns
     - port budgets count from the mean clock arrival at the block's registers
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``core_clk``
   * - both, in ``shift``
     - 10 ns
     - scan shift

The block's own tree takes ``core_clk`` from the pin to every register with at
most 350 ps of insertion delay and 80 ps of skew at SS. On the signed-off
layout (run 23, ``make clock-check``, extracted) the 10,241 ``core_clk``
registers see the latencies below, each the midpoint of its early and late
arrival under the block's derates. The top level balances its spine to the
block's published insertion delay.

.. list-table::
   :header-rows: 1

   * - corner
     - register latency
     - mean
     - skew
   * - SS
     - 276.4 to 309.5 ps
     - 293.7 ps
     - 33.1 ps
   * - FF
     - 181.4 to 222.7 ps
     - 202.5 ps
     - 41.2 ps

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``op_*``, ``res_tready``
     - ``func``
     - 560 ps of the 1.25 ns period are outside the block
     -
   * - ``op_tready``, ``res_*``
     - ``func``
     -
     - 625 ps of the period are outside the block
   * - ``ring_*``
     - ``func``
     - 4.0 ns
     - 4.0 ns
   * - every port
     - ``shift``
     - 4.0 ns
     - 4.0 ns

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 5 fF
load. Both streams are registered at the port, so no port path crosses more
than one register stage inside the block.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is
synchronized inside the block. ``core_rst_n`` must be held at least 32
``core_clk`` cycles and ``ring_rst_n`` at least 4 ``ring_clk`` cycles, both
with their clocks running. After ``core_rst_n`` the block initializes its
table, and ``op_tready`` rises at most 300 ``core_clk`` cycles after
``core_rst_n`` rises. The ring keeps forwarding frames while the core is in
reset.

Test
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds the ``ring_clk`` flops and chains 0 to 14 the ``core_clk`` flops. Every
chain inverts its data an odd or even number of times according to its
length, because the scan flop has only an inverting output. In ``shift`` the
tester drives both clock ports with its shift clock at 10 ns, ``scan_en`` and
``scan_mode`` are 1 and both resets are held released. In ``func``
``scan_en`` and ``scan_mode`` are 0. The tester changes ``scan_en`` only
between shift and capture, and gives it one shift period to reach every clock
gate's test enable, of which 4.0 ns are outside the block. While the tester
shifts, no path between the two clocks carries data: such a path ends at a scan
flop's ``D`` pin or at a clock gate's enable, which ``scan_en`` at 1 leaves
unused, or it starts at ``scan_en``. From release 1.1 on, the block's
``shift`` constraints therefore time the two clocks as related, a path between
them in one 10 ns period, and not under the 1.25 ns bound of the register
handshake that ``func`` sets between them. With ``scan_mode`` = 1 both resets
bypass their synchronizers, so the tester releases each one as an input of its
own clock domain (Jigsaw-HJE interface, section Resets).

The chains of the signed-off layout (run 23), traced in the final netlist by
the scan shift test, are listed below. A chain inverts its data when its length is odd.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - scan flops
     - inverting
   * - 0, 3, 5, 7, 10, 13
     - ``core_clk``
     - 682 each
     - no
   * - 1, 2, 4, 6, 8, 9, 11, 12, 14
     - ``core_clk``
     - 683 each
     - yes
   * - 15
     - ``ring_clk``
     - 161
     - yes

Power
-----

The block has one supply, VDD, and one ground, VSS. Its M8 and M9 mesh is
meant to be fed from the chip's bumps on a 60 um grid, VDD and VSS offset by
30 um. Static drop inside the block is budgeted at 3% per rail, with the SRAM
power taken as 2.5 mW for each 256x128 macro and 1.0 mW for each of the
others, estimates from abstract models. The top level's own drop adds to
this.

Memories
--------

The 16 SRAM macros (eight ``fakeram_256x128``, four ``fakeram7_256x32`` and
four ``fakeregfile_128x64``) have a typical timing view only and ship no GDS,
so they are black boxes in the block's GDS and every timing figure that rests
on them is an estimate.

Views
-----

``make views`` writes the hand-off views of the signed-off layout into
``build/hje/views``. It only reads the final database and its siblings, and
remakes no stage. The abstract and the three timing models are committed in
``views``, and sign-off holds the committed copies to the ones just built.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - layout
     - ``hje.gds``
     - the final GDS, with the SRAM macros as empty cells under their own names
   * - abstract
     - ``hje.lef``
     - outline, signal pins, VDD and VSS on the M8 and M9 straps, M1 to M7 blocked
   * - timing
     - ``hje_ss.lib``, ``hje_tt.lib``, ``hje_ff.lib``
     - mode ``func``, one corner each
   * - netlist
     - ``hje.v``, ``hje_pg.v``
     - without and with supply pins, both without fill, decap and tap cells
   * - parasitics
     - ``hje_ss.spef``, ``hje_tt.spef``, ``hje_ff.spef``
     - one extraction for every corner, since the kit has one set of extraction rules
   * - constraints
     - ``hje_func.sdc``, ``hje_shift.sdc``
     - each mode with the common constraints inlined

Each model is written by ``write_timing_model`` in a session that holds its
corner alone, from the ``func`` constraints without the board's driver and
load. The arcs count from the clock pins and include the block's clock tree,
and each clock pin carries the tree's earliest and latest arrival as clock tree
paths, listed below. The top level must time the models with propagated clocks, because
OpenSTA takes the clock tree paths out of the arcs and adds them to the clock's
latency. The derates of the block's constraints are not in the arcs, so the top
level's own derates apply. Every output has two clock to output arcs, one for
the latest and one for the earliest arrival, so that hold at the top level sees
the shortest path. The resets have setup arcs only, and their bound is set by
the top level's own constraints.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` tree
     - ``ring_clk`` tree
   * - SS
     - 211.6 to 312.0 ps
     - 54.2 to 78.6 ps
   * - TT
     - 168.0 to 253.9 ps
     - 42.9 to 64.9 ps
   * - FF
     - 145.4 to 225.4 ps
     - 36.8 to 58.4 ps

The figures are those of the rising edge, without derates, in the committed
models of run 23. The earliest ``core_clk`` arrivals are at the SRAM clock
pins, which ``make clock-check`` reads at 222.1 to 281.2 ps at SS, 12 to 72 ps
before the registers' mean (run 23).

``make views-check`` reads the abstract and each model around one instance of
the block and holds the slack of every port, for each edge, to the block's own
at the same corner from the final database and parasitics. Both sides are timed
under the ``func`` constraints without the board's driver and without derates.
The check fails at a difference of more than 3 ps. The remaining difference is
at the outputs, where the model leaves out the delay that the top level's load
adds on the block's wire from the output buffer to the pin. On run 23 every
port edge is within 3 ps at every corner, the 16 ``scan_out`` ports among
them, since each now has its port buffer. The largest differences are below.
``make views-check-bad`` shows a model written with the board's driver and a
model with one edited arc failing the check.

.. list-table::
   :header-rows: 1

   * - corner
     - inputs, setup and hold (302 edges each)
     - outputs, setup and hold (312 edges each)
   * - SS
     - 0.00 ps
     - +1.11 ps and -1.10 ps (``res_tdata[11]``)
   * - TT
     - 0.00 ps
     - +1.05 ps and -1.05 ps
   * - FF
     - 0.00 ps
     - +1.03 ps and -1.03 ps

No model is written for ``shift``. Shift timing is closed inside the block by
sign-off in mode ``shift`` at every corner, and the top level needs only the
scan port budgets of ``hje_shift.sdc``, 4.0 ns in and out of the 10 ns period.
Release 1.0's ``hje_shift.sdc`` holds ``scan_en`` at 1 on the port, and with
it every clock gate's test enable, so its sign-off in mode ``shift`` timed the
``SI`` pins of 2,348 of the 10,400 scan flops; the others are timed by their
``SI`` checks in mode ``func`` alone. From release 1.1 on the constraint is
set on the scan flops' ``SE`` pins, the gates pass the clock, and every scan
flop is timed in ``shift``, as is ``scan_en`` into every clock gate's test
enable (section Test). The port budgets are the same.
A model of ``shift`` written from the kit's Liberty would be wrong, because
OpenSTA passes no rising edge through a clock gate whose test enable is held at
1. At SS such a model had clock to output arcs on four of the 156 outputs.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's layout. It adds ``MISS_COUNT`` at
ring address 0x15 and reads 0x484A4502 from ``ID`` (Jigsaw-HJE interface,
section Registers). Its initialize command also waits until every result
beat of the earlier operations has left on ``res_*``, where release 1.0 may
raise ``op_tready`` with up to five of them still held. The outline, the
pins and their order, the power grid, the port budgets and every other
register are those of release 1.0, so the block drops into the same place at
the top level. Its abstract and timing
models are committed in ``views/eco`` and are written by ``make eco-views``
into ``build/hje_eco/views``, beside its constraints: ``hje_shift.sdc`` there
is ``constraints/hje_eco_shift.sdc``, which times the two clocks as related in
``shift`` (section Test).

Three chains are longer, since the 34 new flops join the chains of the
registers beside them. ``count_miss`` is on chain 4, ``regs.miss_increment``
on chain 7 and the counter on chain 14.

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
     - inverting in release 1.1
   * - 4
     - 683
     - 684
     - no
   * - 7
     - 682
     - 683
     - yes
   * - 14
     - 683
     - 715
     - yes

A shift of every chain therefore takes 715 cycles, 32 more than in release
1.0. The other chains keep their lengths and polarity.

The clock tree paths of the release 1.1 models move by less than 0.5 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` tree
     - ``ring_clk`` tree
   * - SS
     - 211.8 to 312.4 ps
     - 54.1 to 79.1 ps
   * - TT
     - 168.2 to 254.2 ps
     - 42.9 to 65.3 ps
   * - FF
     - 145.5 to 225.7 ps
     - 36.8 to 58.6 ps

Release 2.0
-----------

Release 2.0 is the 900 MHz grade of release 1.1. It has release 1.1's ports,
pins and their order, outline and power grid, so its abstract takes release
1.1's place at the top level without moving anything. The top level changes
the period of ``core_clk`` to 1.111 ns, and with it the bound of the register
handshake (``set_max_delay`` of one ``core_clk`` period between the two
clocks and from the resets). The stream budgets stay at 560 ps in and 625 ps
out, the ring at 4.0 ns each way and scan shift at 10 ns. The minimum core
reset stays at 32 ``core_clk`` cycles, which is 35.6 ns at 1.111 ns. Its
abstract and timing models are written by ``make g900-views`` into
``build/hje_900/views`` and go to ``views/g900``. The grade has no final
database yet, so no views of it exist.

The grade is a new netlist, so its scan chains are its own. The top level
takes the grade's chain lengths, order and polarity with its abstract, and
its scan patterns are generated for the grade's netlist.
