Runs 20 and 22: fewer clock stages, to global route
===================================================

Run 14's clock passed its insertion limit by 1.0 ps (349.0 ps at SS against
350 ps) and its clock slew by 0.6 ps (59.4 ps at TT against 60 ps). Run 20
traced the clock paths of run 14's final database with its extraction, changed
the clock-tree stage, and ran ``5_cts`` and ``6_1_groute`` on run 14's placed
database at four threads. The change was kept as a patch until commit c418525
put it into the flow; run 23 routed it (run record "Run 23").

Where the delay goes
--------------------

Latest register at SS, ``egress.entry[313]``, with run 14's ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - stage
     - wire / cell (ps)
     - arrival (ps)
   * - port to ``core_clk_trunk_1``
     - 4.1 / 16.8
     - 20.9
   * - ``trunk_2``, 49 um up
     - 3.8 / 16.9
     - 41.6
   * - ``trunk_3``, start of the spine
     - 3.6 / 19.8
     - 65.0
   * - ``trunk_4`` to ``trunk_7``, 64 um spans
     - 55.9 / 88.7
     - 209.4
   * - tap buffer ``trunk_15``, 12 um from ``trunk_7``
     - 1.1 / 20.1
     - 230.5
   * - root buffer of the tree builder
     - 3.4 / 20.6
     - 254.5
   * - tree level 1
     - 4.8 / 23.5
     - 282.9
   * - leaf buffer
     - 8.4 / 29.8
     - 321.1
   * - clock gate ICGx8DC, SLVT
     - 4.5 / 21.2
     - 346.8
   * - wire to the flop
     - 2.2
     - 349.0

The earliest register (312.4 ps, ``slot_xbar.bank_word[516]``) sits near the
clock pin behind seven tap delay buffers of about 13 ps each. The 1% latest
registers all sit under the west tap with no balance buffer, so the maximum is
set by the west path's stages, not by the balance. The worst clock slew at TT,
59.44 ps at ``freelist.queue[22]/CLK``, is on a leaf of 30 flops spread over
91 um, twice its cluster diameter.

Change
------

- The spine ends at the west tap without a repeater of its own.
- The tree builder's 16 root buffers below the taps are removed, and their
  drivers take their loads.
- Leaves wider than the cluster diameter are split like the clock gates, with
  a copy of the leaf buffer for each part (14 added).
- Each macro's clock buffer is fed by a buffer beside the driver of its tree
  net, no further than MACRO_CLOCK_FEED_SPAN (80 um). Without the limit the
  feed of ``head.g_bank[0]`` ran 176 um and reached 172 ps of slew at TT.
- The clock gates are built in SLVT (CLOCK_GATE_CELL), so the balance sees
  the delay of the routed swap.

Results
-------

Figures come from one probe script outside the repository, run the same way
on both databases, with the estimated parasitics of each stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14, 5_cts
     - run 20, 5_cts
     - run 14, 6_1_groute
     - run 20, 6_1_groute
   * - insertion at SS, min to max (skew), ps
     - 327.8 to 360.1 (32.3)
     - 293.6 to 319.6 (26.0)
     - 329.9 to 374.3 (44.4)
     - 293.5 to 327.5 (34.0)
   * - insertion at FF, min to max (skew), ps
     - 213.7 to 246.9 (33.2)
     - 191.3 to 222.2 (30.9)
     - 219.3 to 262.1 (42.8)
     - 193.4 to 233.1 (39.7)
   * - worst flop clock slew at TT, ps
     - 53.6
     - 34.3
     - 67.9
     - 51.7 (a ``ring_clk`` flop)
   * - setup WNS, func, SS, ps
     - +47.0
     - +49.4
     - -28.0
     - -49.9
   * - hold WNS, FF, ps
     - +3.2
     - +9.4
     - +9.1
     - +5.9
   * - clock buffers
     - 2,431
     - 1,989
     - 2,431
     - 1,989
   * - hold buffers
     - 6,275
     - 5,728
     - 7,130
     - 6,512
   * - cell area, um2
     - 9,622.6
     - 9,465.6
     - 9,734.8
     - 9,542.5

Run 14's extracted maximum (349.0 ps) was about 6 ps under its clock-tree
estimate and 20 ps under its global-route estimate once the gate swap is
taken out, which puts run 20's tree at about 307 to 314 ps at SS after routing.

Run 22: with the scan re-stitch
-------------------------------

Run 22 applied the patch over commit 401099b, whose clock-tree stage also
stitches the scan chains again in tree order, and ran ``5_cts`` and
``6_1_groute`` on run 18's placed database (the same stage inputs). Against
run 18's own stages, which have the re-stitch but not the patch, the stage
logs read:

.. list-table::
   :header-rows: 1

   * - figure (stage logs)
     - run 18
     - run 22
   * - hold buffers inserted at the clock tree
     - 1,016
     - 935
   * - hold buffers inserted at global route
     - 317
     - 212
   * - setup WNS at global route, before / after repair (ps)
     - -53.9 / -9.2
     - -50.1 / +13.5
   * - hold WNS after repair (ps)
     - +10.0
     - +5.2

Left unchecked
--------------

- Run 20 was not routed or extracted, and ``make clock-check`` and sign-off
  were not run on it.
- Setup at global route is 21.9 ps worse than run 14's on the same kind of
  path (``slot_xbar.stage_bank[33]`` to ``return_word``), whose data path came
  out 48 ps longer after repair although its clock skew improved from 71.2 to
  48.5 ps.
- The west head and free-list macros are only 13 to 42 ps ahead of the
  register mean at SS, against the planned 50 ps.
- A wider trunk or a higher trunk layer was not tried, since the balance works
  on estimates that do not see the non-default rule.
- Run 22's insertion delay was not measured, and neither run was routed.
