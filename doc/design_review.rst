Design review
=============

The plan was reviewed against the requirements before design work started,
and again later for hazards in ordering, initialization, the register crossing
and parity. Each row gives a failing case that the review could show, the fix
taken into the plan, and the test or run that covers it. A test named here is
a run of the top-level testbench (``+test=NAME``) unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A probe on a chain of three matching rows sends its first beat with
       ``res_tlast`` = 0, and a miss beat of another probe leaves before its
       second beat. A consumer without TID then reads two wrong packets.
     - serious
     - The egress keeps each operation's beats together as one packet. Tags
       may repeat.
     - ``backpressure`` (packet contiguity with multi-match probes among
       misses)
   * - R2
     - A completed ring access leaves request and acknowledge equal. A core
       reset alone clears the acknowledge, and the core then sees a new
       request and repeats the access. A ring reset alone makes the core
       perform an access built from reset values.
     - serious
     - Handshake toggles and synchronizers are cleared by both resets. A
       pending access fails when the core is in reset within the window of
       the Jigsaw-HJE interface, section Register ring.
     - ``reset_core``, ``reset_ring`` (reset swept over every cycle of an
       access)
   * - R3
     - The initialize command runs with live contexts. An insert accepted
       during initialization writes a head that is then cleared, or restores
       an old head whose slot is handed out again. A seed write moves stored
       keys to other buckets.
     - serious
     - Initialize lowers ``op_tready``, drains the block, copies the seed,
       initializes and reopens. The seed takes effect only through it.
     - ``ring`` (seed write and initialize under traffic)
   * - R4
     - ASAP7 has no scan flop with a clear, so flops with an asynchronous
       reset cannot be swapped, and a plain synchronous reset leaves
       ``op_tready`` high for one edge after reset is asserted.
     - serious
     - Functional flops reset synchronously, clock gates are open in reset,
       and ready and valid outputs are forced low by the reset synchronizer's
       output.
     - ``reset_core``, ``reset_both`` (beat offered in the asserting cycle);
       scan shift simulation of the final netlist, ``make -C tests
       scan-shift`` (run 23: 783 bits through each of the 16 chains)
   * - R5
     - With ``res_tready`` low, a probe holding one match receives a second
       one, and the lane return cannot be stalled, so a beat is lost.
     - serious
     - A context has room for two beats and issues a slot read only while it
       holds at most one, so a returning match always has a place.
     - ``backpressure``
   * - R6
     - The stock SRAM models OR a write into the old word and start unknown,
       so a cleared head stays unknown and a moved head reads as the OR of
       two indices.
     - serious
     - The project's own models with a plain write, used in RTL and netlist
       simulation. The 16 macros are black boxes in the GDS.
     - ``delete``; gate-level simulation of the synthesised and final
       netlists with these models, ``signoff`` gatesim (run 23: every test
       passes from each of four initial states)
   * - R7
     - The first context region held about 4,200 um2 against about 3,800 um2
       of context cells, 90% full before growth.
     - serious
     - An 8 um port strip and a context band of about 7,500 um2 under the
       head columns and the first three slot banks.
     - placement run, utilization by region and congestion map
   * - R8
     - Lane muxes inside a 7 um channel put up to 536 wires through 449
       tracks. The bank clock pin sat 84 um up a cell-free channel with about
       115 ps of slew.
     - serious
     - Channels hold no cells. Muxes, hold cells and clock buffers sit at the
       channel foot. Macros are placed MX, so their clock and address pins
       face the spine. SRAM clocks come early from trunk taps.
     - floorplan check in CI; global route with 0 overflow (run 23); clock
       slew at every clock pin, at most 39.5 ps at TT against 60 ps,
       ``signoff`` clocks (run 23)
   * - R9
     - A 490 um clock path from the northeast pin with two fan-out levels and
       a gate stage gives 350 to 400 ps of insertion, and unbalanced gated
       branches give more than 80 ps of skew.
     - serious
     - An SLVT trunk ending at the west registers' centroid, a stage budget
       of 150, 100 and 100 ps, and each gate placed with its flops.
     - insertion delay and skew script at SS, ``make clock-check`` (run 23:
       276.4 to 309.5 ps, skew 33.1 ps)
   * - R10
     - A 60 um bump grid shared by both rails gives about 3% of drop from the
       slot banks alone.
     - serious
     - Each rail has its own pads on a 60 um grid, VDD and VSS offset by
       30 um, each modelled across its 16 um footprint on 1.6 um M8 and M9
       straps.
     - ``signoff`` ir on the final layout (run 23: 1.79% on VDD, 1.70% on
       VSS)
   * - R11
     - A retire and an accept on one bucket in the same cycle leave the new
       operation waiting for a retire pulse that has passed, or on its own
       context.
     - minor
     - A retiring context is left out of that cycle's compare and is not
       reallocated in it. Waiters watch the predecessor's busy bit.
     - Murphi pipeline model; ``hazard``
   * - R12
     - Holding a match only until the next link shows another match loses
       ``res_tlast`` on the chain [K, J, J] and sends it twice on [K, J, K].
     - minor
     - The latest match is held until another match or the chain's end, and
       only the end sets ``res_tlast``.
     - ``backpressure``, ``smoke``
   * - R13
     - The first schedule counted 14 cycles from handshake to handshake,
       leaving one spare cycle, and a second matching link adds a cycle at
       the port.
     - minor
     - Latency is defined from handshake to handshake. The plan schedules 13
       and 6 cycles, so at most two stations may be added to the loop.
     - ``latency``
   * - R14
     - A ring node released from reset in mid-frame reads a data byte as the
       hop count, and decodes a frame cut short by a reset upstream.
     - minor
     - Decoding starts at the next frame start after reset, and only a frame
       of full length is acted on.
     - ``reset_ring``, ``ring`` (short and long frames)
   * - R15
     - "Inject into the next slot write" is ambiguous when both lanes write
       in one cycle.
     - minor
     - Exactly one write takes the injection, lane 0's when both write.
     - ``parity``
   * - R16
     - The request bus was stated as 140 bits, but a request needs data,
       index, write flag and a valid.
     - minor
     - The bus plan counts 141 wires for each lane's request.
     - bus plan table, ``doc/bus_plan.rst`` (``make bus-plan``); its net
       counts take every net on a segment's paths, logic included, so the
       table alone does not show the 141 wires
   * - S1
     - With every egress entry reserved by probes that hold a match while
       another probe owns the packet, the owner can never reserve an entry
       and the result stream stops. A deeper queue instead loses a row when a
       barred context receives its next match.
     - serious
     - No reservations. Only the packet's owner may push while the egress
       is locked, and a context issues a slot read only while it holds at
       most one of its two beats, so other contexts wait with their beats
       held and nothing is lost.
     - ``backpressure`` (one packet open while eight probes hold a match)
   * - S2
     - An insert transfers just before the initialize command lowers
       ``op_tready`` and is still in the hash stage when every context is
       idle. Initialization starts, the insert then pops an index from the
       old free list, and that slot ends up in two chains.
     - serious
     - Initialization waits until the skid buffer, the hash stage and the
       scoreboard input are empty as well as every context and the head
       manager.
     - ``ring`` (insert in the cycle before ``op_tready`` falls)
   * - S3
     - A ring reset asserted asynchronously near a ``core_clk`` edge clears
       the last toggle flop and the edge-detect flop in different cycles, so
       the last access, an initialize command, runs again and erases the
       table. RTL simulation and timing both pass.
     - serious
     - Each side brings the other domain's reset in through a plain two-flop
       synchronizer, so it asserts and releases on the local clock, blocks
       the access strobe, and reaches the handshake two flops ahead of the
       delayed toggle.
     - ``reset_ring`` (ring reset after an initialize command, rows kept);
       the cycle-phase race itself is not reproducible in RTL simulation and
       rests on the structure
   * - S4
     - A flipped next-valid bit links a slot to itself. Parity detects it but
       only counts it, so the probe walks forever, the bucket's later
       operations fill the contexts and initialize cannot drain them.
     - serious
     - A parity failure ends the operation with a ``PARITY`` beat, follows
       no pointer, writes nothing and frees nothing.
     - ``parity`` (operations after the failure complete); a corrupted next
       pointer cannot be planted from the ports, so only the key parity bit
       is tested

Release 1.1 ECO
---------------

The ECO was reviewed twice: once by reading the plan of the ECO stages before
they were written, and once in a review that had only the requirements, the
plan and the interface, while the first trials ran. Rows E1 to E5 come from
the first, E6 to E15 from the second. The runs named here are described in
the run record "Runs 24 and 25".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.0's final database is filled, so no site is free for a new
       cell and legalization moves start cells to make room.
     - serious
     - The patch stage removes the filler and decap cells first, and the
       route stage places them again after the last route.
     - patch stage report (68,377 cells removed); ``frozen`` placement
   * - E2
     - One ``ICGx1`` on 32 flops breaks the 60 ps clock slew limit, and
       clock gates are not used by repair, so no later stage mends it.
     - serious
     - The gate is built as the clock-tree stage builds every gate, as SLVT
       ``ICGx8DC`` copies of at most 16 flops at their clusters' centres.
     - ``clocks`` on the ECO's database; ``make eco-clock-check``
   * - E3
     - The ECO's route has no V1 keep-out around clock gates, so the router
       can put a V1 cut 18 nm from a gate's own cut, where the deck asks for
       23 nm (V1.S.2).
     - serious
     - The route stage keeps the metal ECO stage's keep-out around every
       clock gate, old and new, and stops on any conflict or router
       violation.
     - route stage report (0 conflicts, 0 violations); ``drc``
   * - E4
     - Repair resizes a start cell to mend a path. The new size does not
       fit its old place, so legalization moves it and ``frozen`` placement
       fails.
     - serious
     - Start cells are held from repair and may only swap threshold
       voltage, which keeps the footprint. Legalization locks them.
     - ``frozen`` placement (0 cells moved)
   * - E5
     - The rerouted-net target is estimated from the nets whose pins
       change, but the router also moves neighbouring wires and clock trunk
       wires, so the target is missed.
     - minor
     - The target comes from a trial route of the ECO on a copy of the
       database, with a stated margin.
     - ``goals`` (nets rerouted)
   * - E6
     - With the new gate enabled by ``regs.miss_increment`` alone, the
       counter's synchronous clear never reaches its flops during a core
       reset, and ``MISS_COUNT`` keeps its value.
     - serious
     - The enable is ``regs.miss_increment`` or the synchronized reset, as
       for every gate, and the plan says so.
     - ``reset_core`` (counters read after a core reset); ``equiv``
   * - E7
     - The plan gave no figure for the rerouted-net target.
     - minor
     - The figure is taken from the trial route (see E5).
     - ``goals``
   * - E8
     - The patched netlist has no scan, so the cone copy leaves the new
       flops' scan enables and the new gate's test enable open, and chain
       14 fails in shift.
     - serious
     - The patch connects each new flop and gate copy to its sibling's
       ``scan_en`` leaf, and repair sees ``scan_en`` as a free input.
     - ``make eco-own-checks`` (scan shift through every chain)
   * - E9
     - The 32 counter flops join chain 14, which grows to 715 flops against
       682 to 684 on the other core chains, and a shift takes 4.7% longer.
     - minor
     - Accepted and stated in the plan, since balancing would restitch
       every chain.
     - scan shift with the new lengths
   * - E10
     - Fill and decap cells are removed and not placed again, or, placed
       again, count as added cells against the target.
     - minor
     - Fill is placed again after the last route. Sign-off counts logic
       cells only (653 added in run 25, fill not among them).
     - ``frozen`` figures; ``drc``, ``lvs``
   * - E11
     - The router moves clock trunk wires and the new gates load two
       leaves, while insertion keeps only 40 ps to its limit.
     - minor
     - Clock check and sign-off's clock checks run on the ECO's database.
     - ``make eco-clock-check``; ``clocks``
   * - E12
     - Release 1.0's testbench expects ``ID`` 0x484A4501 and does not read
       address 0x15, so it cannot check the ECO and its mutants survive.
     - serious
     - A testbench patch checks ``MISS_COUNT`` and ``ID`` in every run that
       reads counters, with stalled, back-to-back and reset cases.
     - ECO ``bench``, ``coverage`` and ``mutants``
   * - E13
     - Each counter flop after its own sibling alternates the chain between
       two gate branches, 64 hops across branches that need hold buffers.
     - minor
     - The 32 counter flops follow each other as one run.
     - patch stage report; hold buffers in the run record
   * - E14
     - Each new flop inverts the rest of its chain, so a per-flop load or
       unload map of chain 14 changes.
     - minor
     - The shift test traces the polarity of every chain from the layout.
     - scan shift
   * - E15
     - The plan's event-wire budget, the places of ``count_miss`` and the
       count of cone cells did not agree with each other.
     - minor
     - Corrected in the plan.
     - none needed

900 MHz grade
-------------

The plan of the 900 MHz grade was reviewed twice: once by reading, before its
section was written, and once in a review that had only the requirements, the
plan and the interface. Rows G1 to G5 come from the first, G6 to G16 from the
second. The runs named here are described in the run record "Runs 26 and 27".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A list of paths to mend taken from the bus plan alone misses release
       1.1's worst path (a context's slot request to the lane gate, +19.9 ps
       at 800 MHz only after 33 SLVT swaps) and the stream ports, which keep
       only 10 to 30 ps at 1.111 ns.
     - serious
     - The list comes from every endpoint of release 1.1's final database
       timed at 1.111 ns, and the plan gives each stream port's budget.
     - ``make g900-endpoints`` (1,079 endpoints, by unit and by port); the
       grade's ``timing`` checks, not run yet
   * - G2
     - The bounds leave two cycles on the probe (13 of 15) and two on each
       link (7 of 9), and every added register stage in the walk loop costs
       one of each, so three stages break both bounds.
     - serious
     - The plan counts added stages and mends the late gate enables without
       one.
     - ``latency`` run of the grade's bench (13 and 7 cycles); the goals
       ``bench_max_probe_latency_cycles`` and ``bench_max_link_latency_cycles``
   * - G3
     - The testbench fixes ``NUM_CONTEXTS`` at 17. Its ring run fails when
       ``STATUS`` reports more busy contexts, and its held-pair case needs more
       contexts than the 15 probes it holds, so a grade with a different
       count fails the bench.
     - moderate
     - The grade keeps 17 contexts.
     - ``ring`` and ``hazard`` runs of the grade's bench
   * - G4
     - The bench steps the core reset against a pending ring read in fixed
       1.25 ns steps, so at 1.111 ns one core cycle of the crossing is never
       hit in a ring cycle.
     - moderate
     - A test of the project's own steps the core reset by the grade's
       period through every cycle of the crossing.
     - ``make -C tests reset-step`` and its bad case
   * - G5
     - The locked pending list holds the one row ``*``, which was thought to
       reject the grade's own rows. It does not: on a copy of the project with
       two rows of the grade's form (``hje-900:timing`` and
       ``hje-900:goals:bench_max_probe_latency_cycles``) in
       ``signoff/pending``, ``signoff lock`` gave LOCK PASS.
     - none
     - No change.
     - ``signoff lock`` on that copy
   * - G6
     - A register behind a widened gate whose synchronous reset sat in the
       new-value leg would keep its value through reset, since the late
       condition is 0 then. A valid flag in the output register's group would
       let a beat leave after reset.
     - serious
     - The first grade had it in the data. Its egress output register held
       the last beat through a core reset where release 1.1's loaded the
       empty beat, so ``res_tdata`` differed while ``res_tvalid`` was 0 and
       the four-state reset check failed on ``res_tlast``. The hold
       multiplexers were first made to load in reset and then left out with
       G7, so the context and egress gates keep release 1.1's enables.
     - ``grade-equal`` (resets mid-walk and with beats held) and the own
       four-state reset check on the grade's RTL; ``reset_core`` and
       ``reset_both`` runs of the grade's bench
   * - G7
     - The only evidence of closure was a placed run with ideal clocks on RTL
       with the lane gate change alone. Moving a term off an enable gains 110
       to 120 ps, less the new multiplexer, and the output register's hold
       multiplexer adds a level on the paths into ``res_tdata``.
     - serious
     - Shown by run 27's first grade: the selects drove up to 516 flops, the
       clock tree's database had 5,490 more cells, and the first global
       route read -278.0 ps with 18.8% more wire. The context and egress
       gates keep release 1.1's enables, and their rows are mended by
       synthesis and repair, as in trial 26b.
     - the grade's ``slack`` check, not run yet; run 27's grade met setup
       and hold after its ECO stage on the flow's extraction (+7.3 and
       +9.0 ps)
   * - G8
     - The payload and predecessor gates still open on a context's load,
       which the scoreboard's allocation decides in the same cycle, so the
       path from ``busy`` to ``pred_gate`` keeps its form.
     - moderate
     - The gates keep release 1.1's enables, load included. The priority pick
       is mapped as a balanced tree by the speed script, and repair meets the
       path after the clock tree.
     - the grade's ``slack`` check, not run yet; run 27's grade met setup
       and hold after its ECO stage on the flow's extraction (+7.3 and
       +9.0 ps)
   * - G9
     - The synchronized core reset misses by 36.4 ps to the return gates, and
       the ports that it drives keep +0.6 and +9.3 ps at 1.111 ns, with no
       change planned.
     - moderate
     - Left to the flow, which buffers the reset tree for timing after the
       clock tree. The ports' slack is given in the run record.
     - the grade's ``slack`` check, not run yet; run 27's grade met setup
       and hold after its ECO stage on the flow's extraction (+7.3 and
       +9.0 ps)
   * - G10
     - The lane registers and the ingress main entry now take values that
       release 1.1 never held, and nothing checked that every use is
       qualified, for instance a parity injection while both lanes write one
       bank.
     - moderate
     - A check of the project's own runs release 1.1's RTL and the grade's
       side by side under random traffic, register accesses with ``INJECT``
       armed, back-pressure and resets, and compares every output in every
       cycle.
     - ``grade-equal`` and its bad case; the grade's ``parity`` run
   * - G11
     - The ``op_tvalid`` row counted 95 endpoints without naming them, and
       the skid entry also loads on a transfer.
     - minor
     - All 95 are flops of the main entry. The skid entry missed nowhere and
       keeps its enable.
     - ``make g900-endpoints``
   * - G12
     - The flow stitches the chains again, so the grade's chain lengths,
       order and polarity differ from release 1.1's, and the top level needs
       new scan data as well as the new period.
     - moderate
     - The plan and the integration notes give the grade's own chains.
     - scan shift on the grade's database, not run yet (no final database)
   * - G13
     - 32 ``core_clk`` cycles of core reset last 35.6 ns at 1.111 ns, not the
       40 ns of the plan's derivation.
     - minor
     - The plan restates it: at least three ``ring_clk`` edges against the
       two that the ring side's synchronizer needs.
     - reset runs of the grade's bench at 1.111 ns; ``reset-step``
   * - G14
     - The shift constraints were said to differ from the release's in the
       clock period, while the shift clock stays at 10 ns.
     - minor
     - Corrected: they differed only in the handshake bound; since release
       1.1's shift constraints time the clocks as related, they are equal.
     - none needed
   * - G15
     - The schedule gives 6 cycles a link and the bench reads 7.
     - none
     - Not a fault. The bench's 7 is a chain of equal rows, where the held
       beat leaves before the next read; one match takes 6 (13, 19 and 25
       cycles for one, two and three rows). The plan says so.
     - ``latency`` run of the grade's bench
   * - G16
     - The interface gave ``core_clk`` as 800 MHz and two revisions, and
       release 2.0 keeps ``ID`` 0x484A4502, so it cannot be told from release
       1.1 at the registers. The plan counted four changed gates.
     - minor
     - The interface lists release 2.0 and its clock and says that the two
       share the ``ID`` value. The plan lists each enable that changes.
     - the grade's bench (``ID`` in every counter read)
