Runs 13a and 13b: test enable trees, smaller gate clusters, swaps after the last route
======================================================================================

Run 12b's sign-off left slack, electrical and clocks open, and the insertion
check of ``make clock-check`` failed. Runs 13a and 13b took the same changes
from the clock-tree stage on, with run 12b's placement, and differ in two
clock settings only. They ran side by side at four threads a stage and seven
in routing.

Changes
-------

- ``scan_en`` had a chain of BUFx24 repair buffers whose last nets spanned up
  to 60 um with 50 to 80 loads. Routed on M2 and M3 they reached 0.476 ns of
  slew at SS, and the clock gates that the tree stage split off were the
  farthest loads. The clock-tree stage now removes every buffer behind
  ``scan_en`` and ``scan_mode`` once the gates are split, and builds each tree
  by location: leaves of at most 24 loads within 30 um under a BUFx6f, then
  groups of at most 8 buffers, each level twice as wide, up to one root buffer
  (flow/enable_tree.tcl). repair_design then buffers the upper nets with both
  ports free (4dd3ead).
- A clock gate is split into copies of at most 16 flops within 24 um (was 24
  flops in 40 um). Run 12b's slowest clock pins, at 72.4 ps at TT, hung on a
  24-flop leaf 37 um across.
- The trunk's rule keeps double spacing. Its width, CLOCK_TRUNK_WIDTH, is
  either the minimum or a width from the technology's width table, so the
  ECO stage no longer changes the rule and routes the trunk again.
- CLOCK_BALANCE_ROUNDING sets how a leaf's stage count is rounded (4a4541f).
- The ECO stage extracts again after its second detailed route and swaps
  cells once more. It also runs repair_timing for setup when the swaps leave
  a miss (8c10265), and its hold margin is 12 ps (was 8).
- A new stage, 6_3_swap, extracts the ECO database on its own. It swaps LVT
  to SLVT on setup misses and on the drivers of nets over the slew limit, and
  SLVT back to LVT on hold misses where setup keeps 30 ps. No wire moves
  (9bfc36a).

.. list-table::
   :header-rows: 1

   * - setting
     - run 13a
     - run 13b
   * - CLOCK_TRUNK_WIDTH
     - 0.16 um
     - 0 (the minimum, 0.032 um)
   * - CLOCK_BALANCE_ROUNDING
     - 0.5 (nearest stage)
     - 0 (never past the latest leaf)

Run 13b's settings are now the defaults (c467f1f). Its stages ran as follows:

- clock-tree and routing stages: commit 4a4541f, with both settings given
  on make's command line;
- ECO stage: 8c10265;
- 6_3_swap and later stages: 9bfc36a.

Run 13a ran as follows:

- clock-tree and routing stages: commit 4dd3ead;
- ECO stage: 8c10265;
- 6_3_swap and later stages: 9bfc36a.

Clock-tree stage
----------------

Both runs, as logged:

::

    clock gates: 1316 after the split
    enable tree scan_en: 209 repair buffers removed, buffers per level from the leaves: 520 73 17 3 1
    enable tree scan_mode: 1 repair buffers removed, buffers per level from the leaves: 2 2 1
    [INFO RSZ-0038] Inserted 212 buffers in 88 nets.
    clock balance: taps up to 214.8 ps, 31 delay buffers ahead of the taps

The leaf balance on placement parasitics:

::

    13a  clock balance pass 1: latest leaf 348.2 ps, 1336 leaves delayed
    13a  clock balance pass 2: latest leaf 350.9 ps, 1018 leaves delayed
    13a  clock balance pass 3: latest leaf 355.1 ps, 540 leaves delayed
    13b  clock balance pass 1: latest leaf 348.2 ps, 1134 leaves delayed
    13b  clock balance pass 2: latest leaf 348.2 ps, 465 leaves delayed
    13b  clock balance pass 3: latest leaf 348.2 ps, 29 leaves delayed

With rounding to the nearest stage, a leaf rounded up passes the latest
one, and the next pass balances every other leaf up to it.

Routing and ECO
---------------

.. list-table::
   :header-rows: 1

   * - step
     - run 13a
     - run 13b
   * - global route, before and after repair (setup)
     - -68.4 ps, then -138.8 ps; hold +3.6 ps; 0 overflow
     - -166.4 ps, then -28.0 ps; hold +9.1 ps; 0 overflow
   * - detailed route
     - 0 violations, 57 minutes
     - 0 violations, 59 minutes
   * - ECO, on its extraction of the route
     - setup -163.8 ps, hold +1.3 ps
     - setup -10.2 ps, hold +3.2 ps
   * - ECO swaps
     - 727 cells to SLVT, setup -28.4 ps
     - 137 cells to SLVT, setup +9.5 ps
   * - ECO repair
     - 34 buffers on 42 nets, 1,267 hold buffers
     - 24 buffers on 29 nets, 1,099 hold buffers
   * - second route, extracted
     - setup -3.4 ps, hold +6.5 ps
     - setup -4.6 ps, hold +8.5 ps
   * - swaps after it
     - 50 cells, setup +11.0 ps
     - 34 cells, setup +12.0 ps
   * - 6_3_swap, slew
     - 42 pins over, 9 drivers swapped, 22 left
     - 25 pins over, 6 drivers swapped, 20 left

Run 13a's worst routed path before the swaps (egress.locked to
egress.entry[408], -163.8 ps) lost most of its time in wires:

- 267 ps into place3990 (BUFx5, 25 loads);
- 222 ps into place3779 (BUFx10).

Its repair_timing for setup in the ECO stage reported "No setup violations
found" with setup at -28.4 ps, so it did nothing. That was not looked into
further. The second route left setup 25 ps better.

In both runs repair_design, working on global-route parasitics, left
long nets that break the slew limit once routed and extracted. The SLVT
drivers that 6_3_swap gives them mend only a few.

Final figures
-------------

The final stage (its own extraction) read:

- run 13a: setup +11.0 ps at SS, hold +6.5 ps at FF;
- run 13b: setup +12.0 ps at SS, hold +8.5 ps at FF, hold +26.2 ps at SS.

``make clock-check``:

::

    13a  core_clk ss: 10241 registers, latency 331.0 to 365.7 ps, mean 351.1, skew 34.6 ps
    13a  FAIL insertion delay 365.7 ps is over 350.0 ps
    13a  core_clk ff: 10241 registers, latency 217.4 to 256.7 ps, mean 240.2, skew 39.3 ps
    13b  core_clk ss: 10241 registers, latency 316.3 to 354.2 ps, mean 332.2, skew 37.9 ps
    13b  FAIL insertion delay 354.2 ps is over 350.0 ps
    13b  core_clk ff: 10241 registers, latency 207.4 to 248.5 ps, mean 226.5, skew 41.1 ps

The wider trunk of run 13a did not lower the insertion delay. Run 13a also
delayed 2,894 leaves against 1,628 in run 13b, and had the creep shown above.
These two runs therefore do not separate the trunk's share from the
rounding's.

``signoff run signoff/hje.toml -j 6`` ran on each run in an output folder of
its own, with run 12b's pending list, so slack and clocks failed there only
on their pending rows:

.. list-table::
   :header-rows: 1

   * - check
     - run 12b
     - run 13a
     - run 13b
   * - slack
     - setup -5.3 ps, hold -3.1 ps
     - passes; setup +11.0 ps, hold +3.4 ps
     - passes; setup +12.0 ps, hold +8.5 ps
   * - clocks
     - 25 pins at up to 72.4 ps at TT
     - passes, 55.0 ps
     - passes, 59.4 ps
   * - electrical
     - 217 pins over at SS, 0.476 ns
     - 22 pins over at SS, 0.377 ns
     - 15 pins over at SS, 0.340 ns
   * - drc
     - 0 markers in the sampled windows
     - 2 V1.S.2
     - 2 V1.S.2 at (200.45, 34.19) and (232.69, 9.89)
   * - ir
     - 2.22% VDD, 2.39% VSS
     - 2.05% VDD, 2.16% VSS
     - 1.94% VDD, 2.39% VSS
   * - power
     - 94.4 mW
     - 98.0 mW
     - 96.2 mW
   * - cell area
     - 9,530 um2
     - 10,302 um2
     - 9,818 um2

Every other check passed in both runs. Run 13b's 15 pins over the limit lie
on four nets, and every driver is already SLVT:

- three single-load nets of 100 to 115 um behind placement repair buffers
  (place6891, place6842, _49488_);
- one 51-load net under place3953, 29 by 28 um.

V1.S.2 is the deck's corner-to-corner spacing of two V1 cuts with M2
end-caps. The router does not know it, and reported 0 violations. Run 12a
had two such markers too.

``make -C tests all DB=build/hje/6_final.odb`` on run 13b passed, each with
its bad case:

- scan shift of 783 bits through each of the 16 chains;
- the four-state reset check;
- Vt mix, SLVT 4.692% of 62,385 cells.

Run 13b, sign-off of record
---------------------------

With the pending list of c467f1f, ``signoff run signoff/hje.toml -j 10
--record`` on run 13b rewrote runs/signoff.csv and ended:

::

    OPEN  electrical   7 of 13 items passed, 642 s
    PASS  slack        39 of 39 items passed, 643 s
    OPEN  drc          3 of 4 items passed, 1175 s
    SIGNOFF OPEN hje (not signed off): 26 passed; open: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical also lists 14 pins over at TT (worst 0.338 ns at _54134_/A2) and 17
at FF (0.353 ns), on the same nets.

Left open
---------

- The slew misses need buffering and a route. The next change is
  repair_design with a slew margin on global-route parasitics, since nets
  that it left within the limit came out up to 18% over it once routed. A
  metal ECO stage for single nets would also serve.
- The V1.S.2 markers need those nets rerouted.
- Insertion is 4.2 ps over 350 ps. The trunk takes about 190 ps to reach the
  west end of the spine.
- The return stations still sit up to 269 um from their banks
  (doc/bus_plan.rst).
- The DRC deck ran on 87 of the die's 435 windows only.
