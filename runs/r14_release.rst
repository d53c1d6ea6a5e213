Run 23: clean rebuild of the closure flow, and release 1.0
==========================================================

Run 23 builds the block from a fresh clone with every change that runs 17 to
22 judged before routing, and is the database of release 1.0.

What changed since run 18
-------------------------

Commit c418525 folds into the flow:

- run 20's clock structure (run record "Runs 20 and 22"): the spine ends at
  the west tap without a repeater, the tree builder's root buffer below each
  tap is removed, the clock gates are built in SLVT, each macro's clock buffer
  is fed by a buffer of its own, and leaves wider than their cluster are split;
- run 21's ECO view (run record "Run 21"): the SDC is read after the first
  extraction's SPEF, nets that repair makes or changes get placement
  estimates, the stage stops when ``repair_timing`` changes nothing while
  setup is below zero, and ``repair_design`` keeps 20% of margin on slew and
  capacitance in the repair, clock-tree, global-route and ECO stages. The
  metal ECO, swap and final stages also read the SDC after the SPEF now.
  ``make eco-check-bad`` is a step of ``make signoff``;
- the clock-tree stage's re-stitch keeps the buffers of the scan ports. Each
  chain now starts at the net after its ``scan_in`` buffer and ends at the
  input of its ``scan_out`` buffer. Run 18 had lost them (port_buffers);
- ``flow/route_retry.tcl``: when an ECO's detailed route stops at DRT-1231 (a
  pin without an access point, as in run 16), the nets of the pins that the
  router names lose their wires and the route runs again, up to
  ROUTE_RETRIES (2) times; the metal ECO stage also drops its V1 keep-out over
  that instance.

Commit 1e97c78 fixes the retry's pin lookup: the router prints the database's
name, brackets with their backslashes, and the retry had taken them out. The
new bad case ``make route-retry-bad`` (part of ``make ci``) found it, with a
stand-in router that stops at DRT-1231: the retry must stop when its retries
run out or the pin is unknown, and pass after one retry. With the stop taken
out of the retry, the target failed, as it should.

How it was run
--------------

A fresh clone of c418525, ``build`` linked to an empty folder under
/var/cache, ``env -i`` with an empty home, ``make signoff
SIGNOFF_ARGS=--record`` at the pinned thread counts (four, seven for the
routing stages). During detailed routing, before any stage that reads
``flow/route_retry.tcl`` had started, the clone was fast-forwarded to 1e97c78,
so the ECO and metal ECO stages ran with the fixed file. Every stage input of
1e97c78 and of the later commits up to the release equals what the stages
read.

A second fresh clone of c418525 built the same stages up to global route at
the same time: its ``4_3_dplace.odb``, ``5_cts.odb`` and ``6_1_groute.odb``
are bit for bit equal to run 23's.

.. list-table::
   :header-rows: 1

   * - stage
     - run 18 (s)
     - run 23 (s)
   * - synthesis to detailed placement
     - 559
     - 639
   * - clock tree
     - 475
     - 483
   * - global route
     - 418
     - 474
   * - detailed route
     - 2,842
     - 2,948
   * - ECO
     - 2,682
     - 3,276
   * - metal ECO
     - 1,345
     - 1,302
   * - swap, final, GDS
     - 325
     - 210
   * - views
     - 202
     - 148
   * - sign-off (``-j 8``, with ``--record``)
     - 1,630
     - 1,191

Run 23 shared the machine with the repeat build up to global route and, from
the GDS on, with two DRC draws.

Stages
------

- Clock tree: the re-stitch took 10,400 flops off their chains and removed 4
  buffers; the 16 port buffers of each side stayed. The stage ended at setup
  +49.9 ps and hold +9.8 ps on placement parasitics, with 845 hold buffers.
- Global route: setup -37.9 ps before repair, -7.0 ps after (run 18: -53.9
  and -9.2 ps), hold +6.9 ps, 267 hold buffers.
- Detailed route: 0 violations.
- ECO: ``routed: setup WNS -31.9 ps, hold WNS 3.1 ps, 0 routing violations``;
  144 cells to SLVT gave +8.6 ps, so ``repair_timing -setup`` did not run, and
  hold repair ran for the 12 ps margin; every net was routed again
  (0 violations), then ``rerouted: setup WNS 1.5 ps, hold WNS 8.4 ps`` and 15
  more cells to SLVT, +9.3 ps.
- Metal ECO: 0 nets over the slew limit, 14 nets with a V1 cut in a keep-out,
  routed again with 0 violations. The router did not stop at DRT-1231, so the
  retry was not used.
- Swap: 0 pins over the slew limit, nothing to swap; setup +9.3 ps, hold
  +7.4 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 1e97c78 ended::

  FAIL  rebuilt      1 of 4 items passed, 0 s
  FAIL  electrical   13 of 14 items passed, 399 s
          fail pending/*: nothing fails under the pending row hje:electrical: remove the row
  SIGNOFF FAIL hje (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Both misses are the repository's, not the layout's: the committed models were
still run 18's, and the pending row of run 18's electrical misses had nothing
left to hold. Every electrical item passed: the worst slew is 0.2916 ns at SS
(``_68284_/C``, limit 0.32 ns) and 0 ports meet logic without a buffer.
Commit 65df8da publishes run 23's views, empties ``signoff/pending`` and takes
``runs/signoff.csv`` from this record.

At commit 65df8da, a fresh clone with ``build`` linked to run 23's folder and
an empty home, ``make signoff`` found every stage and the views unchanged,
built nothing, and ended::

  SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  signoff: 8 passed, 0 failed

``signoff run signoff/hje.toml --release -j 4 --out build/signoff-release`` in
the same clone, at the same time, ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clones have no locked limits beside them, so sign-off's lock check had
nothing to compare there; ``signoff lock`` in the working checkout gave
``LOCK PASS`` (0 of 1 locked files missing or changed). The release is tagged
``v1.0`` on the commit that records these runs, and both runs were made again
from a clean checkout of that tag (section Release 1.0 below).


.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 18
     - run 23
   * - setup WNS, func, SS / TT / FF (ps)
     - +16.8 / +201.0 / +282.6
     - +13.5 / +209.1 / +288.2
     - +9.3 / +234.0 / +310.2
   * - setup WNS, shift, SS (ps)
     - +430.4
     - +473.6
     - +520.1
   * - hold WNS, func, SS / TT / FF (ps)
     - +28.4 / +17.5 / +7.5
     - +28.2 / +15.7 / +8.2
     - +25.8 / +17.3 / +8.0
   * - worst slew at SS (ns), pins over 0.32 ns
     - 0.3198, 0
     - 0.3245, 1
     - 0.2916, 0
   * - ports without a buffer
     - 0
     - 16
     - 0
   * - clock slew at TT (ps)
     - 59.4
     - 57.0
     - 39.5
   * - ``core_clk`` insertion at SS, ``make clock-check`` (ps)
     - 312.4 to 349.0
     - 310.4 to 342.4
     - 276.4 to 309.5
   * - ``core_clk`` skew at SS / FF (ps)
     - 36.6 / not recorded
     - 32.0 / 35.2
     - 33.1 / 41.2
   * - hold buffers, all / on scan hops (``make scan-report``)
     - 8,229 / 7,231
     - 1,623 / 418
     - 1,424 / 356
   * - hold buffer area (um2)
     - 599.9
     - 118.3
     - 103.8
   * - cell area (um2)
     - 9,818.3
     - 9,294.7
     - 9,200.2
   * - cells in the final database
     - 62,391
     - 55,571
     - 55,163
   * - SLVT share
     - not recorded here
     - 7.36%
     - 6.72%
   * - wire length (um)
     - 759,415
     - 741,776
     - 740,725
   * - IR drop, VDD / VSS
     - 1.94% / 2.42%
     - 1.95% / 2.23%
     - 1.79% / 1.70%
   * - power on the workload at TT (mW)
     - 97.2
     - 96.85
     - 96.08

The clock path of the latest register and its shares against the plan's
budget are in the plan's clock section.

DRC windows
-----------

Sign-off's draw and ``--only drc --seed 1`` to ``--seed 5`` on run 23's GDS
found 0 markers outside the rules that stock blocks break. The six draws of 87
windows held 186 distinct windows of the die's 435, counted by the exact
centre of each window's clip on layer 25/0 (173 after the first four draws,
179 after five). The draws repeat windows far more often than uniform draws
would, so each further seed adds only a few. The other 249 windows have not
been checked on this GDS.

Own checks
----------

Run by ``make signoff`` at 1e97c78 and again at 65df8da, on run 23's final
database:

- ``make clock-check``: ``core_clk`` at SS 276.4 to 309.5 ps, mean 293.7 ps,
  skew 33.1 ps; at FF 181.4 to 222.7 ps, skew 41.2 ps. The SRAM clock pins
  are at 222.1 to 281.2 ps at SS. ``make clock-check-bad`` failed its 5 ps
  limit, as it should.
- ``make eco-check-bad``: the ECO stage on a copy of the route in which no
  cell or net may change stopped at its repair check, as it should.
- ``make -C tests all``: scan shift passed, 783 bits through every chain;
  four-state reset and Vt mix (SLVT 6.715% of 55,163 cells) passed, and each
  bad case was rejected.
- ``make views-check``: at 1e97c78 it read the committed models of run 18 and
  failed, as expected. At 65df8da, with run 23's models committed, every port
  edge is within 3 ps at every corner, the largest difference 1.11 ps
  (``res_tdata[11]`` at SS); ``make views-check-bad`` rejected both spoiled
  models.
- ``make scan-report`` on the final database (placement parasitics): 1,424
  hold buffers (103.8 um2), 356 of them on scan hops, 61 of those on the
  hops from and to the ports; 1,425 of 10,384 flop-to-flop hops cross clock
  leaves.

Left open
---------

- Setup at SS passes by 9.3 ps, 0.7% of the period, less than run 18's
  13.5 ps. The ECO stage stops repairing at its 5 ps margin.
- The route retry has run only against a stand-in router; run 23 did not
  meet DRT-1231.
- 249 of the die's 435 DRC windows have not been checked on run 23's GDS.
- The ``core_clk`` trunk takes 216.3 ps to its tap buffer against the plan's
  150 ps share (plan, section Core clock tree).

Release 1.0
-----------

Tag ``v1.0`` (commit 104c6e5) is the commit that adds this record. From a
clean checkout of the tag, with ``build`` linked to run 23's folder and an
empty home, ``make signoff`` found every stage and the views unchanged and
ended::

  SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  signoff: 8 passed, 0 failed

and ``signoff run signoff/hje.toml --release -j 4 --out build/signoff-release``
in the same checkout, at the same time, ended::

  SIGNOFF PASS hje: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure equals that of the runs at 65df8da. The commit that adds these
lines changes nothing else.
