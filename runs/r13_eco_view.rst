Run 21: the ECO stage's view of timing, and a slew margin for repair
=====================================================================

In run 13a the ECO stage read setup at -28.4 ps on its own extraction, and
its ``repair_timing -setup`` then printed "No setup violations found". Run 13a's
database no longer exists, so run 21 replayed the stage on run 14's routed
database (``6_route.odb`` with ``6_2_eco_in.spef``) at two threads, stopping
every copy before detailed routing. It also compared the slews that the repair
stages see with the extracted ones. The changes were kept as a patch until
commit c418525 put them into the flow; run 23 routed them (run record
"Run 23").

Cause
-----

``repair_timing`` times the design as the stage's own report does. It took the
same worst endpoint (-10.2 ps at ``egress.entry[408]/D``), every endpoint under
the margin, and clock-gate enables too, and neither ``remove_fillers`` nor
``global_route -start_incremental`` dropped the SPEF. What differs is the
``repair_design`` call between them. After the incremental global route starts,
nothing estimates wiring (EST-0027), so the nets that ``repair_design`` makes
read no wire at all. On run 14's route it buffered 29 nets, among them
``wire15693`` (BUFx24, 45 loads, 0.00 fF of wire), and the worst slack through
those drivers rose by up to 134 ps (``_48994_/Y`` from +11.2 to +105.2 ps).
With placement estimates on the same nets they read at most 61 ps less.
Run 13a's worst path had 267 ps of wire delay into ``place3990`` (25 loads), a
net that ``repair_design`` would buffer, after which the path would read above
the 5 ps margin. That fits the record, but the net itself could not be checked.

The replay found a second difference from sign-off. The port budgets count
from the register nearest the mean clock arrival, which is chosen as the SDC
is read, and the stage read the SDC before any parasitics. On run 14's final
database with its SPEF:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - SDC read first
     - SDC read after the SPEF
     - sign-off, run 14
   * - setup, SS
     - +16.8
     - +16.8
     - +16.8
   * - setup, FF
     - +294.6
     - +283.5
     - +282.6
   * - hold, FF
     - +7.5
     - +7.5
     - +7.5
   * - setup from the inputs / to the outputs, SS
     - +62.4 / +128.4
     - +49.7 / +141.1
     - not reported

Change
------

- The SDC is read after the first extraction's SPEF.
- The wires are removed after ``remove_fillers``, ahead of the incremental
  global route, and ``est::set_parasitics_src placement`` gives the nets that
  repair changes placement estimates, while every other net keeps its SPEF.
  On a routed database ``repair_timing`` otherwise builds its estimates from
  the global routes and stopped at RSZ-0074.
- If ``repair_timing -setup`` changes no cell while setup is below zero on the
  extraction or in its own view, the stage stops with an error.
- ``repair_design`` gets REPAIR_SLEW_MARGIN and REPAIR_CAP_MARGIN (20% each) in
  the repair, clock-tree, global-route and ECO stages.

The bad case ``make eco-check-bad`` marks every cell and signal net
``dont_touch`` (``tests/cases/eco_frozen.tcl``) and runs the stage with no
swaps. It failed as it should::

  routed: setup WNS -10.2 ps, hold WNS 3.2 ps, 0 routing violations
  eco repair: setup WNS -10.2 ps
  ERROR repair_timing changed nothing, with setup WNS -10.2 ps extracted and -10.2 ps in its own view

On the real route the patched stage repaired setup from -10.2 to +6.0 ps with
1,074 hold buffers, and stopped there, as it was told to.

Slew margin
-----------

Extracted slews ran above the global-route estimates of the same pins by a
median of 4 to 7% and by 19 to 25% at the 90th percentile (pins estimated at
150 to 320 ps, SS, limit 320 ps). Capacitance ran 22% above at the 90th
percentile on nets of 10 to 40 fF. A margin of 20% covers the 90th percentile
of both. The global-route stage run from run 14's ``5_cts.odb`` at margins of 0
and 20%:

.. list-table::
   :header-rows: 1

   * - figure
     - margin 0
     - margin 20%
   * - nets buffered by repair_design
     - 135 (219 buffers)
     - 258 (442 buffers)
   * - setup WNS / TNS at the end (ps)
     - -28.0 / -28.0
     - -30.0 / -58.5
   * - worst slew (ps), pins over 320, within 5%, within 10%
     - 432.8, 8, 48, 103
     - 410.4, 19, 26, 34
   * - design area with macros (um2)
     - 23,579
     - 23,620

The margin removes two thirds of the pins within 10% of the limit, but more
pins end over it, because the stage's last detailed placement and incremental
route come after its last ``repair_design``.

Left unchecked
--------------

- Nothing after the ECO stage's ``detailed_placement`` was run with the patch,
  nor any detailed route, extraction or sign-off with the margin.
- The metal ECO, swap and final stages still read the SDC before the SPEF, so
  ``reports/final.txt`` gives FF setup 294.6 ps against sign-off's 282.6 ps.
- A ``repair_design`` after the global-route stage's last legalisation, for
  the pins that end over the limit, was not tried.
- SRAM data inputs read up to 1,726 ps of slew with no limit reported; it was
  not looked into.
