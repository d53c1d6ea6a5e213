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
       pending access fails while the core is in reset.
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
