Run 14: metal ECO and SLVT clock gates on run 13b's routed database
===================================================================

Run 13b's sign-off was open on electrical (15 pins over the slew limit at SS)
and drc (two V1.S.2 markers), and ``make clock-check`` read 354.2 ps of
insertion at SS against 350 ps. Run 14 keeps run 13b's database up to the
ECO stage (``6_2_eco.odb``, every stage digest unchanged) and runs the new
metal ECO stage, the swap stage and the final stages on it, at commit 50c4561.
The routing stages ran at seven threads, the others at four.

Probes on run 13b's final database
----------------------------------

Two probes read run 13b's ``6_final.odb`` with its ``6_final.spef`` before
anything was changed. They were scripts outside the repository; their
findings decided the changes below, and the figures that count come from
run 14 itself.

- Clock arrival at SS per register: 574 registers are above 345 ps, and
  the 40 latest (352.2 to 354.2 ps) are ``egress.entry`` and ``res_tdata``
  flops at the west end of the trunk. On the two clock paths traced
  (``egress.entry[313]`` and ``egress.entry[213]``) the trunk reaches
  ``core_clk_trunk_7`` at 194.4 ps; a tap buffer, three tree levels and a
  clock gate (ICGx8DC, LVT, 27.4 to 28.0 ps) follow.
- Every clock gate swapped to its SLVT twin: insertion 312.3 to 349.0 ps at
  SS (was 316.3 to 354.2), setup +16.8 ps (was +12.0), hold at FF +7.5 ps
  (was +8.5).
- The two V1.S.2 markers, read in the GDS: at each, the router's VIA12 on a
  clock gate's CLK finger (M1 at 0.171 to 0.189 um in the cell) stands
  18 nm below the gate's own V1 cut of its CLK pin, corner to corner. The
  technology LEF gives V1 18 nm of spacing; the deck's V1.S.2 asks 23 nm
  between two cuts with M2 end-caps. Nets ``clknet_leaf_23_core_clk_trunk_10_net``
  (gate ``walk.g_context[11].walker.pred_gate.icg_split14``) and
  ``clknet_leaf_21_core_clk_trunk_9_net``.

Changes (50c4561)
-----------------

- New stage ``6_2_metal`` between ``6_2_eco`` and ``6_3_swap``
  (flow/6_2_metal.tcl):

  - nets with a pin over the slew limit on the stage's own extraction are
    buffered by the resizer's one-net repair, with METAL_ECO_SLEW_MARGIN
    (20%) of margin;
  - every V1 cut of a clock gate (METAL_ECO_KEEPOUT, ``ICG*``), in its pins
    and obstructions, gets a V1 obstruction 5 nm larger on each side, so
    that the router's 18 nm becomes 23 nm there; nets with a V1 cut closer
    than 18 nm to such a box are routed again;
  - only new and resized cells are legalised (every other cell locked), only
    the touched nets lose their wires, and the obstructions are removed
    before the database is written;
  - the stage fails if the router leaves a violation or a net in a keep-out.

- ``6_3_swap`` swaps every clock gate to its CLOCK_GATE_VT twin (SL) before
  its other swaps. The SLVT gate has its own simulation model,
  ``tb/models/ICGx8DC_ASAP7_75t_SL.v``, named under ``[sim]``, since the kit
  ships none.

Metal ECO stage
---------------

As logged (``build/hje/logs/6_2_metal.log``):

::

    extracted: setup WNS 12.0 ps, hold WNS 8.5 ps
    metal eco: 7 nets over the slew limit, 25004 V1 keep-out boxes, 10 nets with a V1 cut in a keep-out
    metal eco: 7 cells added or resized, 28 nets routed again
    metal eco: 0 routing violations, 0 nets in a V1 keep-out after the route

The keep-out scan found 10 nets on run 13b's ECO database, which had the two
V1.S.2 markers in the sampled windows: that is the scan seen failing on a
bad input. After the route it found none, and the stage would have stopped
otherwise.

The resizer added one buffer on six of the nets and resized the driver of
the seventh (the 51-load net). The detailed route took 17 minutes: 412
violations after its first pass, then 34, 28, 4, 4 and 0. Wire length went
from 759,511 um after the ECO stage's route to 759,414 um. The stage took 35 minutes in all.

Swap stage
----------

::

    extracted: setup WNS 12.0 ps, hold WNS 8.5 ps, 0 pins over the slew limit
    1316 clock gates to SLVT: setup WNS 16.8 ps, hold WNS 7.5 ps, 0 pins over the slew limit
    0 cells to SLVT for setup: setup WNS 16.8 ps, hold WNS 7.5 ps, 0 pins over the slew limit
    0 drivers to SLVT for slew: setup WNS 16.8 ps, hold WNS 7.5 ps, 0 pins over the slew limit
    0 cells to LVT for hold: setup WNS 16.8 ps, hold WNS 7.5 ps, 0 pins over the slew limit

``make clock-check``:

::

    core_clk ss: 10241 registers, latency 312.4 to 349.0 ps, mean 329.2, skew 36.7 ps
    core_clk ff: 10241 registers, latency 206.2 to 246.7 ps, mean 225.6, skew 40.5 ps
    ok core_clk insertion and skew at ss within 350 and 80 ps

``make clock-check-bad`` still fails its 5 ps skew limit, as it should
("FAIL skew 36.7 ps is over 5.0 ps").

Sign-off of record
------------------

With an empty pending list, ``signoff run signoff/hje.toml -j 10 --record``
on run 14 rewrote runs/signoff.csv and ended:

::

    PASS  electrical   13 of 13 items passed, 300 s
    PASS  slack        39 of 39 items passed, 306 s
    PASS  clocks       16 of 16 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1211 s
            note: the deck ran on 87 of the die's 435 windows; --seed draws others
    SIGNOFF PASS hje: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 13b
     - run 14
   * - setup, func, SS / TT / FF
     - +12.0 / +198.6 / +282.4 ps
     - +16.8 / +201.0 / +282.6 ps
   * - setup, shift, SS / TT / FF
     - +430.6 / +662.2 / +790.5 ps
     - +430.4 / +662.0 / +790.4 ps
   * - hold, SS / TT / FF (both modes)
     - +26.2 / +16.4 / +8.5 ps
     - +28.4 / +17.5 / +7.5 ps
   * - slew, worst pin at SS
     - 15 pins over, 0.340 ns
     - 0 over; 0.3198 ns at _65757_/A1 (limit 0.32)
   * - clock slew at TT
     - 59.4 ps
     - 59.4 ps
   * - drc, sampled windows
     - 2 V1.S.2
     - 0
   * - LVS opens
     - 0 of 63,900
     - 0 of 63,906
   * - IR drop, VDD / VSS
     - 1.94% / 2.39%
     - 1.94% / 2.42%
   * - power at TT, workload
     - 96.2 mW
     - 97.2 mW
   * - cell area
     - 9,818 um2
     - 9,818 um2

TNS is 0 in every mode and corner. The worst setup path at SS runs from
``slot_xbar.stage_bank[33]`` to ``return_word[5]``; the worst hold at FF is
a slot bank's write data into its macro (``slot_xbar.g_bank[7]``).

``make -C tests all DB=build/hje/6_final.odb`` passed, each with its bad
case: scan shift of 783 bits through each of the 16 chains, the four-state
reset check, and the Vt mix (SLVT 6.799% of 62,391 cells).

Further DRC windows
-------------------

The deck runs on 87 of the die's 435 windows of 10 um, drawn by a seed.
``signoff run signoff/hje.toml --only drc --seed N`` on run 14, each in an
output folder of its own, drew more:

::

    seed 1: PASS  drc          3 of 3 items passed, 1311 s
    seed 2: PASS  drc          3 of 3 items passed, 1243 s
    seed 3: PASS  drc          3 of 3 items passed, 1304 s
    seed 4: PASS  drc          3 of 3 items passed, 1512 s
    seed 5: PASS  drc          3 of 3 items passed, 1563 s
    seed 6: PASS  drc          3 of 3 items passed, 1417 s

Together with the recorded run's draw, the seven draws held at least 189
distinct windows, counted by the centre of each window's V2 shapes on a
10 um grid. No marker outside the rules that stock blocks break too was
found in any of them.

Hold buffers
------------

On run 14's final database, 8,229 cells carry the names of hold repair
(``hold*``), all BUFx2 in LVT, 599.9 um2 or 6.1% of the cell area. Following
each through buffer chains to the first other loads, 7,154 of them lie on
chains that reach a scan input (SI); the other 1,075 do not. Most hold repair therefore serves the
shift paths from a flop's QN to the next flop's SI. This was counted by a
probe script outside the repository.

Left open
---------

- The slew margin is thin: the worst pin reads 0.3198 ns against 0.32 ns at
  SS, and insertion 349.0 ps against 350 ps. Both pass, with less than 1% to
  spare.
- The deck has not run on every window: seven draws held at least 189 of
  435, and the draws overlap more with each seed (section Further DRC
  windows).
- Hold repair on the scan paths costs about 7,150 BUFx2 cells (section Hold
  buffers). Ordering each chain by clock arrival, or lockup latches between
  distant flops, would need fewer; neither was tried.
- In run 13a the ECO stage's repair_timing for setup reported "No setup
  violations found" with setup at -28.4 ps. That was not looked into.
- The return stations sit up to 269 um from their banks (doc/bus_plan.rst).
