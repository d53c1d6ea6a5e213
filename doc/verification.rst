Jigsaw-HJE verification
=======================

Jigsaw-HJE is verified at its ports by one self-checking testbench,
``hje_tb``, with a reference model of the table, the hash and the registers
(``hje_model_pkg``). The bench drives and reads only the ports of the
Jigsaw-HJE interface, holds ``scan_en`` at 0, overrides no parameter and
reaches nothing inside the design. ``scan_mode`` is 0 except in the test
``reset_scan``. A test is selected by ``+test=NAME``, and a run that names
several tests, separated by commas, runs them in turn. The twelve runs of the
sign-off cover the thirteen tests, with ``reset_scan`` following
``reset_both`` in one run. Every run ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the reason at the first failed check.

Testbench
---------

Operations are offered from a queue on the falling edge of ``core_clk`` with
random reserved bits, and ``res_tready`` follows a per-run pattern of random
cycles and long stalls. A ring master sends frames on ``ring_clk``, which
runs at 10.006 ns from an odd offset, so its phase drifts against the core
clock over every run.

The scoreboard takes each result packet to the accepted operation with the
same tag, opcode and key, executes that operation in the model when the first
beat arrives, and compares every beat and ``res_tlast`` with the model's
packet. It fails a packet that leaves ahead of an older operation on its
bucket or that has a beat of another operation inside it. An insert that
meets a delete on another bucket near a full table may answer ``FULL`` or
``INSERTED``, so the bench allows an answer only when the rows in use, over
every order that the Order section of the interface permits, make it
possible. Operations whose effect depends on where an initialize command fell
are resolved afterwards by probes. Register reads are checked against the
model, and counters against the range of values that the operations in
flight allow.

The following are checked throughout every run:

* ``op_tready`` and ``res_tvalid`` are 0 at the asserting edge of
  ``core_rst_n`` and while it is low, and never unknown after it.
* A result beat that waits for ``res_tready`` is held unchanged, and
  ``res_tvalid``, ``res_tdata`` and ``res_tlast`` do not follow
  ``res_tready``.
* ``ring_out_frame`` is 0 while ``ring_rst_n`` is low, and every frame on
  ``ring_out_*`` is seven bytes long.
* ``scan_out`` is known from the first release of ``core_rst_n``, with
  ``scan_in`` changing every cycle. It is 0 in the RTL, but the chains of the
  final netlist end on it, so the bench does not require a value.
* After each release of ``core_rst_n``, ``op_tready`` rises within 302
  cycles, which allows two cycles of reset synchronization ahead of the 300
  of initialization. The interface's bound is 300 cycles from the release,
  which ``reset-step`` holds after each of its resets.
* A watchdog on ``core_clk`` ends a run that hangs.

Runs
----

Every run closes with a line giving its operations, result beats, packets
that left ahead of an earlier operation, and core cycles. Lines starting
with ``FIGURE`` are taken up by the signoff tool.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - test
     - what it covers
     - figures printed
   * - ``smoke``
     - insert, probe, delete and undefined opcodes, equal keys, the partner
       bucket of the same head word, 400 random operations
     - closing line only
   * - ``latency``
     - probes of chains of one to three rows with one or more matches, in an
       idle block
     - latency of each trial, ``FIGURE probe_latency_cycles`` and
       ``link_latency_cycles``
   * - ``workload``
     - a full table under a stream of probes, inserts and deletes on uniform
       keys
     - inserts, deletes and ``FULL`` answers, ``FIGURE cycles_per_op``
   * - ``hazard``
     - one bucket in consecutive cycles, the two buckets of one head word,
       bursts over paired buckets, retire and accept in one cycle
     - closing line only
   * - ``delete``
     - deletes at the front, middle and end of a chain, equal rows, absent
       rows, streams of deletes
     - closing line only
   * - ``full``
     - ``FULL``, a freed slot given to an insert on the same or another
       bucket, push meeting pop on the free list, two heads of one word with
       slot reuse, a slot freed only after its unlink
     - ``FULL`` answers and rows in use, insert pairs that came after their
       delete
   * - ``backpressure``
     - one packet open while ten probes hold matches with ``res_tready`` low,
       packet ends after a miss, a second match while the egress is locked,
       random stalls
     - closing line only
   * - ``ring``
     - every register, read-only and unknown addresses, frames for other
       nodes, short, long and overlapping frames, the initialize command
       under traffic and with a lone insert at each cycle around the fall of
       ``op_tready``, repeated and overlapping commands, counters under
       traffic
     - forwarding delay, ``op_tready`` low window, inserts taken in the last
       cycle before the command
   * - ``reset_core``
     - core reset under traffic, a write pending over it, a long reset with
       frames forwarded and failed, a beat offered at release, register reads
       ending around the release and reads cut by a second reset
     - reads performed around the release and during initialization
   * - ``reset_ring``
     - ring reset swept over a pending write with the core busy, a frame
       running at release, a ring reset after an initialize command and over
       the command itself
     - commands performed over a reset
   * - ``reset_both``
     - both resets together with a frame in flight and a beat offered at
       release
     - closing line only
   * - ``reset_scan``
     - each reset with ``scan_mode`` = 1 against the same reset with
       ``scan_mode`` = 0, timed by the rise of ``op_tready`` after a core
       reset release with a beat offered at release and by reads of ``ID``
       started from four cycles before to one cycle after a ring reset
       release, then traffic, registers, the initialize command and a core
       reset under traffic in scan mode, both resets together and the return
       to functional mode
     - cycles to ``op_tready`` and the first frame taken, in both modes
   * - ``parity``
     - injection by an insert and by a delete that rewrites its predecessor,
       ``PARITY`` repeated, ``MATCH`` beats ahead of ``PARITY``, two inserts
       in flight sharing one injection, operations after a failure
     - closing line only

``reset_scan`` follows the Resets section of the interface. It fails unless
``op_tready`` rises exactly two cycles sooner after a core reset with
``scan_mode`` = 1, and unless the first read performed is the one whose first
byte is taken at the first rising edge after the ring reset release with
``scan_mode`` = 0 and two edges earlier with ``scan_mode`` = 1. Each release
falls on a falling edge of its clock.

The figures from the signoff run named under Mutants are below.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - measured
   * - probe latency, one matching row
     - 15 cycles
     - 13 cycles
   * - each further row
     - 9 cycles
     - 7 cycles
   * - cycles per operation, full table
     - 2.0
     - 1.156
   * - Verilator run time of the twelve runs
     - 40 s
     - 10.3 s

Cases of the review and the models
----------------------------------

Each case of the Jigsaw-HJE protocol models, section Cases for the testbench,
is run once as written and once with ``res_tready`` held at 0 for 20 cycles
from its first timed operation, and ends with probes of every bucket it used.
Cases that need a full table run in ``full``, which refills the table to
2,048 rows around each case. Every refilling insert must answer
``INSERTED``, which shows a lost slot, and the two-heads case ends with an
insert that must answer ``FULL``, which shows a slot freed twice. The head
word of bucket b also holds bucket b ^ 1024 (Jigsaw-HJE implementation plan,
section Memories), so that pair stands for the buckets 2n and 2n+1 of the
models.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - case
     - source
     - run
   * - packet end after a miss
     - protocol models, Cases for the testbench
     - ``backpressure``
   * - second match while the egress is locked
     - protocol models, Cases for the testbench
     - ``backpressure``
   * - retire and accept in one cycle
     - protocol models, Cases for the testbench
     - ``hazard``
   * - push meets pop on the free list
     - protocol models, Cases for the testbench
     - ``full``
   * - two heads of one word
     - protocol models, Cases for the testbench
     - ``full``, ``hazard``
   * - free only after the unlink
     - protocol models, Cases for the testbench
     - ``full``
   * - every egress entry held while another probe owns the packet
     - Design review, S1
     - ``backpressure``
   * - insert in the cycle before ``op_tready`` falls for the command
     - Design review, S2
     - ``ring``
   * - ring reset after an initialize command
     - Design review, S3
     - ``reset_ring``
   * - walk that meets a parity failure
     - Design review, S4
     - ``parity``

In the push and pop case, exactly one of the two inserts must answer
``INSERTED`` when the second insert is accepted after the delete has
answered, and at most one otherwise. The S2 sweep fails unless at least one
insert is accepted in the last cycle before ``op_tready`` falls and then
stays low until the table is initialized. Such an insert must be gone after
the command.

Not checked
-----------

* Scan shift and capture, since ``scan_en`` stays at 0. ``scan_mode`` = 1 is
  run only for its effect on the resets.
* Setup and hold of a reset release with ``scan_mode`` = 1. The bench
  releases on a falling edge, and neither timing mode of the block times that
  path, because the functional mode holds ``scan_mode`` at 0 and the shift
  mode holds both resets at 1.
* The cycle-phase race of Design review row S3, which RTL simulation cannot
  reproduce. Only its outcome (rows kept after a ring reset) is checked.
* A corrupted next pointer or payload parity bit. Only the key parity bit can
  be planted from the ports.
* Which lane takes the injection when two slot writes happen in one cycle.
  The ports do not show when a write happens or on which lane, so the bench
  checks only that exactly one of two inserts in flight takes it.
* Whether the initialize command disarms injection. The interface does not
  say, and no run arms injection across a command.
* Clock ratios other than 800 MHz to 100 MHz.
* The time from an addressed frame to its reply, and the order between
  operations on different buckets, which the interface leaves free.
* The exact value of ``HAZARD_COUNT``, which is checked against a range.
* Counter wrap at 2\ :sup:`32`.

Mutants
-------

The figures on this page come from ``signoff run signoff/hje.toml --only
bench,mutants`` with the testbench of this page, and the full sign-offs of runs
18 and 23 gave the same. 28 of the 30 mutants drawn over all modules and 16 of the 20 in control logic
were caught. The eight mutants that survived earlier benches are listed below
with the check that catches each, or the reason that no check at the ports
can. Each change was also applied by hand to a copy of the RTL and run with
``+seed=1`` and ``+seed=2``. Mutant 20 failed ``reset_core`` and mutant 22
failed ``reset_scan`` both times. The other six passed all twelve runs, with
mutants 101 and 103 applied together in one copy, and all of them but mutant
99 closed every run with the same operations, result beats and core cycles as
the RTL. Another draw, made by the same command with ``--seed 1``, caught 27
of 30 and 18 of 20. Its survivors (numbers 2, 7, 18, 97 and 100 of that draw)
are not examined here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - mutant
     - change
     - verdict
   * - 10
     - ``hash.out_bucket[2]`` inverted
     - Not visible. Every operation's bucket index is XORed with 4 in the
       one register that all its users read, which only renumbers the
       buckets. An index is used only to choose the head bank (bits 1:0), as
       the address of the head word (bits 9:2) and its half (bit 10), and in
       tests for equality. The initialization clears every head word alike,
       and an XOR with a constant keeps every relation between buckets, so
       the ports change in no cycle. The interface shows only which keys
       share a bucket.
   * - 19
     - clock of ``scoreboard.g_entry[8]`` inverted at its gate
     - Not visible. The entry's flops take on the falling edge the same
       bucket and predecessor that they would take on the next rising edge,
       because their data and their gate enable come only from ``core_clk``
       registers. The entry is loaded only while its context is free, and
       the bucket compare, the head requests and the wait for the
       predecessor read it only while the context is busy, which starts at
       that rising edge. This is a half-cycle timing path for static timing analysis.
   * - 20
     - ``crossing.ack_toggle_sync.capture`` inverted
     - Caught by ``reset_core`` (reads cut by a second core reset). After a
       core reset the ring side sees one false acknowledge. At 800 MHz the
       core finishes an access within a ring cycle, so the early reply
       carries correct data. A read that is pending when the core reset is
       asserted again instead receives the previous access's data (ID)
       without an error, where the interface requires a failed access.
   * - 22
     - ``core_reset.scan_mode`` stuck at 0
     - Caught by ``reset_scan`` (core reset with ``scan_mode`` = 1). Without
       the bypass, ``op_tready`` rises 260 cycles after a core reset release
       with ``scan_mode`` = 1, as it does with ``scan_mode`` = 0, where the
       Resets section of the interface requires two cycles fewer.
   * - 99
     - ``lane_one_first ^ conflict`` inverted
     - Not visible against the interface. The lanes then swap priority in
       every cycle without a conflict and keep it through a conflict, so
       only which of two requests to one slot bank goes first changes. The
       two requests always come from operations on different buckets, since
       an operation waits for the one before it on its bucket. The ports do
       show other cycles for the results, but the interface says that
       sharing a bank or a lane has no effect on any result, leaves the
       order between buckets free, and bounds latency only in an idle block,
       where no two requests meet. The workload run measured 1.149 and 1.168
       cycles an operation with ``+seed=1`` and ``+seed=2``, against 1.156
       and 1.163 without the change, both within the bound of 2.0.
   * - 101
     - ``!rst_n`` stuck at 1 in the enable of ``regs.counters[0]``
     - Not visible. The counter's gate stays open, so its register is loaded
       in every cycle, with its own value plus an increment of 0 in cycles
       without an event. It holds the same value in every cycle, and only
       power changes.
   * - 103
     - ``increment[i] != 2'd0`` stuck at 1 in the enable of
       ``regs.counters[2]``
     - Not visible, for the same reason as mutant 101.
   * - 104
     - ``status == STATUS_PARITY`` stuck at 0 in ``walker.hold`` of context 0
     - Not visible. The clear is reached only in ``BEAT_EARLY``, by a probe
       that held a match when its walk met a parity failure, and the next
       state is then always ``BEAT_FINAL``. The context goes on through
       ``RETIRE`` to ``IDLE``, and ``hold`` is read only in ``SLOT_WAIT``,
       which it reaches again only after the next operation loaded into the
       context has cleared it. In an idle block every operation runs in
       context 0, so the ``parity`` run meets this case there.

Release 1.1
-----------

Release 1.1's testbench is release 1.0's with the patches ``eco/tb.patch``
and ``eco/tb_init.patch``, applied in that order by ``make eco-source`` to a
copy, and the ECO's configuration (``signoff/hje_eco.toml``) runs it on the
patched RTL. Release 1.0's testbench is unchanged and still runs on release
1.0. The patches make these changes:

* The model counts ``MISS`` beats as they transfer, clears the count on a
  core reset and expects ``ID`` to read 0x484A4502. Every counter check reads
  ``MISS_COUNT`` with the other counters, so the workload, back-pressure and
  reset runs and the counters read under traffic in ``ring`` all check it.
  A write to 0x15 must fail as a write to a read-only register, and 0x16
  takes its place among the addresses that must fail.
* ``backpressure`` holds one ``MISS`` beat with ``res_tready`` at 0 and
  reads ``MISS_COUNT`` while it waits and after it transfers. The count must
  be unchanged and then one higher.
* ``reset_core`` fails unless a ``MISS`` beat transferred before the core
  reset under traffic, and asserts a core reset 0.1 ns after a ``MISS`` beat's
  transfer edge, after which every counter must read 0.
* ``hazard`` issues pairs of inserts and deletes on the two buckets of one
  head word in consecutive cycles, into each of the first 16 contexts of
  each head bank, with ``res_tready`` held at 0 so that the contexts stay
  busy. A head write lost to a second merge of the same word then shows as
  an ``ABSENT`` delete or a ``MATCH`` probe.
* ``init_drain``, the test of the second patch, writes ``CONTROL`` = 1
  while one to five result beats wait on ``res_*`` with ``res_tready`` at 0.
  The beats are the ``MISS`` beats of one to five probes, or the ``MATCH``
  beats of one probe of a key inserted one to five times. The egress holds
  five beats after their contexts have retired, so in these cases nothing
  but the egress keeps the command waiting. Until every held beat has
  transferred, ``op_tready`` must stay 0, and three reads each of
  ``CONTROL`` and ``STATUS`` must show the initialization running. The beats
  must then leave with the values they had before the command, and the keys
  inserted before it must answer ``MISS``. The test runs after ``ring`` in
  the same run, so the twelve runs of release 1.1 cover fourteen tests.

With the patched testbench on release 1.0's RTL every run fails, at ``ID``
(``register 00 reads 484a4501, expected 484a4502``) or at the first read of
0x15. With ``count_miss`` counting while ``res_tready`` is 0, six runs fail,
among them ``backpressure`` (``counter 15 reads 1218, expected 180 to 180``).

On the RTL patch as it stood before commit 8b5cd23, whose initialize command
did not wait for the egress, ``init_drain`` fails in each of its ten cases at
the first reads after the command (``op_tready rose with 1 result beats of
earlier operations held``). With the check of ``op_tready`` left out, the
first read of ``STATUS`` fails instead (``CONTROL reads 00000001 and STATUS
00000001``), as tried with one, three and five beats.

The ECO's draw of mutants has the same text as release 1.0's outside the
changed files. Without the ``hazard`` case its mutant 1, the merge guard of
the head banks stuck at 0 for bank 0 and context 11, survived the default
runs and was caught only with other seeds. With the case, 29 of 30 mutants
and 16 of 20 in control logic were caught
(``signoff run signoff/hje_eco.toml --only coverage,mutants``), and coverage
reached 99.72% of lines and 99.70% of branches. The survivors are the
changes examined above for release 1.0: ``hash.out_bucket[2]`` inverted
(mutant 10 there), ``lane_one_first ^ conflict`` inverted (99), the parity
clear of ``walker.hold`` (104) and the two counter gate enables (101 and
103). No mutant of that draw falls on the new logic. Eight changes to the new
logic applied by hand (counting while ``res_tready`` is 0, counting every
beat, counting nothing, counting by two, the ``MISS`` status inverted, 0x15
reading ``RESULT_COUNT``, and the counter or ``count_miss`` losing its reset)
were each caught by at least one run. They were applied to the first version
of the RTL patch, in which the counter was a sixth element of the counter
array, and were not repeated on the final one.

On the sources with the initialize command's mend, run 29's sign-off drew
the same five survivors (numbers 11, 99, 102, 105 and 107 of its draw),
caught 29 of 30 mutants and 16 of 20 in control logic, and reached 99.72% of
lines and 99.71% of branches.

900 MHz grade
-------------

The grade is judged by release 1.1's testbench, unchanged, run by the grade's
configuration (``signoff/hje_900.toml``) on the grade's RTL at 1.111 ns. Every
run passes, with 13 cycles for a probe with one matching row, 7 for each
further link and 1.167 cycles an operation. With ``signoff run
signoff/hje_900.toml --only lock,design,bench,coverage,mutants`` at commit
4372a78, 29 of 30 mutants and 16 of 20 in control logic were caught, and
coverage reached 99.72% of lines and 99.70% of branches. The survivors are the
five changes that survived for release 1.1 (``hash.out_bucket[2]`` inverted,
``lane_one_first ^ conflict`` inverted, the parity clear of ``walker.hold``
and the two counter gate enables), and no mutant of the draw falls on the
grade's two changed enables.

The testbench cannot see two things that the grade changes, so two checks of
the project's own stand beside it.

* ``grade-equal`` (``tests/grade_equal``) elaborates release 1.1's RTL and
  the grade's side by side, drives both with the same seeded random traffic
  for 110,000 core cycles at 1.111 ns, and compares every output in every
  core and ring cycle after the first reset. The traffic covers every
  operation and result code, back-pressure, register accesses with
  ``INJECT`` armed while both lanes write, and core and ring resets with
  contexts busy and beats held in the egress. On the first grade, whose
  context and egress gates opened wider with hold multiplexers behind them,
  it found that the egress output register held its value through a core
  reset where release 1.1's loaded the empty beat, so ``res_tdata`` differed
  while ``res_tvalid`` was 0, and the four-state reset check failed on
  ``res_tlast`` as well. Those gates now keep release 1.1's enables (plan,
  section 900 MHz grade). Two planted faults (the output register loading
  while a beat waits, and the predecessor register taking every row) are
  rejected by ``grade-equal-bad``. The grade's RTL also holds the mend of
  the initialize command in its first form (the egress in ``quiet``) where
  release 1.1 waits in the drain's phase alone, and ``grade-equal`` found
  every output equal over its 110,000 cycles (run 28). That traffic takes
  12 initialize commands, and the test does not count how many of them meet
  beats held in the egress, so ``init_drain`` on both is the direct check.
* ``reset-step`` (``tests/reset_step``) asserts the core reset against a
  pending ring read at one point in every core cycle of the crossing, from
  two ring cycles before the request toggle to five after it, for lags 1 to
  3, and fails if any cycle of that window was missed. At 1.111 ns that is 66
  steps a lag. The testbench's own case, ``reads_cut_by_core_reset``, asserts
  the reset 5.0 to 13.75 ns after the frame's last byte, all before the
  request reaches the core side at about 20 ns, so it never reaches the
  window that the new test covers. A planted fault in the crossing, which
  completes an access when the reset lands in its strobe cycle, is rejected
  by ``reset-step-bad`` and passes the testbench's ``reset_core`` run at both
  periods.

A core reset asserted in the last two ring cycles before the crossing answers
(about five to seven ring cycles after the frame's last byte) is seen by the
ring side only after the acknowledge, so the read answers without error, with
the value read before the reset, in every release. The test accepts either
answer there, as the interface allows after its window for a core reset
(Jigsaw-HJE interface, section Register ring).
