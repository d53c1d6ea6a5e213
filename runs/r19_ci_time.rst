CI time
=======

This record measures ``.ci/run`` against the requirements' aim of 20 minutes
for CI (Verification and sign-off). Each run below is ``.ci/run`` on a fresh
clone, with ``env -i`` and an empty home, on the 15-core build machine of the
other run records, with nothing else running. The tools were already there,
so ``scripts/install.sh`` took under a second.

Steps
-----

CI runs the same checks in every run below; only their order, their
priority and the ``-j`` of ``signoff`` changed:

- ``signoff run --only lock,design,bench,coverage,mutants`` on release 1.0
  and on release 1.1, and ``--only lock,design,bench,mutants`` on the grade;
- release 1.0 and the grade through detailed placement (``make place``,
  ``make g900-place``, four threads each), and ``signoff --early`` on each
  placed database;
- for release 1.0: the flow's checks and their bad case, the route retry's
  bad case (``make ci-flow``), the cone copy's bad inputs
  (``make eco-cones-bad``), and the tests Makefile's own checks: scan shift,
  four-state reset, core reset stepping and Vt mix, each with its bad cases;
- for release 1.1: four-state reset and core reset stepping on its sources.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - schedule
     - time (s)
     - last step
   * - commit 0fc9f1d
     - release 1.0's function checks beside both flows; release 1.1's
       after them; the grade's after its placement
     - 1,561
     - the grade's function checks, from 824 s to 1,561 s
   * - trial 1
     - every step that reads only sources at once (``-j 4`` each), both
       flows beside them; each early sign-off at ``-j 2``
     - 1,079
     - the grade's early sign-off; release 1.1's function checks took 988 s
   * - trial 2
     - trial 1, with release 1.1's function checks and both early sign-offs
       at ``-j 6``, and scan shift beside its bad cases
     - 1,085
     - the grade's early sign-off, after its placement at 993 s
   * - trial 3
     - trial 2, with the three function checks at nice 10
     - 1,011
     - release 1.0's flow checks
   * - commit af2e601
     - trial 3's script, committed
     - 1,092
     - the grade's early sign-off, after its placement at 997 s

Trials 1 to 3 ran on clones of commit a4bc76f with the working copy's
``scripts/ci.sh`` laid over it; trial 3's script is the one committed with
this record. Trial 1 ran the own checks in two steps, those of the sources
at the start and those of the placed database after it; trials 2 and 3 in
three, with scan shift apart from its bad cases.

Findings
--------

- At commit 0fc9f1d the grade's function checks started only once its
  placement was there, at 824 s, although they read only its sources; they
  then took 737 s alone at the end.
- Within one ``signoff`` run the bench runs waited for the Verilator
  builds: in trial 1, release 1.1's bench runs were written at 4 minutes and
  started at 12, when its coverage build ended, and its function checks
  ended at 989 s at ``-j 4``; at ``-j 6`` they ended at 790 s (trial 2) and
  778 s (trial 3).
  Each build is held up by one large translated unit: the grade's function
  checks alone took 674 s at ``-j 4`` on the idle machine, with 2,098 s of
  processor time, 3.1 cores on average.
- With every step started at once, the flows slowed: in trial 2, synthesis
  took 137 and 149 s and global placement 683 and 708 s, against 70 and
  71 s and 437 and 490 s in run 28, where the two flows ran side by side
  with nothing else. At nice 10 for the function checks (trial
  3) they took 95 and 88 s and 644 and 687 s, and at commit af2e601, with the
  same script, 105 and 110 s and 686 and 738 s. That spread is as large as
  the gain over trial 2, so these runs do not show how much of it the lower
  priority gave.
- After placement, each early sign-off ran its six timing runs two at a time
  and its two audits one after the other at ``-j 2``, 213 s for the grade in
  trial 1, and 96 s at ``-j 6`` in trial 3. Scan shift and its bad cases
  each build the netlist's simulation, about 90 s each; side by side they
  end within the early sign-off.

Trial 3, step by step
---------------------

Seconds from the start of ``.ci/run``:

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - four-state reset and core reset stepping, release 1.0
     - 1
     - 55
   * - the same on release 1.1's sources
     - 55
     - 104
   * - release 1.1's function checks (``-j 6``, nice 10)
     - 1
     - 778
   * - the grade's function checks (``-j 4``, nice 10)
     - 1
     - 842
   * - release 1.0's function checks (``-j 4``, nice 10)
     - 1
     - 875
   * - release 1.0 through detailed placement
     - 1
     - 876
   * - the grade through detailed placement
     - 1
     - 913
   * - release 1.0's early sign-off (``-j 6``)
     - 876
     - 974
   * - scan shift
     - 876
     - 975
   * - the cone copy's bad inputs
     - 876
     - 986
   * - scan shift's bad cases, Vt mix and its bad cases
     - 876
     - 989
   * - the grade's early sign-off (``-j 6``)
     - 913
     - 1,009
   * - release 1.0's flow checks and the route retry's bad case (``make -j 4``)
     - 876
     - 1,011

CI ended "ci: 12 passed, 0 failed". The flows through placement set CI's
time; the function checks end 1 to 2 minutes before them.

At commit af2e601 the same script took 1,092 s ("ci: 12 passed, 0 failed").
Every step was slower than in trial 3 by about the same share: the function
checks ended at 860 to 956 s, release 1.0 was placed at 933 s (global
placement 686 s) and the grade at 997 s (738 s), and the grade's early
sign-off ended last. The margin to the aim was 108 s.

Not measured
------------

- A first run on a new machine, where ``scripts/install.sh`` must install
  packages.
- How much the times vary beyond these four runs; between trial 3 and
  commit af2e601, with the same script, they differed by 81 s.
