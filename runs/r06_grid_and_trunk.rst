Runs 12a and 12b: scan enable tree, clock on M6 and M7, dense power mesh
=========================================================================

Run 11's sign-off left six items open. Run 12a took the fixes that need no
new placement onto run 11's stitched placement; run 12b took them together
with a new power grid, from the grid stage on. Both ran side by side at four
threads a stage and eight in routing.

Changes
-------

- The flow's SDC holds ``scan_en`` and ``scan_mode`` constant, and
  ``buffer_ports`` and ``repair_design`` skip such nets, so run 11's
  ``scan_en`` drove 11,369 SE pins from the port. The repair stage now frees
  both ports while it buffers and repairs (2665e6c).
- The inner clock nets stay on M6 and M7 with the trunk at double width and
  spacing there, as in run 10, and balance buffers are BUFx12f (181cc80).
- The GDS stream drops a router stub only where the wire before it ends with
  its default extension (7e6e53f). Run 11 had lost one M2 wire of ``scan_en``
  by dropping a stub next to a wire with no extension.
- Run 12b only: M8 and M9 carry a 2 um strap of each net every 8 um, M7 a
  0.544 um strap of each net every 7.2 um, and the pads have a grid of their
  own (eeacfd6). The ECO stage repairs hold below 8 ps.

Run 12a
-------

Run 12a is commit 7e6e53f from the repair stage on. The repair stage placed
155 input buffers (``scan_en`` and ``scan_mode`` among them) and 364 repair
buffers on 84 nets, against 155 on 82 in run 11. Global route: 0 overflow,
setup -70.8 ps and TNS -1,984 ps after repair, hold +6.8 ps. Detailed route:
0 violations after 50 minutes. ECO stage on its own extraction:

::

    routed: setup WNS -106.8 ps, hold WNS 3.6 ps, 0 routing violations
    eco swap pass 1: 808 cells to SLVT, setup WNS -35.3 ps, hold WNS 3.4 ps
    eco swap pass 2: 12 cells to SLVT, setup WNS -25.8 ps, hold WNS 3.4 ps
    eco swap pass 3: 6 cells to SLVT, setup WNS 11.7 ps, hold WNS 3.4 ps

``make clock-check`` on the final database failed on insertion:

::

    core_clk ss: 10241 registers, latency 327.8 to 364.0 ps, mean 344.9, skew 36.1 ps
    FAIL insertion delay 364.0 ps is over 350.0 ps
    core_clk ff: 10241 registers, latency 214.4 to 257.5 ps, mean 235.8, skew 43.0 ps

The latest branch shows where the time goes (SS, with derates, from the
final database):

::

    100.1 ^ core_clk_trunk_4/Y (BUFx12f_ASAP7_75t_SL)
    198.8 ^ clock_tap_delay_24/Y (BUFx12f_ASAP7_75t_SL)      five tap delays
    297.7 ^ clkbuf_leaf_12_core_clk_trunk_11_net/Y (BUFx12f_ASAP7_75t_SL)
    324.2 ^ walk.g_context[9].walker.payload_gate.icg/GCLK (ICGx8DC_ASAP7_75t_L)
    371.8 ^ clock_balance_3_308_1/Y (BUFx12f_ASAP7_75t_SL)    three balance stages
    393.4 ^ walk.g_context[9].walker.payload[10]$_DFF_P_/CLK

The balance passes judge arrivals on placement parasitics with the M6
estimate, and three stages behind this gate overshot: the branch that was
balanced up to the latest became the latest. 147 branches with 3,838 sinks
lie above 350 ps.

``signoff run signoff/hje.toml -j 6`` on run 12a (its own output folder)
ended SIGNOFF FAIL with every failure on the pending list or a pending row
left with nothing under it. Compared with run 11:

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 12a
   * - slack
     - hold -0.046 ps at FF
     - every item passes; setup +11.7 ps, hold +0.43 ps
   * - lvs
     - one M2 wire missing from the GDS
     - every item passes
   * - electrical
     - 11,369 SE pins over, 607 ns
     - 916 pins over at SS, worst 1.42 ns at the SE pin of a clock gate that
       the clock tree split off after repair
   * - clocks
     - 24 pins at 89.7 ps at TT
     - 7 pins at 66.7 ps at TT, under one balance buffer whose 24 sinks
       spread over a long leaf wire
   * - drc
     - one V1.S.2 marker
     - 14 M6.W.3 markers at the trunk's double-width M6 wires, 2 V1.S.2
   * - ir
     - 12.0% and 5.9%
     - unchanged grid, 12.0% and 6.0%

The deck forbids M6 and M7 wires whose width is an even multiple of the
minimum, which the double-width rule gives and the router does not know. The
ECO stage now gives the trunk a rule of double spacing at normal width and
routes the block again (cf14d24), and repairs the test enables' nets before
it routes (fd3608e).

Power grid
----------

Before the grid was changed, drop analyses of the same form as signoff's
(kit resistances, run 11's instance power with the macro estimates added,
pads as points on the straps) were run on run 11's placement with the grid
built again. They are scratch runs, not the sign-off:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 11 grid, 10 VDD and 8 VSS pads
     - 11.1%
     - 16.0%
   * - M8 and M9 2 um every 12 um, pads centred
     - 3.9%
     - 4.7%
   * - M8 and M9 2 um every 8 um
     - 3.6%
     - 3.8%
   * - and M7 every 10.8 um
     - 2.5%
     - 2.2%
   * - and M7 every 7.2 um (taken)
     - 2.0%
     - 1.9%
   * - and M7 every 5.4 um
     - 2.0%
     - 1.9%

The worst points were the free-list macros each time: they draw 5.4 mW each
on 8.36 by 33.6 um. M8 and M9 straps may be no wider than 2 um.

Run 12b
-------

Run 12b is commit eeacfd6 from the grid stage to detailed routing, and
fd3608e for the ECO stage on. Global route: 0 overflow, M7 at 5.8% use,
setup -6.7 ps and TNS -23.0 ps after repair, hold +6.3 ps. Detailed route: 0
violations.

ECO stage, as run:

::

    eco: 15 trunk nets take double spacing at normal width
    routed: setup WNS -43.7 ps, hold WNS -1.5 ps, 0 routing violations
    eco swap pass 1: 352 cells to SLVT, setup WNS 13.5 ps, hold WNS -1.5 ps
    [INFO RSZ-0034] Found 63 slew violations.
    [INFO RSZ-0038] Inserted 66 buffers in 63 nets.
    [INFO RSZ-0032] Inserted 152 hold buffers.
    eco: 352 cells swapped, 61862 nets routed again

The second detailed route ended with 0 violations. The final stage, on its own
extraction, read what sign-off read later:

::

    ss setup WNS -5.3 ps
    ff hold WNS -3.1 ps
    setup TNS -6.6 ps, hold TNS -3.1 ps

The ECO stage judges timing before its second detailed route and not after
it, so the route's own loss of 19 ps of setup, and the hold miss it left after
repair to 8 ps, were never seen. A second extraction with another swap pass after the route is the next
change to the stage; it was not made or run here.

``make clock-check``:

::

    core_clk ss: 10241 registers, latency 333.4 to 368.8 ps, mean 345.4, skew 35.4 ps
    FAIL insertion delay 368.8 ps is over 350.0 ps
    core_clk ff: 10241 registers, latency 217.7 to 259.8 ps, mean 235.7, skew 42.1 ps

``make -C tests all DB=build/hje/6_final.odb``: scan shift of 783 bits through
every chain, the four-state reset check and the Vt mix (SLVT 5.518% of 61,974
cells) passed with their bad cases. The bad case of the scan shift failed to
build: its chain trace followed a hold buffer of a functional path from a
flop's output and lost chain 7 at flop 121. The trace now tries every buffer
(tests/cases/scan_bad.tcl), and the bad case then passed on the same database.

``signoff run signoff/hje.toml -j 8 --record`` on run 12b wrote
runs/signoff.csv and ended SIGNOFF FAIL: 22 checks passed, and ir, drc, lvs and
record failed only because their pending rows had nothing left under them. The
rows were removed, and a second whole run on the same database, without
``--record``, ended:

::

    SIGNOFF OPEN hje (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 12b
   * - ir
     - 12.0% VDD, 5.9% VSS
     - 2.22% VDD (15.5 mV), 2.39% VSS (16.7 mV), passes
   * - drc
     - one V1.S.2, one wire missing from the GDS
     - 0 markers in the 87 sampled windows, 0 wires missing, passes
   * - lvs
     - one wire missing
     - passes, 0 of 63,498 nets open
   * - slack
     - hold -0.046 ps at FF
     - setup -5.3 ps at SS (3 endpoints), hold -3.1 ps at FF (one scan path)
   * - electrical
     - 11,369 pins over
     - 217 pins over at SS, worst 0.476 ns at SE pins of split clock gates
   * - clocks
     - 24 pins at 89.7 ps at TT
     - 25 pins at up to 72.4 ps at TT
   * - power
     - 92.9 mW
     - 94.4 mW (73.3 mW in the macros)
   * - record
     - no file
     - runs/signoff.csv written

Left unchecked: the DRC deck ran on 87 of the die's 435 windows only, as
signoff draws them. The return stations still sit up to 270 um from their
banks (doc/bus_plan.rst).
