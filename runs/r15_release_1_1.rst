Runs 24 and 25: release 1.1, a functional ECO on release 1.0
============================================================

Release 1.1 adds ``MISS_COUNT`` at ring address 0x15 and reads 0x484A4502
from ``ID``. It is built as an ECO on release 1.0's final database, so that
the rest of the layout keeps its placement, its routing and its sign-off. Run
24 is the ECO's trials on copies of run 23's database; run 25 is ``make
signoff`` from a clean checkout, which builds release 1.0 and then the ECO
and signs off both.

The ECO
-------

The RTL change is ``eco/rtl.patch`` and the testbench change
``eco/tb.patch``; make applies both to a copy of the sources
(``build/hje_eco/src``) and leaves ``rtl/`` and ``tb/`` as release 1.0 has
them. The first patch made the miss counter a sixth element of the RTL's
counter array. Synthesis names that array's flops by their flattened bit
index with element 0 at the top, so all 160 counter flops of release 1.0 were
renamed (``regs.counter[128]`` became ``regs.counter[160]``), and a cone
copy that finds registers by name would have rewired them. The counter now
stands outside the array, and every register of release 1.0 keeps its name.

The stages, all started by make from release 1.0's ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - ``eco_1_synth``
     - ``flow/1_synth.tcl``
     - the patched RTL with release 1.0's synthesis settings
   * - ``eco_cones``
     - ``eco/cones.py``
     - fan-in cones of ``acc_rdata``, ``acc_error``, the 34 new flops and
       the new gate's enable: 715 cells, 268 cone inputs
   * - ``eco_2_patch``
     - ``eco/2_patch.tcl``
     - fillers out, cones copied or matched to start cells, new flops beside
       their siblings, clock gate copies, scan stitching, sweep of the old
       cones, legalization with every start cell locked
   * - ``eco_3_route``
     - ``eco/3_route.tcl``
     - full global route, detailed route of the patch's nets with the V1
       keep-out, extraction, repair rounds (each legalized, routed and
       extracted again), threshold-voltage swaps, fill
   * - ``eco_6_final``, ``eco_6_final_gds``
     - ``flow/7_final.tcl``, ``flow/gds.py``
     - release 1.0's own final stage and GDS, in ``build/hje_eco``

Run 24: trials
--------------

Each trial ran the stages on run 23's database in a build folder of its own.
Five attempts were needed before the route stage ended clean.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - trial
     - patch
     - result
   * - 24a
     - cone cells placed at the mean of every pin they connect to; each
       counter flop stitched after its own ``RESULT_COUNT`` sibling
     - the router's violations fell from 2,048 to 94, then it stopped at
       ``[ERROR DRT-1231] Pin lane_issue.request_data\[468\]$_DFF_P_/D does
       not have access point``, a flop that the patch did not touch, at the
       south edge. The route retry destroyed the wires of ``_46217_`` and
       routed again; the trial was stopped during the retry to take the
       next patch
   * - 24b
     - the 32 counter flops stitched as one run, so that only two hops cross
       gate branches
     - the same DRT-1231 at the same pin. The copied reset gates (``scan_mode``
       and ``core_rst_n`` inputs) had been drawn next to the port buffers at
       the south edge, beside that flop
   * - 24c
     - cone inputs no longer pull a cell
     - every new cell between x = 124 and 267 um, but the same DRT-1231: the
       copied reset gate still loaded the ``core_rst_n`` port buffer, whose
       net was routed again beside the flop
   * - 24d
     - a cone cell whose inputs a start cell of its type already takes is not
       copied: 217 of 715, among them the reset gates
     - the first route reported 0 violations but left 529 new nets without
       wires, because an incremental global route in a new session saw no
       change and gave them no guides. Repair then stopped at
       ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       _16507_`` (``Load pin 'place3780/A' is dont_touch``), since the start
       cells were held as dont-touch
   * - 24e
     - full global route, a stop on any net without a wire, repair without
       dont-touch that restores a resized start cell's master unless it is
       its threshold-voltage twin
     - routed with 0 violations and 0 keep-out conflicts in 2,535 s; setup
       +19.9 ps at SS and hold +11.5 ps at FF on the stage's extraction

Run 25: clean ``make signoff`` of both releases
-----------------------------------------------

A fresh clone of f36939c, ``build`` linked to an empty folder under
/var/cache, ``env -i`` with an empty home, pinned thread counts (four, seven
for routing), built release 1.0 with ``make gds`` in 2 h 3 min. Its
``4_3_dplace.odb`` to ``6_final.odb`` are bit for bit equal to run 23's, so
release 1.0 rebuilds exactly from the committed files. The clone was then
fast-forwarded to 2dfc1e5, which changes no input of release 1.0's stages,
and ``make signoff SIGNOFF_ARGS=--record`` ran release 1.0's views, sign-off
and own checks and then built the ECO. Before the ECO's sign-off step began,
the clone was fast-forwarded again to 9dccd20, which adds the ECO
configuration's ``[frozen]`` table and targets and the ``views/eco`` models,
and changes no input of any stage that had run. The ECO's ``6_final.odb`` is
bit for bit equal to trial 24e's.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0, run 25 (s)
     - ECO, run 25 (s)
   * - synthesis to detailed placement
     - 321
     - 45 (synthesis), 3 (cones)
   * - clock tree
     - 294
     -
   * - global route
     - 295
     -
   * - detailed route
     - 2,592
     -
   * - ECO
     - 2,537
     - 14 (patch)
   * - metal ECO
     - 1,151
     -
   * - ECO route, repair and fill
     -
     - 2,520
   * - swap, final, GDS
     - 185
     - 98
   * - views
     - 112
     - 112

What the stages did in run 25
-----------------------------

The patch copied 498 cone cells, took 217 from start cells of the same
inputs, added the 34 flops and the clock gate in two copies of 16 flops, and
swept 229 cells of the old cones; legalization moved no start cell and a new
cell by 7.6 um at most. The route stage's report:

.. code-block:: text

   patch: 827 nets without wires
   route_patch: 25061 keep-out boxes, 0 routing violations, 0 nets with a V1 cut in a keep-out, 0 nets without wires
   patch routed: setup WNS -142.8 ps, hold WNS 3.8 ps, 174 pins over the slew limit, 1 over the capacitance limit
   round 1 repaired, 15 start cells given their master back: setup WNS 5.5 ps, hold WNS 12.0 ps, 0 pins over the slew limit, 0 over the capacitance limit
   round 1: 119 cells added or resized, 205 nets routed again
   route_round1: 25061 keep-out boxes, 0 routing violations, 0 nets with a V1 cut in a keep-out, 0 nets without wires
   round 1 routed: setup WNS -34.0 ps, hold WNS 11.7 ps, 0 pins over the slew limit, 0 over the capacitance limit
   round 1, 33 cells to SLVT: setup WNS 19.9 ps, hold WNS 11.5 ps, 0 pins over the slew limit, 0 over the capacitance limit

Before repair, the new nets were unbuffered: the event wire from
``regs.miss_increment`` to the counter and the wires to the counter's
decode. ``repair_design`` inserted 87 buffers in 58 nets, and hold repair 32
buffers on the new scan hops. It also resized 15 start cells, the drivers of
nets that it buffered; the stage gave them back their masters, since a new
size changes the footprint. After the second route, the worst path missed by
34.0 ps. Swapping the 33 cells on the failing paths to SLVT, which keeps their
footprints and wires, left the worst path in release 1.0's logic
(``walk.g_context[0].walker.slot_request`` to the clock gate
``lane_issue.g_lane[0].lane_gate.icg_split34``) at +19.9 ps, and the path of
release 1.0's worst slack (``return_word[136]`` to
``walk.g_context[7].walker.pred_gate``) above it.

Results
-------

.. code-block:: text

   SIGNOFF PASS hje: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS hje-eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   PASS  frozen       7 of 7 items passed, 107 s
           note: placement: frozen.except allows 229 changes
           note: clock_tree: frozen.except allows 36 changes
   PASS  goals        7 of 7 items passed, 0 s
   signoff: 15 passed, 0 failed

Lock was not applicable because the clone had no locked limits beside it;
``signoff lock`` in the working checkout gave LOCK PASS. With
``SIGNOFF_ARGS=--record``, both runs wrote their figures to
``runs/signoff.csv`` instead of comparing them. ``signoff run
signoff/hje_eco.toml --release`` on the same checkout ended "SIGNOFF PASS
hje-eco: 30 passed; not applicable: lock, antenna, levels, faults", with the
recorded figures compared.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 25)
     - release 1.1 (run 25)
   * - placed cells, logic cells, registers
     - 55,163, 45,168, 10,404
     - 55,587, 45,852, 10,438
   * - cell area
     - 9,200.2 um2
     - 9,255.7 um2
   * - cells added, removed, resized, moved
     -
     - 653, 229, 33, 0
   * - nets rerouted
     -
     - 2,296
   * - setup at SS, TT, FF (``func``)
     - +9.3, +234.0, +310.2 ps
     - +19.9, +231.6, +310.8 ps
   * - setup at SS (``shift``)
     - +520.1 ps
     - +655.3 ps
   * - hold at SS, TT, FF
     - +25.8, +17.3, +8.0 ps
     - +26.1, +18.1, +11.5 ps
   * - ``core_clk`` insertion and skew at SS (``make clock-check``)
     - 276.4 to 309.5 ps, 33.1 ps
     - 277.2 to 309.9 ps, 32.7 ps
   * - the same at FF
     - 181.4 to 222.7 ps, 41.2 ps
     - 182.0 to 222.9 ps, 41.0 ps
   * - clock slew (sign-off)
     - 39.5 ps
     - 39.5 ps
   * - IR drop
     - 1.79%
     - 1.78%
   * - power on the workload at TT
     - 96.08 mW
     - 95.91 mW
   * - SLVT share
     - 6.71%
     - 6.73%
   * - wire length
     - 740,725 um
     - 750,017 um
   * - DRC (sign-off draw of 87 windows), LVS
     - 0 markers, clean
     - 0 markers, clean
   * - mutants, coverage
     - 28 of 30, 16 of 20; 99.72%, 99.70%
     - 29 of 30, 16 of 20; 99.72%, 99.70%

The two power figures come from different workloads: release 1.1's testbench
reads the new counter too, and its workload run lasts 9,154 ns against
8,914 ns. The clock check counts 10,275 registers in release 1.1 and 10,241
in release 1.0, 34 more.

DRC windows
-----------

Sign-off's DRC checks 87 of the die's 435 windows (29 by 15 of about
9.9 x 9.6 um), and ``--only drc --seed N`` draws others. On run 25's ECO GDS
the sign-off draw and seeds 1 to 5 found 0 markers outside the rules that
stock blocks break. A window holds ECO cells when one of the 653 added cells
lies in it, and rerouted clock wires when a segment of one of the 72 clock
nets whose routing differs from release 1.0's crosses it (both read from the
two DEFs of the frozen check; a window drawn was matched by the centre of
its GDS).

.. list-table::
   :header-rows: 1

   * - windows
     - holding them
     - drawn by sign-off or seeds 1 to 5, all clean
     - not drawn
   * - with ECO cells
     - 73
     - 68
     - 5
   * - with rerouted clock wires
     - 79
     - 75
     - 4
   * - either
     - 98
     - 92
     - 6

The six windows not drawn are (column, row from the south-west corner, each
9.9 um wide and 9.6 um tall) (0, 11), (12, 5), (24, 4), (25, 5), (26, 1) and
(27, 4). The six draws together covered 183 distinct windows of the 435.

Unchecked and open
------------------

- Six windows that hold ECO cells or rerouted clock wires have not been
  checked by DRC, and 252 of the die's 435 windows have not been checked on
  release 1.1's GDS (section DRC windows).
- The route retry met a real DRT-1231 in trials 24a to 24c and destroyed the
  named net's wires, but each trial was stopped during the retried route, so
  no retried route has been seen to finish.
- The eight changes to the new logic applied by hand, on top of the draw,
  ran on the first RTL patch, with the counter inside the array, and were
  not repeated on the final one. No mutant of the ECO's draw falls on the new
  logic.
- The new flops' own clock arrivals were not reported apart from the rest;
  the clock check's range moved by 0.8 ps at its early end and 0.4 ps at its
  late end.
- ``MISS_COUNT`` is not tested across its wrap at 2\ :sup:`32`, like the
  other counters.
- Antennas are not applicable to this kit in sign-off, as for release 1.0.
