Jigsaw-HJE interface
====================

Jigsaw-HJE keeps a chained hash table of 2,048 rows in 2,048 buckets. It takes
insert, delete and probe operations on one 128-bit AXI4-Stream and returns
results on another. A register ring on its own clock sets the hash seed,
starts table initialization and reads the counters. This page gives what is
seen at the ports and registers, fully enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 800 MHz (900 MHz in release 2.0)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``op_tvalid``
     - in
     - 1
     - ``core_clk``
     - operation beat valid
   * - ``op_tready``
     - out
     - 1
     - ``core_clk``
     - operation beat accepted
   * - ``op_tdata``
     - in
     - 128
     - ``core_clk``
     - operation beat
   * - ``res_tvalid``
     - out
     - 1
     - ``core_clk``
     - result beat valid
   * - ``res_tready``
     - in
     - 1
     - ``core_clk``
     - result beat accepted
   * - ``res_tdata``
     - out
     - 128
     - ``core_clk``
     - result beat
   * - ``res_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of an operation's result packet
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - frame byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - frame strobe from the previous node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - frame byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - frame strobe to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode, 0 in functional mode, takes both resets straight from
       their ports
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - scan chain outputs, 0 in the RTL

Both streams follow AXI4-Stream. A beat transfers on a rising ``core_clk``
edge at which ``tvalid`` and ``tready`` are both 1. The block never lowers
``res_tvalid`` or changes ``res_tdata`` and ``res_tlast`` while a beat waits
for ``res_tready``, and ``res_tvalid`` does not depend on ``res_tready``.
``op_tready`` may be 1 while ``op_tvalid`` is 0. The streams carry no TID,
TDEST, TKEEP or TSTRB.

In functional mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is
ignored. ``scan_out`` is 0 in the RTL. Scan is inserted after synthesis, and
``scan_out`` then shows the last flop of each chain, so in functional mode it
is only known, not constant.

Operation beat
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:0
     - ``key``
     - join key
   * - 111:64
     - ``payload``
     - row payload
   * - 119:112
     - ``tag``
     - returned unchanged in every result beat of the operation
   * - 123:120
     - ``opcode``
     - operation code, below
   * - 127:124
     - reserved
     - ignored

.. list-table::
   :header-rows: 1

   * - opcode
     - operation
   * - 1
     - insert
   * - 2
     - delete
   * - 3
     - probe
   * - 0, 4 to 15
     - undefined, answered with one ``BAD_OPCODE`` beat

Tags may repeat. The block never relies on them being unique.

Result beat
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:0
     - ``key``
     - as in the table below
   * - 111:64
     - ``payload``
     - as in the table below
   * - 119:112
     - ``tag``
     - the operation's tag
   * - 123:120
     - ``status``
     - result code, below
   * - 127:124
     - ``opcode``
     - the operation's opcode field as received

.. list-table::
   :header-rows: 1

   * - status
     - name
     - operation
     - key
     - payload
     - meaning
   * - 0
     - ``MATCH``
     - probe
     - the row's key
     - the row's payload
     - one beat for each row whose key equals the probe key
   * - 1
     - ``MISS``
     - probe
     - operation key
     - 0
     - no row of the bucket has the key
   * - 2
     - ``INSERTED``
     - insert
     - operation key
     - operation payload
     - the row was added
   * - 3
     - ``FULL``
     - insert
     - operation key
     - operation payload
     - all 2,048 rows are in use, and nothing was written
   * - 4
     - ``DELETED``
     - delete
     - operation key
     - operation payload
     - a row with this key and payload was removed
   * - 5
     - ``ABSENT``
     - delete
     - operation key
     - operation payload
     - no row has this key and payload, and nothing was written
   * - 6
     - ``BAD_OPCODE``
     - undefined
     - operation key
     - operation payload
     - the opcode is undefined, and nothing was read or written
   * - 7
     - ``PARITY``
     - probe, delete
     - operation key
     - 0
     - a slot read on the walk failed its parity check

Statuses 8 to 15 are never sent.

Operations
----------

A key is hashed to its bucket by a seeded CRC-32C. The CRC register starts at
the active seed and takes the key's bytes from ``key[7:0]`` to ``key[63:56]``,
each byte least significant bit first, with the reflected polynomial
0x82F63B78 and no final inversion. The bucket is bits 10:0 of the result. The
active seed is 0xFFFFFFFF after a core reset and is replaced by the ``SEED``
register only by the initialize command. Because the CRC has no final
inversion, the seed's share and the key's share of the result add by XOR, so
a new seed moves every bucket index by the same XOR constant. Keys that share
a bucket under one seed share a bucket under every seed.

Each bucket holds a chain of rows. Chain order runs from the row inserted last
to the row inserted first, and a delete unlinks its row in place, so the order
of the other rows does not change.

* An insert adds a row with its key and payload at the front of its bucket's
  chain and answers ``INSERTED``. Equal keys, and equal key and payload pairs,
  may be inserted any number of times. When all 2,048 rows are in use it
  answers ``FULL`` and changes nothing.
* A probe answers one ``MATCH`` beat for each row of the chain whose key
  equals the probe key, in chain order, the last of them with ``res_tlast``
  = 1. With no such row it answers one ``MISS`` beat.
* A delete removes the first row in chain order whose key and payload both
  equal the operation's, and answers ``DELETED``, or ``ABSENT`` if there is
  none. Its walk reads the chain up to that row, or to the chain's end when
  there is none. The row's slot becomes free for a later insert.
* An undefined opcode answers one ``BAD_OPCODE`` beat.

Every operation ends with exactly one beat whose ``res_tlast`` is 1. The beats
of one operation leave as one packet, with no beat of another operation
between them.

Order
-----

The order of accepted operations is the order in which they transfer on
``op_*``.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - operations on one bucket
     - take effect in order of acceptance, and their result packets leave in
       that order
   * - operations on different buckets
     - take effect and leave in any order, each packet whole
   * - two buckets whose heads share one head word (buckets b and b + 1024)
     - independent, as if the heads were in separate words
   * - operations whose rows lie in one slot bank, or reach it on one lane
     - no effect on any result
   * - an insert and a delete on different buckets while at most one row is
       free
     - order free: the insert may answer ``FULL`` (the delete went second)
       or ``INSERTED`` (the delete went first)
   * - a delete that frees a slot, and a later insert on another bucket
     - the slot may be given to the insert only after the delete has
       unlinked it, so a row is never in two chains
   * - result packets ready in one cycle
     - leave in any order

An operation whose last result beat has transferred has taken effect for every
operation accepted after that transfer.

An operation of an undefined opcode is ordered with the operations of its
key's bucket like any other.

Parity
------

Every slot stores three even parity bits, over the key, over the payload, and
over the next pointer with its valid bits. A probe or delete checks each slot
that it reads on its walk. When a check fails, the operation ends at once with
a ``PARITY`` beat with ``res_tlast`` = 1. It follows no further pointer,
writes no slot or head and frees no slot. ``MATCH`` beats of the rows read
before the failing one leave ahead of the ``PARITY`` beat in the same packet.
Every failure adds one to ``PARITY_COUNT``.

Writing 1 to ``INJECT`` arms error injection. The first slot write after the
register write is performed stores an inverted key parity bit, and injection
is then disarmed. When two slot writes happen in one cycle, the one of lane 0
takes it. Inserts write their new slot, and a delete whose row is not the
first of its chain rewrites the row before it. A later walk that reads the
slot answers ``PARITY``, and ``PARITY`` is sent again each time, because the
row is not repaired.

The initialize command writes no slot and leaves injection armed.

Latency and throughput
----------------------

Latency is counted in ``core_clk`` cycles, from the edge at which an
operation transfers on ``op_*`` to the edge at which its last result beat
transfers on ``res_*``, with ``res_tready`` held at 1, the block otherwise
idle and initialization done.

.. list-table::
   :header-rows: 1

   * - case
     - bound
   * - probe of a bucket whose chain holds one row, which matches
     - 15 cycles
   * - each further row read on the chain
     - 9 cycles more
   * - probe that answers ``MISS``
     - 15 cycles, and 9 more for each row read after the first

With 16 or more contexts, a stream of operations on uniformly spread keys
against a full table is accepted at no less than one operation every two
cycles on average, with ``res_tready`` held at 1.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. A frame is exactly seven
bytes, sent one byte a cycle on ``ring_*_data`` while ``ring_*_frame`` is 1,
with at least one cycle of ``ring_*_frame`` = 0 between frames.

.. list-table::
   :header-rows: 1

   * - byte
     - field
     - description
   * - 0
     - ``hop``
     - hop count
   * - 1
     - ``control``
     - bit 0 ``write``, bit 1 ``done``, bit 2 ``error``, bits 7:3 passed on unchanged
   * - 2
     - ``address``
     - register address
   * - 3 to 6
     - ``data``
     - register data, least significant byte first

The node stores each frame whole before it sends it on. It sends every frame
with ``hop`` decreased by one, modulo 256. A frame that arrives with ``hop`` =
0 is addressed to this node: the node performs the read or write, sets
``done``, sets ``error`` if the access failed and clears it otherwise,
replaces ``data`` by the value read (a write leaves ``data`` as written), and
only then sends the frame on. A frame that is not addressed to the node
leaves within three cycles of ``ring_clk`` between its last byte in and its
first byte out.

The ring carries one frame at a time, so a master sends the next frame only
once the previous one has returned. A frame whose strobe lasts fewer or more
than seven cycles, or that starts while the node still holds an earlier frame,
is dropped whole and is neither performed nor sent on. The node holds a frame
from its first byte in until its last byte out.

An access fails, with ``error`` = 1 and ``data`` unchanged, when the address
is not in the table below, when a read-only register is written, and when the
core is in reset at any time from the ``ring_clk`` edge that samples the
frame's last byte until five ``ring_clk`` cycles before the edge that samples
its answer's first byte. A core reset asserted later may go unseen, and the
access is then answered as performed before the reset. A core reset that ended
less than three ``ring_clk`` cycles before the frame's last byte may also fail
it.

Registers
---------

Registers are 32 bits wide and sit in the ``core_clk`` domain. Counters count
up by one at each event, wrap at 2\ :sup:`32` and are cleared only by a core
reset. A counter takes an event in within three ``core_clk`` cycles, so a read
whose frame starts on the ring after the event (a beat's transfer, say) always
includes it.

Three revisions of the block exist. Release 1.1 adds ``MISS_COUNT`` and a new
``ID`` value, and is otherwise equal to release 1.0. Release 2.0 is release 1.1
run at 900 MHz, with the same registers and the same ``ID`` value, so the two
are told apart by their clock and not at the registers. The last column gives
the releases that hold each register. In release 1.0 address 0x15 is not in the
table, so an access to it fails.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
     - releases
   * - 0x00
     - ``ID``
     - read
     - 0x484A4501
     - block identifier
     - 1.0
   * - 0x00
     - ``ID``
     - read
     - 0x484A4502
     - block identifier
     - 1.1, 2.0
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - writing bit 0 as 1 starts the initialize command; bit 0 reads 1 from
       the write that starts the command, and from a core reset, until the
       table has been initialized
     - 1.0, 1.1, 2.0
   * - 0x02
     - ``SEED``
     - read, write
     - 0xFFFFFFFF
     - hash seed, taken into use by the initialize command
     - 1.0, 1.1, 2.0
   * - 0x03
     - ``STATUS``
     - read
     - 0
     - bit 0: ``op_tready``; bit 1: initialization runs; bit 2: injection
       armed; bits 15:8: contexts that hold an operation, as defined for
       ``HAZARD_COUNT``
     - 1.0, 1.1, 2.0
   * - 0x04
     - ``INJECT``
     - read, write
     - 0
     - writing bit 0 as 1 arms parity injection; bit 0 reads 1 while armed;
       writing 0 changes nothing
     - 1.0, 1.1, 2.0
   * - 0x10
     - ``OP_COUNT``
     - read
     - 0
     - operations accepted on ``op_*``
     - 1.0, 1.1, 2.0
   * - 0x11
     - ``RESULT_COUNT``
     - read
     - 0
     - result beats transferred on ``res_*``
     - 1.0, 1.1, 2.0
   * - 0x12
     - ``HAZARD_COUNT``
     - read
     - 0
     - operations that found an earlier operation on their bucket still
       holding a context. An operation holds one from its acceptance by the
       scoreboard, two cycles after its transfer when a context is free,
       until its last result beat is in the five-beat queue ahead of
       ``res_*``.
     - 1.0, 1.1, 2.0
   * - 0x13
     - ``FULL_COUNT``
     - read
     - 0
     - inserts answered ``FULL``, counted when decided, which may be before
       the beat transfers
     - 1.0, 1.1, 2.0
   * - 0x14
     - ``PARITY_COUNT``
     - read
     - 0
     - slot reads that failed the parity check, counted when decided, which
       may be before the beat transfers
     - 1.0, 1.1, 2.0
   * - 0x15
     - ``MISS_COUNT``
     - read
     - 0
     - ``MISS`` beats transferred on ``res_*``
     - 1.1, 2.0

Bits that the table does not name read 0 and are ignored on write.

Initialize command
------------------

Writing 1 to ``CONTROL`` bit 0 lowers ``op_tready``. The block finishes every
operation that had transferred before, including their result packets, which
leave as usual. Once no operation is left anywhere in the block, it copies
``SEED`` into the active seed, empties every bucket, marks all 2,048 rows free
and raises ``op_tready`` again. The register write completes on the ring as
soon as the command is taken, before initialization ends. A write while any
initialization runs, the one after a core reset included, has no further
effect.

Resets
------

Each reset is asserted asynchronously and released in step with its own
clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while asserted
     - after release
   * - ``core_rst_n``
     - 32 cycles of ``core_clk``
     - ``op_tready`` and ``res_tvalid`` are 0 from the asserting edge on; every
       operation, result and register in the core is lost; the ring node
       forwards frames and fails register accesses as section Register ring
       states
     - the block initializes the table with the seed 0xFFFFFFFF, and
       ``op_tready`` rises at most 300 ``core_clk`` cycles after
       ``core_rst_n`` rises; every counter is 0
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - ``ring_out_frame`` is 0 from the asserting edge on; a frame held or
       being received is lost; the core keeps working and its registers keep
       their values
     - the node decodes from the next rising edge of ``ring_in_frame`` on
   * - both
     - both lengths
     - both of the above
     - both of the above

A register access that was pending when either reset was asserted is either
performed once in the core, before the reset is released, or not at all, and
is never performed again after the reset. The ring node never performs an
access that it did not receive in a complete frame.

The first operation may be offered in the first cycle after ``core_rst_n`` is
released. It transfers once ``op_tready`` rises. A frame may start in the
first cycle after ``ring_rst_n`` is released.

With ``scan_mode`` = 1 each reset bypasses its synchronizer and acts straight
from its port, so that a tester controls it directly. It is asserted
asynchronously as in functional mode, and it is also released without delay.
The logic of its domain leaves reset at the first rising edge of its clock
after the port rises, two cycles of that clock sooner than with ``scan_mode``
= 0. The release is then an input of that clock domain and must meet setup
and hold to its clock. The minimum lengths are those of the table above.
Apart from the resets, ``scan_mode`` changes nothing, so with ``scan_en`` = 0
the block operates as in functional mode.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted, ``scan_mode`` = 1
     - after release, ``scan_mode`` = 1
   * - ``core_rst_n``
     - as with ``scan_mode`` = 0
     - the same initialization, and ``op_tready`` rises exactly two
       ``core_clk`` cycles sooner than with ``scan_mode`` = 0
   * - ``ring_rst_n``
     - ``ring_out_frame`` is 0 from the asserting edge on, and a frame held
       is lost
     - the node decodes two ``ring_clk`` cycles sooner, so a frame whose
       first byte arrives at one of the last two rising edges of ``ring_clk``
       before the release is performed or sent on, where with ``scan_mode``
       = 0 it is dropped

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - description
   * - ``NUM_CONTEXTS``
     - 17
     - operation contexts, 12 to 24 accepted
