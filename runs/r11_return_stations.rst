Run 19: return stations fenced at the channel feet
==================================================

The bus plan of run 14 showed the slot return stations (``slot_xbar.bank_word``)
up to 269 um from their banks, where the plan put them at the channel feet.
Run 19 queried run 14's final database and then tried two fences, both on
run 14's databases with the flow of commit 9ec3af4 at two threads. Neither
fence went further than global route, and neither is in the flow.

Cause
-----

Each station drives one inverter, which feeds the AO22 and AO221 chain of both
lanes' muxes, and the station sits on that inverter. The bank's read pins are
47 to 84 um up each macro's west edge, the channels hold no rows, and the lane
return registers sit near x = 206 um, y = 33 um. The timing-driven placer
therefore trades the segment with slack for the one without:

.. list-table::
   :header-rows: 1

   * - bank
     - distance to the foot, mean / max (um)
     - bank to station, worst slack (ps)
     - station to return register, worst slack (ps)
   * - 0
     - 55 / 153
     - 881
     - 309
   * - 1
     - 54 / 180
     - 811
     - 330
   * - 2
     - 29 / 56
     - 895
     - 539
   * - 3
     - 55 / 220
     - 810
     - 440
   * - 4
     - 73 / 188
     - 826
     - 797
   * - 5
     - 66 / 164
     - 880
     - 859
   * - 6
     - 57 / 139
     - 886
     - 853
   * - 7
     - 47 / 117
     - 870
     - 829

Figures are at SS with run 14's ``6_final.spef``. 245 of the 1,024 stations
took free rows at their pin's height, west of the head columns or east of S7.

Fences
------

Each bank got an exclusive region of 14 x 5.4 um at its channel foot, sized
for a density of 0.62, with the stations matched by name pattern.

- Fenced during global placement, the placer reported divergence in one region
  and stopped at 0.64 overflow outside the fences, with 2,779 other cells left
  inside them. Detailed placement needed 100 um of displacement, wirelength
  rose from 485,671 to 865,171 um, and the clock-tree stage's legalisation then
  failed on 24 cells (DPL-0036).
- Fenced after global placement, with the stations moved in, the run went
  through placement, clock tree and global route:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 14
     - fenced
   * - setup WNS / TNS after repair (ps)
     - -28.0 / -28.0
     - -44.9 / -280.4
   * - bank to station, longest net, repeaters, slack
     - 270.6 um, 3, 813.7 ps
     - 137.4 um, 3, 889.4 ps
   * - station to lane 0 register, mean length, buffers, slack
     - 21.1 um, 273, 272.2 ps
     - 36.4 um, 608, 132.8 ps
   * - station to lane 1 register, buffers, slack
     - 265, 319.9 ps
     - 599, 151.8 ps
   * - wirelength
     - 892,477 um
     - 937,123 um
   * - cell area
     - 9,815 um2
     - 9,320 um2

The fence shortens the segment that has 800 ps to spare and costs 139 ps at
global route (199 ps at detailed placement) on the one that has the least, with about 670 more buffers there. The plan
was changed instead (Jigsaw-HJE implementation plan, section Floorplan): the
return stations are placed for timing, and are moved to the feet only together
with the lane muxes and the lane return registers.

Bus plan script
---------------

``make bus-plan`` now takes ``BUS_PLAN_DB``, ``BUS_PLAN_SPEF`` and
``BUS_PLAN_DOC`` from the command line and reads the given SPEF instead of
extracting again. On run 14's final database it reproduced every committed
slack. It also gained the segments from the lane return registers to the
contexts (28.6 and 31.4 ps on run 14) and from the context beat to the egress
queue (543.4 ps).

Left unchecked
--------------

- A fence that takes the lane muxes and return registers with the stations was
  not tried.
- The fenced run's -44.9 ps path (``egress.locked`` to ``egress.entry``, which
  the fence does not touch) was not analysed, and no fenced run was routed.
- The repeater column of the bus plan counts the inverters that follow the
  stations' inverting outputs, and each row merges the eight banks.
