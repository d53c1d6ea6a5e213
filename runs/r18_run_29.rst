Run 29: release 1.1's shift constraints and its sign-off
========================================================

Run 29 is a sign-off run, with no new layout: it judges run 28's release 1.1
database (``build/hje_eco/6_final.odb``, made by the ECO stages from commit
d2698ba's sources) under new shift constraints. In run 28, with ``scan_en``
free at the port, its paths into the test enable of the eight ``ring_clk``
copies of ``node.node_gate`` missed the 1.25 ns bound that
``hje_common.sdc`` sets between the clocks for the register handshake, by
3.48 ns at SS, and a false path there failed the crossing check (run record
"Run 28").

Trials
------

Each trial ran ``signoff run signoff/hje_eco.toml --only
slack,constrained,exceptions,sdc`` on the same database, about 8 minutes at
six cores.

A bound of one shift period, ``set_max_delay -ignore_clock_latency 10000
-from [get_ports scan_en] -to [get_clocks ring_clk]``, passed slack,
constrained and exceptions, and failed the locked limit on the longest
``set_max_delay``, which is the handshake's 1.25 ns:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 470 s
           fail limits/shift: set_max_delay: 10 (at most 1.25)

In mode ``shift`` the tester drives both clock ports with its shift clock,
and no path between the clocks carries data while it shifts: every such path
ends at a scan flop's ``D`` pin (all flops but the four asynchronous ones of
the reset synchronizers are ``SDFHx1``, whose ``SE`` is 1) or at a clock
gate's enable, which ``scan_en`` at 1 overrides, or starts at ``scan_en``,
which is static. The second trial therefore timed the two clocks as related,
without the handshake's bounds, which the shift file no longer takes from
``hje_common.sdc``. Setup passed, and hold failed on ``D`` pins between the
clocks:

.. code-block:: text

   fail hold/shift/SS: -0.15593 ns (at least 0), crossing.req_toggle$_SDFFE_PN0P_/QN to crossing.req_toggle_sync.capture$_SDFF_PN0_/D; 66 of 25274 endpoints miss, by 6.237 ns in all

The other misses are of the same kind, ``acc_wdata`` (``ring_clk``) into
``hash.seed`` (``core_clk``). OpenSTA keeps the ``D`` pin's hold check of a
scan flop whose ``SE`` is held at 1, and the two trees' insertion delays
differ. Those captures do not happen while the tester shifts, so the third
trial added ``set_false_path -hold`` both ways between the clocks, as the
functional mode has it, and passed all four checks:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 507 s
   PASS  exceptions   3 of 3 items passed, 507 s
   PASS  sdc          23 of 23 items passed, 507 s
   setup/shift/SS | 5.279 ns (at least 0), ring_in_frame to crossing.req_wdata[9]$_DFFE_PP_/D
   setup/shift/TT | 5.433 ns (at least 0), scan_en to node.node_gate.icg_split5/SE
   hold/shift/FF | 0.011553 ns (at least 0), busy[8]$_SDFFE_PN0P_/QN to walk.g_context[8].walker.state[7]$_DFF_P_/SI

That form is commit 8408071, in ``constraints/hje_eco_shift.sdc`` and the
grade's ``hje_900_shift.sdc``. The integration notes' section Test states
the tester's side. ``signoff run --early`` on the grade's placed database of
run 28 passed lock, placement, constrained, exceptions and sdc under it.

Views and shift paths
---------------------

``make eco-views`` wrote the views again, since the shift constraints are
among their inputs; the abstract and the three models equal the committed
ones in ``views/eco`` byte for byte, and ``make eco-views-check`` passed at SS,
TT and FF. ``make shift-paths`` on the ECO's database:

.. code-block:: text

   constraints/hje_shift.sdc: SI pins with a hold path 2350, with a setup path 2350, of 10434
   constraints/hje_eco_shift.sdc: SI pins with a hold path 10434, with a setup path 10434, of 10434

Sign-off
--------

At commit 8408071, from the project's root with ``build`` on run 28's
folders, ``signoff run signoff/hje_eco.toml -j 7 --record`` and ``signoff
run signoff/hje_eco.toml -j 6 --release`` ran side by side, 37 and 42
minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS hje-eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hje-eco: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (layout before the mend)
     - run 29 (run 28's layout)
   * - setup at SS, ``func``
     - +19.9 ps
     - +5.5 ps
   * - hold at FF, ``func`` and ``shift``
     - +11.5 ps
     - +11.6 ps
   * - setup at SS, ``shift``
     - +655.3 ps (release 1.0's shift constraints, about a quarter of the ``SI`` pins timed)
     - +5.28 ns (every ``SI`` pin timed)
   * - cells added, removed, resized
     - 653, 229, 33
     - 645, 234, 56
   * - nets rerouted
     - 2,296
     - 2,295
   * - worst slew, capacitance
     - 0 pins over
     - 0.3186 ns, 15.54 fF; 0 pins over
   * - IR drop, VDD and VSS
     - 1.78%
     - 1.78%, 1.70%
   * - power on the workload at TT
     - 95.91 mW
     - 95.94 mW
   * - coverage, lines and branches
     - 99.72%, 99.70%
     - 99.72%, 99.71%
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The worst setup path at SS in ``func`` is ``return_word[136]`` to
``walk.g_context[7].walker.pred_gate.icg_split12/ENA``, the path that
release 1.0's worst path also ends on. The survivors among the mutants are
the five changes listed in the verification document for release 1.1 (numbers
11, 99, 102, 105 and 107 of this draw). ``runs/signoff.csv`` took the run's
figures for ``hje-eco``. The own checks, the clock check and the views
check's bad case were not run again: the database is run 28's, on which they
passed.

DRC draws
---------

``signoff run signoff/hje_eco.toml --only drc --seed N`` for N = 1 to 5, at
two cores each side by side, 38 to 40 minutes each, passed; each ran the deck
on 87 of the die's 435 windows, as sign-off's own draw did:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2380 s
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
           note: 95381 markers lie in 14 rules that stock blocks break too, and are not judged

How many distinct windows the six draws cover, and which of them hold ECO
cells or rerouted clock wires, was not counted for this layout (the run record "Runs 24 and 25" counted both
for run 25's layout).

CI
--

``.ci/run`` on a clean clone of commit 0fc9f1d, with ``env -i`` and an empty
home, passed in 1,561 s ("ci: 10 passed, 0 failed"), against 2,063 s for the
same steps run in three fixed phases at commit 3c22e2d. The last step to end
is the grade's function checks (bench and mutants at four cores), which start
once the grade's placement is there, so CI is still over its aim of 20
minutes.
