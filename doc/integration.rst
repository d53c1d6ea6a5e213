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
except to join that mesh.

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
layout (run 14, ``make clock-check``, extracted) the registers see 312.4 to
349.0 ps at SS, mean 329.2 ps, and 206.2 to 246.7 ps at FF, mean 225.6 ps.
The top level balances its spine to the block's published insertion delay.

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
table for at most 300 cycles before ``op_tready`` rises. The ring keeps
forwarding frames while the core is in reset.

Test
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds the ``ring_clk`` flops and chains 0 to 14 the ``core_clk`` flops. Every
chain inverts its data an odd or even number of times according to its
length, because the scan flop has only an inverting output. In ``shift`` both
clocks run at 10 ns, ``scan_en`` and ``scan_mode`` are 1 and both resets are
held released. In ``func`` ``scan_en`` and ``scan_mode`` are 0.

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
