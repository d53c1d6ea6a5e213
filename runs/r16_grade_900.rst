Runs 26 and 27: the 900 MHz grade
=================================

Release 2.0 runs ``core_clk`` at 1.111 ns with release 1.1's function,
outline and pins (plan, section 900 MHz grade). Run 26 is the trials at
placement, the clock tree and global route on the release's RTL with the lane
gate change. Run 27 is ``make signoff`` from a clean checkout, which builds
release 1.0, release 1.1 and the grade in one build folder. It was started at
commit e42332a and went on at 6ee8b65 for the grade (see Run 27 below).

Paths to mend
-------------

``make g900-endpoints`` timed release 1.1's final database (run 25) at SS
with its extracted parasitics under ``constraints/hje_900_func.sdc``:

.. code-block:: text

   endpoints below 0 ps: 1079, worst -119.1 ps
   pair walk -> lane_issue                    36 endpoints, worst   -119.1 ps
   pair return_word -> walk                  281 endpoints, worst   -106.5 ps
   pair egress -> egress                     500 endpoints, worst   -104.7 ps
   pair egress -> res_tdata                   88 endpoints, worst   -103.0 ps
   pair op_tvalid -> hash                     95 endpoints, worst    -51.4 ps

390 of the 1,079 endpoints are clock gate enables. The worst path, from
``walk.g_context[0].walker.slot_request`` to
``lane_issue.g_lane[0].lane_gate.icg_split34/ENA``, spends 752 ps from the
launching register's output through the arbiter and the bank conflict and
210 ps in the enable's buffer tree, and its gate is clocked 95 ps before the
launching register. The arbiters' priority chains were mapped as ripples: the
path from ``busy`` to a context's ``pred_gate`` passes eight ``AND2`` and
``AND3`` cells in a row.

Run 26: trials
--------------

Both trials used release 1.1's RTL with the lane gate's enable taken from the
lane's requests, in build folders of their own, at four threads.

.. list-table::
   :header-rows: 1

   * - trial
     - synthesis
     - cells after synthesis
     - placed WNS (ps)
     - SLVT cells placed
     - clock tree, before and after repair (ps)
     - global route, before and after repair (ps)
   * - 26a
     - release's ABC script
     - 50,582
     - +52.9
     - 671
     - not run
     - not run
   * - 26b
     - speed script
     - 47,224
     - +61.7
     - 11
     - -163.4, +49.1
     - -32.7, +48.6 (no overflow)

Placed figures use ideal clocks and placement parasitics. After the tree,
trial 26b's worst endpoint before repair was a context's ``pred_gate`` enable,
whose gate was clocked at 218.9 ps against 329.3 ps at the launching
``return_word`` register. Repair then met every path with sizing and 106
buffers. The speed script became the grade's synthesis setting.

Run 27
------

Run 27 is ``make signoff`` in a fresh clone, with ``build`` linked to an empty
folder under /var/cache, ``env -i`` and an empty home, at the pinned thread
counts (four, seven for routing), with ``SIGNOFF_ARGS=--record``. It started
at 03:54 and built release 1.0 and the grade side by side.

Release 1.0's databases from ``1_synth.v`` to ``6_final.odb`` are equal bit
for bit to run 25's, and so is the ECO's ``6_final.odb``. Release 1.0's GDS
has the same size and differs in 834 bytes, the first of them the library's
date stamp. The releases' steps of ``scripts/signoff.sh`` then ran:

.. code-block:: text

   05:58:37 6_final_gds: done in 15 s
   06:18:45 SIGNOFF PASS hje: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   06:25:14 signoff: own-checks passed      (8 passed, reset-step among them)
   06:28:50 signoff: views-check-bad passed
   07:15:52 signoff: eco passed
   07:39:41 SIGNOFF PASS hje-eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   07:43:30 signoff: eco-own-checks passed

``--record`` left ``runs/signoff.csv`` unchanged. The script was stopped at
07:45, during release 1.1's views check, so that its grade steps would not
start a second build of the grade in the folder where the third grade's
metal ECO stage was running. The views check ended by itself ("every port
edge within 3 ps" at SS, TT and FF), and ``make eco-views-check-bad`` was
then run by hand in the clone and passed.

The grade took three attempts in the same build folder. Each later attempt
ran ``make g900-gds`` in the clone, fast-forwarded to the commit named, with
``env -i`` and the same home, while the releases' stages went on.

First grade (commit e42332a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL patch also opened the context and egress gates on wider conditions
from flops, with the key compare, the load, the arbiter's push and
``res_tready`` moved into hold multiplexers in front of the flops.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - note
   * - detailed placement (ideal clocks)
     - +52.5
     - worst ``return_word`` to the predecessor registers' hold multiplexer
   * - clock tree, before and after repair
     - -23.4, +50.3
     - +2.8 after hold repair (974 buffers) and legalization
   * - global route, before and after repair
     - -132.6, -115.7
     - no overflow
   * - the same placement, routed again from scratch
     - +18.0
     - ``global_route`` on ``6_1_groute.odb`` in a separate session

The stage's own figure after repair comes from the guides of the incremental
route of the repairs, which detailed routing would have followed. The route
was stopped 80 s into detailed routing. The grade's global route stage now
routes once more from scratch (``g900/6_1_groute.tcl``).

``grade-equal`` on this RTL found that the egress output register held the
last beat through a core reset where release 1.1's loaded the empty beat:
26,360 samples of ``res_tdata`` and ``res_tlast`` differed, none on a valid
beat, and the four-state reset check failed with "res_tlast is x".

Second grade (commit 6ee8b65)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold multiplexers loaded in reset as the held-open gates had. After the
clock tree, setup read -40.5 ps before repair, +50.1 ps after it and +21.1
ps after hold repair and legalization. The first global route then read
-278.0 ps of setup and -25.3 ps of hold, with 1,013,546 um of wire for 61,330
nets against trial 26b's 853,470 um for 54,213, though without overflow. The
selects of the hold multiplexers drove up to 516 flops each, where the
enables had driven a few gate copies. The first grade's clock tree database
had held 58,453 cells, 5,490 more than trial 26b's. The run was stopped during the global
route stage, and the context and egress gates went back to release 1.1's
enables.

Third grade (commit 4372a78)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context and egress gates keep release 1.1's enables, so the RTL differs
from release 1.1's in the lane gate's enable and the ingress main entry's load
alone. Synthesis gave 47,509 cells (6,778 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - note
   * - clock tree, before and after repair
     - -214.2, +50.0
     - +10.0
     - worst before repair a context's ``pred_gate`` enable; +28.9 after hold
       repair (246 buffers) and legalization
   * - global route, before repair
     - -37.3
     - +3.3
     - 853,470 um in trial 26b, 868,300 um here after repair, no overflow
   * - global route, repaired (incremental guides)
     - +49.1
     - +10.0
     -
   * - global route, routed again from scratch
     - -59.0
     - +8.7
     - TNS -515.3 ps; these guides were used
   * - detailed route, extracted
     - -78.3
     - -4.0
     - 0 violations after 8 iterations
   * - ECO stage, after 269 SLVT swaps and its repair
     - +6.8
     - -4.0
     -
   * - ECO stage, routed again and extracted
     - +1.3
     - +9.0
     -
   * - ECO stage, after 7 more SLVT swaps
     - +7.3
     - +9.0
     - 
   * - metal ECO stage, first version
     - 
     - 
     - 1 net over the slew limit and 17 nets with a V1 cut in a clock gate's
       keep-out; the route stopped at DRT-1231 on
       ``slot_xbar.g_bank[3].bank.macro_wdata[69]``'s ``SE``, was retried
       after the wires of ``scan_en_tree_0_257_net`` were destroyed, and
       then stood at 27 violations for 25 iterations

On the grade, the full global route after the repairs read 108 ps worse than
the incremental guides, where on the first grade it had read 134 ps better.
Neither estimate is the closer one in both cases, and the second full route
is kept because the grade's detailed route and ECO stage met setup from it.

The 27 violations of the metal ECO stage lay between the 18 rerouted nets
and clock wires that the router kept (``clknet_leaf_9_core_clk_trunk_7_net``,
``egress.g_entry[0].entry_gate.gated_clk`` and others), on M2 to M6. The
stage stopped without writing its database. The grade's metal ECO stage
(``g900/6_2_metal.tcl``, the release's with one addition) now destroys the
wires of every net that the route's report names and routes again, up to
``ROUTE_RETRIES`` times. This was the first retried route after DRT-1231 seen
to finish.

Run again from the ECO stage's database (commit f180420), the stage met the
same DRT-1231, retried it, and stood at the same 27 violations. Its first
violation retry routed the 18 named nets afresh and came back to 27. The
retry was then made to take the V1 keep-out off the micron around each
violation as well (commit d926b10), and the stage was run once more:

.. code-block:: text

   metal eco: 1 nets over the slew limit, 24282 V1 keep-out boxes, 17 nets with a V1 cut in a keep-out
   route retry 1: DRT-1231 at 1 pins, wires of scan_en_tree_0_257_net destroyed, routed again
   metal eco: violation retry 1, 224 keep-out boxes removed, wires of 18 nets destroyed, routed again
   metal eco: violation retry 2, 0 keep-out boxes removed, wires of 18 nets destroyed, routed again
   metal eco: 27 routing violations, 0 nets with a V1 cut in a keep-out after the route
   ERROR the metal ECO route left 27 violations and 0 nets in a keep-out

Each retry ended at 27 violations, in 12 places on M2 to M6. After the first
violation retry they were 14 shorts, 9 end-of-line keep-out, one each of
cut short, cut spacing, end-of-line spacing and metal spacing, between 18
signal and clock nets (among them ``net4550``, ``scan_en_tree_0_1_net``,
``egress.g_entry[0].entry_gate.gated_clk`` and five clock leaf nets), at
about (11.9, 25.7), (91.8, 45.0), (273.0, 115.8) and (155.4, 19.3) um among
others. Every retry destroyed the wires of all 18 before routing them again. The
keep-out is therefore not their cause. The full detailed route of the same
cells had ended with none, so the router needs room that only wires it does
not touch can give. The stage did not write its database, and the grade has
no final database, GDS or views yet.

Still open
----------

* The grade's metal ECO stage does not end clean. A next attempt can take
  the wires of every net within a few microns of each violation off as
  well, or leave the V1 keep-out conflicts to the detailed route of the full
  design with the keep-out in place. Neither was tried.
* Swap, final database, GDS, views (``views/g900``), ``signoff run
  signoff/hje_900.toml``, the own checks on the grade's layout (clock check,
  scan shift, Vt mix, views check, each with its bad case) and ``--release``
  have not run on the grade.
* The global router's estimates after repair disagree by 108 and 134 ps in
  opposite directions on two grades.
* Run 27's releases were signed off again in this run, but the script was
  stopped before its grade steps, so the run's own summary line ("signoff: N
  passed, M failed") was not printed.
