Run 28: the initialize command's mend, shift constraints, and the grade again
============================================================================

Run 28 builds release 1.0, the release 1.1 ECO and the 900 MHz grade from
an empty build folder, in a fresh clone with ``build`` linked to a folder
under /var/cache, ``env -i`` and an empty home, at the pinned thread counts
(four, seven for routing). Release 1.0 and the grade were started at commit
8b5cd23, side by side. The ECO's RTL patch and the grade's patch changed
during the run, as described below.

Release 1.0
-----------

Release 1.0's stages ran from ``1_synth.v`` to GDS in 2 h 42 min, with the
grade's flow beside them:

.. code-block:: text

   6_route: done in 2801 s
   6_2_eco: done in 3123 s
   6_2_metal: done in 1520 s
   6_final_gds: done in 19 s
   SIGNOFF PASS hje: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   core_clk ss: 10241 registers, latency 276.4 to 309.5 ps, mean 293.7, skew 33.1 ps
   8 passed, 0 failed                      (make -C tests all, on the final database)

``signoff run signoff/hje.toml --record`` left ``runs/signoff.csv``
unchanged, so every recorded figure equals run 25's. The clock check and its
bad case, ``make eco-check-bad``, the views check at SS, TT and FF ("every
port edge within 3 ps of the block") and its bad case passed too.

Shift timing
------------

``constraints/hje_shift.sdc`` holds ``scan_en`` at 1 on the port. That
constant reaches every clock gate's test enable, and OpenSTA then passes no
rising edge through the gate. ``make shift-paths`` on release 1.0's final
database counts the ``SI`` pins with a setup and a hold path:

.. code-block:: text

   constraints/hje_shift.sdc: SI pins with a hold path 2348, with a setup path 2348, of 10400
   constraints/hje_eco_shift.sdc: SI pins with a hold path 10400, with a setup path 10400, of 10400

``constraints/hje_eco_shift.sdc`` (release 1.1) and ``hje_900_shift.sdc``
hold ``scan_mode`` at the port and set the constant on the ``SE`` pin of
every ``SDFH`` flop, so the gates' test enable stays free. ``signoff run
--early`` of the grade's placed database passed its ``sdc``, ``constrained``
and ``exceptions`` checks under the new constraints. Release 1.0 keeps its
constraints, and its README section lists the gap.

Release 1.1: the initialize command
-----------------------------------

The first form of the mend (commit 8b5cd23) added ``egress.idle`` to
``quiet``. That changes the next state of the initialization's phase, its
address (which synthesis names ``freelist.init_word`` and
``head.init_address``) and the active seed ``hash.seed_term``, whose cone
holds the CRC of ``SEED``. The cone copy then placed far more cells than in
run 25:

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - first form
     - second form
   * - changed registers
     - 33
     - 54
     - 35
   * - cone cells copied
     - 498
     - 617
     - 497
   * - taken from start cells
     - 217
     - 330
     - 242
   * - cells swept
     - 229
     - 351
     - 234
   * - nets touched by the patch
     - 832
     - 1,062
     - 852

The first form's route stood at 941 violations from its fifth iteration to
its thirtieth, after one DRT-1231 retry
(``lane_issue.request_data[468]``'s ``D``):

.. code-block:: text

   route_patch: 25061 keep-out boxes, 941 routing violations, 0 nets with a V1 cut in a keep-out, 0 nets without wires
   ERROR the route_patch route left 941 violations, 0 nets in a keep-out and 0 nets without wires

They were 405 end-of-line keep-out, 287 shorts, 99 end-of-line spacing, 80
cut spacing and 66 metal spacing markers, most of them at x = 240 to 270 um,
y = 20 to 50 um, where about 100 ECO cells stood in each 10 um square beside
the ``SEED`` flops, around nets of copied cells (``eco__33560_`` and others).

The second form (commit d2698ba) keeps the seed and address loads on every
quiet cycle of the drain and makes only the move to the clear wait for the
egress. No operation is accepted during the drain, so the earlier seed loads
are not seen at the ports. Only ``init.phase`` is added to the changed
registers. On the second form, the release 1.1 bench passed 16 of 16 with
``init_drain``, and ``grade-equal``, which compares the grade's RTL (the first
form) with release 1.1's at every port, passed ("every output equal in 110000
core and 12221 ring cycles").

The second form's ECO ran on run 28's release 1.0 database. Its cone copy
placed 497 cells and swept 234, close to run 25's, and its first route ended
with no violation after one DRT-1231 retry:

.. code-block:: text

   cones: 35 changed registers, 34 new registers, 1 new clock gates, 739 cells to copy, 298 cone inputs
   patch: 533 cells added, 234 removed, 852 nets touched, 319 wires removed
   route_patch: 25061 keep-out boxes, 0 routing violations, 0 nets with a V1 cut in a keep-out, 0 nets without wires
   round 1 repaired, 11 start cells given their master back: setup WNS 5.1 ps, hold WNS 12.0 ps, 0 pins over the slew limit, 0 over the capacitance limit

Its repair round met setup again only after SLVT swaps:

.. code-block:: text

   round 1 routed: setup WNS -91.2 ps, hold WNS 11.9 ps, 0 pins over the slew limit, 0 over the capacitance limit
   round 1, 63 cells to SLVT: setup WNS 5.5 ps, hold WNS 11.6 ps, 0 pins over the slew limit, 0 over the capacitance limit
   eco_3_route: done in 3672 s

``make eco-frozen`` wrote ``signoff/hje_eco.frozen.toml`` again (234 swept
cells in place of 229), and ``make eco-views-publish`` the models in
``views/eco``; the abstract is unchanged.

Release 1.1: sign-off
---------------------

``signoff run signoff/hje_eco.toml`` ran on the ECO's database with the
shift constraints of commit d2698ba. Every check that had reported within
the run's time passed but slack:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  slack        36 of 39 items passed
           fail setup/shift/SS: -3.4801 ns (at least 0), scan_en to node.node_gate.icg_split7/SE; 8 of 25274 endpoints miss, by 27.83 ns in all

With ``scan_en`` free at the port, its paths into the test enable of the
eight ``ring_clk`` copies of ``node.node_gate`` start at its ``core_clk``
budget of 4.0 ns and meet the 1.25 ns bound that ``hje_common.sdc`` sets
between the clocks for the register handshake. ``scan_en`` holds at 1
through a shift, so commit 0047e0e made those paths a false path in the
shift constraints of release 1.1 and the grade. ``signoff run --only
slack,sdc,constrained,exceptions`` on the same database then passed slack 39
of 39, and failed the crossing check:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: core_clk to ring_clk: no bound on the paths to node.node_gate.icg/SE, node.node_gate.icg_split1/SE and 6 more

A false path leaves the crossing without the bound that sign-off asks of
every crossing, and the 4.0 ns budget of ``scan_en`` does not fit the 1.25 ns
bound, so neither form signs off. A whole sign-off run with the false path
was started and stopped after its power check, when the false path was taken
out.

A trial of ``scan_en`` budgeted against ``ring_clk`` as well, with only its
``core_clk`` launch kept out of ``ring_clk``, moved the miss to the other
side (not committed):

.. code-block:: text

   fail setup/shift/SS: -3.3285 ns (at least 0), scan_en to slot_xbar.g_bank[0].bank.return_gate.icg_split18/SE; 1311 of 25274 endpoints miss, by 4276 ns in all

One ``scan_en`` port into both domains cannot meet the 1.25 ns bound with a
4.0 ns port budget in either direction. The false path also failed CI's
``signoff --early`` of the grade (``constrained``), so it was taken out
again, and the miss stands in ``signoff/pending`` as slack. The own checks (8 passed), the clock check
(277.3 to 309.9 ps, skew 32.6 ps at SS), the views check at SS, TT and FF and
its bad case passed on the ECO's database.

The 900 MHz grade
-----------------

The grade was built from synthesis at commit 8b5cd23, whose RTL holds the
first form of the mend. The second form leaves the grade's sources as they
were, since the grade's patch keeps the first form (``grade-equal`` above), so
every stage's digest stands.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - note
   * - synthesis
     -
     -
     - 47,648 cells (6,780 um2)
   * - detailed placement
     - +64.4
     - not judged
     - 48,498 cells
   * - clock tree, before and after repair
     - -166.6, +26.6
     - +9.3
     - 936 hold buffers
   * - global route, before and after repair
     - -26.3, -12.4
     - +0.5, +9.9
     -
   * - global route, routed again from scratch
     - +5.6
     - +6.0
     - 891,307 um, no overflow
   * - detailed route, extracted
     - -17.9
     - -2.8
     - 0 violations
   * - ECO stage, after 103 SLVT swaps, repair, a second route and 10 more swaps
     - +8.8
     - +7.3
     - 0 violations

The metal ECO stage found one net over the slew limit and 13 nets with a V1
cut in a clock gate's keep-out, routed 15 nets again, retried once after
DRT-1231 (``scan_en_tree_0_114_net``) and stood at 27 violations. Its first
violation retry took 277 keep-out boxes off and routed 24 nets afresh, and
stood at 27. Its second (commit 5f08392) destroyed the wires of all 55,769
signal nets and routed the block again on the same guides:

.. code-block:: text

   metal eco: violation retry 2, 0 keep-out boxes removed, wires of 55769 nets destroyed, routed again
   metal eco: 27 routing violations, 0 nets with a V1 cut in a keep-out after the route
   ERROR the metal ECO route left 27 violations and 0 nets in a keep-out

The report after the full route listed the same 27 markers at the same
coordinates as after the stage's first route: 14 shorts, 3 metal spacing, 6
end-of-line keep-out, 3 V1 cut spacing and one V5 cut spacing table marker.
Their nets include the gated clocks ``walk.g_context[5].walker.pred_clk_split2``
and ``walk.g_context[0].walker.pred_clk_split4``, three clock leaf nets of
trunk 10, and ``net12127``, the net that the stage's slew repair made, which
takes part in four shorts between x = 199 and 279 um. Since a full detailed
route on the same guides met them again, the guides of the stage's
incremental global route hold them. The stage's retry now routes globally
from scratch before the detailed route (commit f7e32aa). That version was
started from the ECO stage's database and stopped during its first route,
so that release 1.1's ECO and CI had the cores before the end of the run.
It has not been judged.

Still open
----------

* The bound of ``scan_en`` into the ``ring_clk`` clock gates in mode
  ``shift`` (``signoff/pending``), then release 1.1's whole sign-off and
  ``--release``.
* The grade's metal ECO stage with its new retry, then its final database,
  views, sign-off and own checks.
* CI took 2,063 s at 482d8d3 with release 1.1's ECO and sign-off running
  beside it, and 1,917 s at a4f8681 alone ("ci: 10 passed, 0 failed"), over
  the aim of 20 minutes since release 1.1's coverage and mutants were added.
