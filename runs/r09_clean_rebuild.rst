Clean rebuilds: runs 15, 16 and 18
==================================

Run 14 was signed off on a database chained from earlier runs. Runs 15, 16
and 18 each built the block from a fresh clone, with ``build`` linked to an
empty folder, ``env -i`` with an empty home, and the pinned thread counts
(four threads, seven for the routing stages).

Run 15: the clock-tree stage did not repeat
-------------------------------------------

Run 15 (commit 9ec3af4) rebuilt every stage up to ``4_3_dplace.odb`` bit for
bit equal to run 14's, but its ``5_cts.odb`` differed, with the same digest.
The stage logs agree line for line up to the macro clock taps, where the
arrivals of nine macro clock pins moved by up to 14 ps
(``freelist.g_list[2]`` 289.4 ps in run 14, 302.9 ps in run 15). The stage
sorted the macros with ``lsort -unique`` on their object handles, whose names
are memory addresses, so the macro buffers were created and legalised in a
different order in every session. The stitch stage sorted the nets of its tie
cells the same way. Run 15 was stopped in detailed routing.

Commit cb0b22b takes both in name order. Run 16 and a second clean build of
the same commit (``make cts`` in another folder, at the same time) then wrote
identical ``5_cts.odb`` files.

Run 16: commit cb0b22b
----------------------

Run 16 rebuilt commit cb0b22b to the metal ECO stage, which stopped after
752 s when the detailed router found no access point for the SE pin of a clock
gate::

  metal eco: 15 nets over the slew limit, 25004 V1 keep-out boxes, 14 nets with a V1 cut in a keep-out
  metal eco: 18 cells added or resized, 47 nets routed again
  [ERROR DRT-1231] Pin walk.g_context\[8\].walker.payload_gate.icg_split4/SE does not have access point

The pin's net is ``scan_en_tree_0_208_net``. A trial of the same stage on run
16's ECO database, with each keep-out drawn as a frame around its cut rather
than a box over it, stopped with the same error, so the boxes over the gate's
own cuts are not the cause, or not the only one. Run 18's metal ECO stage,
with 23 nets routed again, did not meet it. The stage is not yet robust
against it and is listed as open.

Run 18: the landing flow
------------------------

Run 18 rebuilt commit cb5f737, whose clock-tree stage also stitches the scan
chains again in clock-tree order (run record "Run 17"), from a fresh clone
with ``make gds``. Every commit after it up to the one that records it leaves
the stage inputs unchanged, so ``make gds`` in a fresh clone of the later
commit, with ``build`` linked to run 18's folder, reported every stage
unchanged. Run 18's routing overlapped run 16's, on 15 cores, so its stage
times are those of a loaded machine:

.. list-table::
   :header-rows: 1

   * - stage
     - run 16 (s)
     - run 18 (s)
   * - synthesis to detailed placement
     - 614
     - 559
   * - clock tree
     - 572
     - 475
   * - global route
     - 919
     - 418
   * - detailed route
     - 3,417
     - 2,842
   * - ECO
     - 3,338
     - 2,682
   * - metal ECO
     - stopped after 752
     - 1,345
   * - swap, final, GDS
     - not reached
     - 325
   * - views
     - not reached
     - 202
   * - sign-off (``-j 8``, with ``--record``)
     - not reached
     - 1,630

The ECO stage read ``routed: setup WNS -14.7 ps, hold WNS 5.7 ps, 0 routing
violations``, swapped 66 cells to SLVT and routed 55,802 nets again. The metal
ECO stage repaired 5 nets over the slew limit and 9 nets in a V1 keep-out,
with 23 nets routed again and 0 violations left. The swap stage read::

  extracted: setup WNS 5.9 ps, hold WNS 9.3 ps, 1 pins over the slew limit
  1316 clock gates to SLVT: setup WNS 13.5 ps, hold WNS 8.2 ps, 1 pins over the slew limit
  0 drivers to SLVT for slew: setup WNS 13.5 ps, hold WNS 8.2 ps, 1 pins over the slew limit

Sign-off with ``--record`` ended::

  FAIL  electrical   10 of 13 items passed, 351 s
  SIGNOFF FAIL hje (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record

The electrical misses are the pin that the swap stage reported
(``_68284_/C``, 0.3245 ns against 0.32 ns at SS, in both modes) and 16
``scan_out`` ports that meet their chain's last flop with no buffer between
(port_buffers). The re-stitch takes the old chains apart with the buffers that
served only them, the port buffers among them, and connects each chain's
last flop straight to its port. Run 17 did not run sign-off, so it did not
show this. Both misses stand in ``signoff/pending``, with which the same
database read "SIGNOFF OPEN hje (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults" (``signoff run signoff/hje.toml -j 8`` at commit 505848e).

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 18
   * - setup WNS, func, SS / TT / FF (ps)
     - +16.8 / +201.0 / +282.6
     - +13.5 / +209.1 / +288.2
   * - setup WNS, shift, SS (ps)
     - +430.4
     - +473.6
   * - hold WNS, both modes, SS / TT / FF (ps)
     - +28.4 / +17.5 / +7.5
     - +28.2 / +15.7 / +8.2
   * - hold buffers, all / on scan hops (``make scan-report``)
     - 8,229 / 7,231
     - 1,623 / 418
   * - hold buffer area (um2)
     - 599.9
     - 118.3
   * - cell area (um2)
     - 9,818.3
     - 9,294.7
   * - cells in the final database
     - 62,391
     - 55,571
   * - wire length (um)
     - 759,415
     - 741,776
   * - pins over the slew limit
     - 0 (0.3198 ns)
     - 1 (0.3245 ns)
   * - clock slew at TT (ps)
     - 59.4
     - 57.0
   * - ``core_clk`` insertion at SS, ``make clock-check`` (ps)
     - 312.4 to 349.0
     - 310.4 to 342.4
   * - IR drop, VDD / VSS
     - 1.94% / 2.42%
     - 1.95% / 2.23%
   * - power on the workload at TT (mW)
     - 97.2
     - 96.85

The scan-hop counts come from ``make scan-report`` on each final database,
with placement parasitics. The hops between clock leaves fell from 8,716 to
1,419, and the chains grew from 35,684 to 38,591 um of hop distance.

DRC windows
-----------

Sign-off's draw and ``--only drc --seed 1`` and ``--seed 2`` on run 18's GDS
found 0 markers outside the rules that stock blocks break. The three draws of
87 windows held 155 distinct windows of the die's 435, counted by the centre of
each window's layout. On run 14's GDS the draw and seeds 1 to 8 held 202
distinct windows, all clean. Further draws add fewer new windows each time.

Own checks
----------

Run at commit 505848e on run 18's final database, with ``make -o
build/hje/6_final.odb`` where a target names it:

- ``make clock-check``: ``core_clk`` at SS 310.4 to 342.4 ps, mean 326.2 ps,
  skew 32.0 ps; at FF 206.0 to 241.2 ps, skew 35.2 ps. ``make
  clock-check-bad`` failed its 5 ps limit, as it should.
- ``make -C tests all``: scan shift passed, 783 bits through every chain;
  four-state reset and Vt mix (SLVT 7.360% of 55,571 cells) passed, and each
  bad case was rejected. The scan bad case first stopped while writing its
  spoiled databases, because it emptied chain 9 through the port buffer that
  the re-stitch removes; it now empties the chain at the port where there is
  no buffer, and was seen to pass on run 18 and on a placed database that has
  the buffers.
- ``make views-check``: inputs equal at every corner, but the outputs
  ``scan_out`` differ by up to 5.40 ps at SS (``scan_out[12]``), 4.81 ps at
  TT and 4.53 ps at FF, against 3 ps. Every other port passes (73 failed edges, all on ``scan_out``).
  Without a port buffer the block's wire from the last flop to the pin carries
  the load, which the model leaves out. The check stays as it is, failing, and
  ``make views-check-bad`` rejected both spoiled models.

Hazard
------

While run 18's sign-off ran, ``make bus-plan THREADS=2`` in a second clone
linked to the same build folder found every stage digest changed, since the
thread count is part of each digest, and began to rebuild the stages in
place. A ``make clock-check`` at four threads then rebuilt them again. Both
were stopped before they wrote a routed database. Stages up to detailed
placement came out bit for bit equal to run 18's own, and the clock-tree
stage, run again at four threads, gave the same slacks in its log. The first
rebuild had already deleted the digest of detailed routing, though, so
``make`` at a later commit would route the block again, and whether the
global-route database repeats was not shown. The sign-off at commit 505848e
and the own checks below read run 18's final database, its GDS and its
extraction, which were never touched, with ``make -o build/hje/6_final.odb``
where a target names the final database. Every target that reads the final
database through make must be run at the pinned thread counts.

Left open
---------

- The two electrical misses above, and ``make views-check`` on the
  ``scan_out`` ports, which the missing port buffers cause.
- The metal ECO stage's DRT-1231 of run 16.
- Run 20's clock change and run 21's ECO and slew changes are patches in
  ``runs/``, not yet routed.
- DRC has been run on 155 of the 435 windows of run 18's GDS.

