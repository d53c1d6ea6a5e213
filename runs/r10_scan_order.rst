Run 17: scan chains in clock tree order, to global route
=========================================================

Run 14 carried 8,229 hold buffers on its final database, most of them on
scan paths. Run 17 keeps run 14's database up to ``4_3_dplace.odb`` (every
digest unchanged) and runs the changed ``5_cts`` and ``6_1_groute`` stages of
commit cb5f737 on it, without the name-order change of cb0b22b. Detailed
routing and the later stages were not run in this run; run 18 (run record
"Clean rebuilds") took the change through to sign-off.

Cause
-----

``make scan-report`` traced every hop of run 14's ``5_cts.odb`` from a
flop's QN to the next flop's SI, in the functional mode on placement
parasitics. Of the 10,384 hops between flops, 8,716 go from one clock leaf
to another and 7,594 from one clock gate to another, since the chains follow
placement stripes and the 1,418 leaves are compact clusters of at most 30
flops. Every one of the 5,551 hold buffers on these hops sits on a hop
between leaves. None sits on the 1,668 hops within a leaf.

The mean clock arrivals at the two ends differ little: 8,475 hops lie
within 5 ps at FF and none beyond 15 ps. What the hold check pays for is the
early and late derate on the clock paths below the deepest net that the two
flops share, which pessimism removal cannot take back::

  hold skew at FF, late capture minus early launch less pessimism removal (ps): hops, same leaf, with hold buffers, hold buffers
    -10 to    0:    415    306      0      0
      0 to   10:   5120   1362    590    591
     10 to   20:   3831      0   3027   3152
     20 to   30:    829      0    801   1348
     30 to   40:    189      0    187    460

Fix
---

``5_cts`` takes the chains apart before its first repair, removing the 33
buffers that served only scan inputs, and stitches them again once the tree
and the macro taps stand, before timing repair. The flops are listed by a
walk down the tree from each clock port, latest branch first, and each leaf
is walked from flop to nearest flop. The core walk is cut into 15 runs of
682 or 683 flops, which go to the core chains west to east. The ``ring_clk``
chain keeps its 161 flops. ``repair_design`` then runs on the new nets
(6 buffers on 3 nets). The stitch must happen before the stage's first
repair, because cells destroyed after it left the resizer with stale pins
and ``repair_design`` crashed (signal 11 in ``RepairDesign::repairDriver``).

After the change, 1,419 hops cross leaves, about one for each leaf, and 164
of them carry 173 hold buffers at global route.

Results
-------

Hold buffers, cells and area were counted on each database by
``make scan-report``, and shift hold by the same report with
``SCAN_MODE=shift`` on placement parasitics. The other slack figures come
from the stage logs. Power
was taken by a probe outside the repository: ``report_power`` at TT on
placement parasitics, with the activity of ``+test=workload`` simulated on
the same database's netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14, 5_cts
     - this run, 5_cts
     - run 14, 6_1_groute
     - this run, 6_1_groute
   * - hold buffers on scan paths
     - 5,623
     - 202
     - 6,219
     - 259
   * - hold buffers in the block
     - 6,275
     - 897
     - 7,130
     - 1,162
   * - cells (no macros or tap cells)
     - 60,180
     - 54,767
     - 61,262
     - 55,198
   * - cell area (um2)
     - 9,622.6
     - 9,228.2
     - 9,734.8
     - 9,287.2
   * - setup WNS, func, SS (ps)
     - +47.0
     - +51.1
     - -28.0
     - -2.3
   * - hold WNS, func (ps)
     - +9.5
     - +9.1
     - +9.1
     - +9.5
   * - hold WNS, shift, FF (ps)
     - +10.0
     - +10.4
     - +10.0
     - +10.4
   * - power, workload, TT (mW)
     - not run
     - not run
     - 68.5
     - 68.4

The hold buffers draw 0.376 mW in run 14's ``6_1_groute.odb`` and 0.202 mW
here. The scan shift test passes on this run's ``6_1_groute.odb`` (chains
of 682 and 683 flops, and 161 on chain 15), and the workload bench passes on
its netlist.

Left unchecked
--------------

- Run 14's ``6_1_groute`` log reports one hold buffer inserted (RSZ-0032,
  after RSZ-0064), but its database holds 855 more ``hold*`` cells than its
  ``5_cts.odb``. The table counts the databases.
- In shift mode the STA passes no rising edge through the clock gates
  (``scan_en`` held high), so 8,046 of the 10,400 scan flops have no clock
  there, and the shift hold WNS covers only the others. Shift paths are
  timed in the functional mode, where the flow repairs them.
- The routed stages, the ECO stage's hold repair (1,099 buffers in run 14)
  and sign-off were not run in this run.
