abutilon-hiz specification
==========================

abutilon-hiz is the early depth-plane culling unit of a GPU raster back end. It takes one coarse
block per cycle, compares the triangle's depth plane with the depth planes stored for each of the
block's screen tiles, and tells the shader engine for every 4x4 quad whether the quad can be
rejected, is accepted outright, or needs the per-pixel test. It is built in ASAP7 for 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C. The GPU carries eight of these units, one per shader engine.

The unit has two levels. ``hiz`` is the top, with the plane cache, the replay queue, the result
queue and the APB block. ``hiz_tile`` is the tester tile, hardened once and placed eight times.

Blocks, tiles and quads
-----------------------

A coarse block is 32x16 pixels, a 4x2 group of 8x8 screen tiles. Tile ``k`` of a block (0 to 7)
sits at column ``tx = k % 4`` and row ``ty = k / 4``, so its origin is ``(8*tx, 8*ty)`` pixels from
the block origin. Each tile holds four 4x4 quads. Quad ``q`` (0 to 3) sits at column ``qx = q % 2``
and row ``qy = q / 2``, with its origin at ``(4*qx, 4*qy)`` in the tile. x grows to the east and y
to the south.

The block address ``blk_addr`` is ``{by[11:0], bx[11:0]}``, the block's row and column on the
screen. The triangle tag ``blk_tag`` is carried to the result and is not interpreted.

Depth planes
------------

A plane is ``z = A*x + B*y + C`` with x and y in pixels. Each coefficient is a signed
two's-complement 38-bit number with 12 fraction bits, in unorm24 depth units, so depth 1.0 is
``2^24 * 2^12``. A plane of 114 bits is ``{C, B, A}`` with A in bits 37:0.

The incoming plane is given at the block origin. A tile first moves it to its own origin:

::

   C' = C + 8*tx*A + 8*ty*B

Every stored plane is kept at its tile's origin. The difference plane against a stored plane
``(As, Bs, Cs)`` is ``D = (A - As, B - Bs, C' - Cs)``, and D is evaluated at the nine quad corners
``x, y`` in ``{0, 4, 8}``. All arithmetic is exact integer arithmetic on the 12-fraction-bit values,
so no input that the formats can hold gives a rounded or wrapped corner value. The widths follow
from the extremes: ``|C'| <= 33 * 2^37`` (44 bits signed), ``|A - As| < 2^38`` (39 bits), and a
corner value is below ``66 * 2^37`` in magnitude (45 bits signed).

Quad classification
-------------------

For each stored plane, a corner passes the depth test when D at that corner satisfies the
configured compare function. D is new minus stored.

==========  ======  ==============================
Function    Code    Corner passes when
==========  ======  ==============================
LESS        0       D < 0
LEQUAL      1       D <= 0
GREATER     2       D > 0
GEQUAL      3       D >= 0
==========  ======  ==============================

Because D is linear, its extremes over a quad lie on the quad's four corners. Against one plane, a
quad is *accept* when all four corners pass, *reject* when none passes, and *ambiguous* otherwise.

A record's tile state decides which planes a quad is tested against:

- clear: one plane ``(0, 0, clear_depth * 2^12)`` from the CLEAR_DEPTH register, for all four
  quads;
- plane-compressed: the planes whose presence bit for that quad is set. The quad is accept when it
  is accept against every such plane, reject when it is reject against every such plane, and
  ambiguous otherwise, also when no presence bit is set;
- uncompressed, and the reserved state 3: every quad is ambiguous.

Each quad's result is a two-bit code:

======  ===========  ==========================================================
Code    Name         Meaning
======  ===========  ==========================================================
0       reject       no pixel of the quad can pass; the quad is culled
1       accept       every pixel passes; no per-pixel depth read is needed
2       ambiguous    the per-pixel test decides
3       uncovered    the tile's bit in ``blk_mask`` is clear
======  ===========  ==========================================================

The result code word holds quad ``q`` of tile ``k`` in bits ``[2*(4*k+q) +: 2]``.

Plane cache
-----------

The plane cache holds one record for each of 256 tile positions in each of eight banks. Bank ``k``
holds tile ``k`` of every block, so the eight tiles of one block never meet in one bank. The index
is ``{by[3:0], bx[3:0]}``, so a window of 16x16 blocks fits. The cache tag is
``{by[11:4], bx[11:4]}``. A lookup hits when the record is valid and its cache tag equals the
block's.

Each bank is one 256x256 single-port SRAM. A record of 256 bits is laid out as follows, and a fill
carries the same layout:

===========  ==========================================================================
Bits         Field
===========  ==========================================================================
113:0        plane 0, ``{C, B, A}``
227:114      plane 1, ``{C, B, A}``
231:228      plane 0 presence, bit q for quad q
235:232      plane 1 presence
237:236      tile state: 0 clear, 1 plane-compressed, 2 uncompressed, 3 reserved
253:238      cache tag (set from the request on a fill; the fill's bits are ignored)
254          valid (set to 1 on a fill, cleared by invalidation; the fill's bit is ignored)
255          reserved, written as 0
===========  ==========================================================================

Lookup pipeline
---------------

The unit is one pipeline. Every block, new or replayed, takes the same path and the same number of
cycles. A block that is accepted in cycle 0 (``blk_valid`` and ``blk_ready`` high at the edge
that ends it) moves as follows:

=======  ==============  ======================================================================
Cycle    Unit            Work
=======  ==============  ======================================================================
1        input stage     block in the ``blk_`` port register
2        lookup arbiter  block in the arbiter's request register, slot granted, index to the
                         eight bank address pins, block to the broadcast register
3        banks, tiles    SRAM read, tag compare, miss OR into the miss register; record and
                         plane into each covered tile's input register
4 to 8   tile            offset, difference, corner rows, corner columns, classify; the miss
                         register is read in cycle 4
9        result stage    codes, address and tag into the result queue
10       ``res_`` port   ``res_valid`` high; the result leaves at the end of cycle 10 when
                         ``res_ready`` is high
=======  ==============  ======================================================================

The table holds at EVALUATORS = 18. At EVALUATORS = 9 the tile takes one cycle more, so the
result stage is cycle 10 and ``res_valid`` is high in cycle 11.

A hit block accepted while ``res_ready`` is high, and kept high, leaves within 12 cycles of its
acceptance. Throughput is one block per cycle on hits.

The result queue holds 15 results behind the ``res_`` port register, which serves as its sixteenth
entry. A result enters the queue only with an entry reserved for it, so the queue never overflows
and a result is never stalled on its way from the tiles.

The rules below use the following counts. Each is taken from the register values after the edge
that ends the current cycle, unless the rule says otherwise.

=====  ============================================================================================
Count  What it counts
=====  ============================================================================================
E      result entries reserved: blocks and replays granted whose result has not yet left the
       ``res_`` port, and missed first passes until the end of the cycle in which the dropped
       result is in the result stage (cycle 9, 10 at EVALUATORS = 9)
P, R   1 when the port register (P) or the request register (R) holds a block
M      new blocks that can still miss: those in the port register, the request register, the read
       cycle and the miss register
=====  ============================================================================================

Cache port
~~~~~~~~~~

The lookup arbiter gives the cache port to one request per cycle. The slot of a new block is
reserved by ``blk_ready`` two cycles ahead, so an accepted block never waits and nothing else may
take that slot. In each cycle the slot goes to the first of these:

1. the invalidation walk, which runs only while no block is in the unit;
2. the block in the request register;
3. a replay of the replay queue's head, under the rule in the section "Misses and replay";
4. a write of the oldest fill in the skid buffer, when the head still has fills to receive.

Otherwise the slot is idle. A read in slot t sees every write of an earlier slot, and the write
of a fill in slot t + 1 no longer affects it.

At EVALUATORS = 9 the slots alternate on a fixed grid that runs from the end of reset. New blocks
and replays are granted only on grid slots, so a tile never receives a block in the second cycle
of another. Fill writes and the walk can take any slot that is free.

Block ready
~~~~~~~~~~~

``blk_ready`` is loaded at the end of cycle t for cycle t + 1. It is high when all of these hold:

- the unit is out of reset, the walk is done, the configuration has been received, and no
  configuration change or invalidation is pending. These two conditions are taken from ``cfg_hold``
  in cycle t, before the edge, so ``blk_ready`` stays high for one cycle after a change becomes
  pending and rises one cycle after the edge that applies it;
- the replay queue's head has not received all of its fills, so no replay is waiting;
- the skid buffer is empty, so no fill write is waiting;
- the replay queue holds fewer than 64 - M blocks, and the staging queue fewer than 8 - M;
- E + P + R < 12;
- at EVALUATORS = 9, cycle t + 1 is a grid cycle. A block accepted in cycle t + 1 is granted in
  cycle t + 3, which is on the grid exactly when t + 1 is.

M includes a block accepted at the edge that ends cycle t, because that block is in the port
register after it. The queue rules thus leave a free replay entry and a free staging entry for the
block that the new ``blk_ready`` lets in. The credit cap of 12 counts every result queued or in
flight, replays included. While ``blk_ready`` is high the skid buffer is empty and no replay waits,
so no replay can be granted ahead of the new block. At most 11 results are then ahead of it, and
with ``res_ready`` high from its acceptance one of them leaves per cycle, so it leaves within 12
cycles.

Fill ready
~~~~~~~~~~

``fill_ready`` is loaded at the end of cycle t for cycle t + 1. It is high when the unit is out of
reset, the skid buffer holds fewer than two fills and the replay queue's head still has fills to
receive or the queue is empty. It therefore falls at the edge that writes the head's last fill and
rises again at the edge of the head's replay grant.

Because ``fill_ready`` is registered, the fill port can take one fill at the same edge that writes
the head's last fill. That fill belongs to the next block. It waits in the skid buffer and is
written no earlier than the slot after the head's replay.

Misses and replay
-----------------

A block with a miss on any covered tile is written to the 64-entry replay queue and to the
8-entry staging queue at the end of cycle 4, when its new block is in the miss register. Its
result entry stays reserved until the end of the cycle in which the dropped result is in the
result stage (cycle 9, 10 at EVALUATORS = 9). A block that hits gives back its replay and staging
entries at the same edge.

The staging queue sends one miss request per covered tile of its oldest block (not only the
missed tiles) on the ``miss_`` port, lowest tile first, and frees the entry when the last one is
taken. Fills return in request order, so the fills arriving always belong to the replay queue's
head. The oldest fill in the skid buffer is written into bank k at the head's index, where k is the
head's lowest covered tile that has not yet received a fill, with the cache tag set from the
head's address and the valid bit set.

The head replays once its last fill has been written. The replay is granted in a cycle in which
the request register is empty, E + P + ``blk_ready`` < 16, with E and P taken from the registers in
that cycle, and, at EVALUATORS = 9, the slot is a grid slot. The replay reserves its result entry in
that slot and leaves the replay queue. Counting P and ``blk_ready`` keeps an entry for each new
block that has already been let in, since their slots come in the next two cycles. A freed entry
goes to a waiting replay before a new block, because ``blk_ready`` stays low while a replay waits.

The replay queue keeps its head in a register, loaded from the register files. After a replay
granted in cycle t the next block is the head from cycle t + 2, so there is no head in cycle t + 1.
A block written at the edge of that grant is the head from cycle t + 3. A block written into an
empty queue at the end of cycle 4 is the head from cycle 7. Fill writes and replays wait while the
head loads.

No fill of a later block is written until the head's replay has read the cache. The replay
therefore hits on every tile and reads the records that its own fills wrote, so each missed block
replays exactly once. A replay that misses is a design fault.

Results leave in pipeline order, so a missed block's result leaves after the results of blocks
accepted after it. Two blocks with the same address keep no order between them. The unit never
writes depth, so either order gives the same codes.

Drain
~~~~~

A pending configuration change or invalidation is applied at the end of a cycle in which all of
these hold:

- ``blk_ready`` is low, and the port and request registers are empty;
- no block is in the read cycle, the miss register, the tiles or the result stage;
- the replay queue, the staging queue and the skid buffer are empty;
- no fill is outstanding.

Results in the result queue may still wait. The walk starts in the next cycle and ``blk_ready``
stays low until it is done. An empty replay queue implies that no fill is outstanding and that the
skid buffer is empty, but the last two conditions are cheap and are checked as well.

A block let in by a ``blk_ready`` that was already high when the request arrived is looked up
before the walk. If an invalidation arrives while block X has the fills of tiles 0 to 3 written
and those of tiles 4 to 7 outstanding, the walk waits for X's last fills and its replay. A walk
started earlier would clear tiles 0 to 3, and X's replay would miss. A fill whose request was
taken before the invalidation is written before the walk, which then clears it, so no such fill is
valid after the invalidation.

Configuration, commands and counters
------------------------------------

The compare function and the clear depth are kept in the APB block, in the ``clk_apb`` domain. The
core works from its own copy and changes it only while the unit is drained. One 4-phase request and
acknowledge handshake carries everything that the APB block sends to the core: a configuration, an
invalidation or a request for a counter snapshot. At most one request is open at a time.

Each request carries a word that the APB block loads at the edge that raises the request and holds
until it raises the next one:

=============  =====  ========================================================================
Field          Bits   Meaning
=============  =====  ========================================================================
kind           3      configuration, invalidation or counter snapshot, one bit each; the
                      configuration bit may be set beside either of the others
select         2      the counter of a snapshot: 0 hit, 1 miss, 2 cull
compare        2      COMPARE when the request is raised
clear depth    24     CLEAR_DEPTH when the request is raised
=============  =====  ========================================================================

The handshake follows four rules:

#. The APB block raises the request only while the request is low, its synchronized acknowledge
   is low and it does not see the core in reset.
#. The core takes the word at the first edge at which its synchronized request is high, its
   acknowledge is low and its reset state (see Resets) is clear. It acts on the word in the next
   cycle and raises the acknowledge at the end of that cycle. No request waits for a drain.
#. The APB block lowers the request at the edge after it sees the acknowledge high. It also lowers
   it, unserved, at the edge after it sees the core in reset.
#. The core lowers the acknowledge at the edge after it sees the request low, and in a core reset.

After a reset, the resend, or the defaults after an APB reset, is raised before any other request
or in the same one. The first request raised once it is due carries the configuration, alone or
beside the invalidation or snapshot of the access that raises it, so it never waits behind a
request from software and that access keeps its own wait states. A configuration write sent while
it is due stands in for it.

The core acts on a word as follows:

- Every request copies compare and clear depth into the pending configuration. Since every word
  carries the APB registers of its time, this copy only brings a pending configuration up to date.
- A configuration request marks the configuration pending and clears the configuration-needed
  flag.
- An invalidation marks an invalidation pending. Beside a configuration, both apply at the same
  edge.
- A snapshot request copies the selected counter into the snapshot register, which the APB block
  reads behind its synchronized acknowledge. The snapshot register changes only when the core takes
  a snapshot request.

``cfg_hold`` is high while the configuration is needed or a change is pending, and ``blk_ready``
follows it one cycle late. The top reports the unit drained (``core_drained``) under the
conditions of the section Drain. At the first edge at which a change is pending and the unit is
drained, the core applies every pending change at once. The configuration moves to
``cfg_compare`` and ``cfg_clear_depth``, a pending invalidation pulses ``walk_start`` for one
cycle, and ``cfg_hold`` falls at that edge unless the configuration is still needed.

Invalidation clears the valid bit of every record in a 256-cycle walk of all banks. An invalidation
applied while the walk runs starts it again at index 0.

The hit and miss counters count tile lookups of covered tiles on a block's first pass, in the cycle
in which the block is in the miss register (cycle 4). The cull counter counts reject codes in
results that enter the result queue, in the cycle in which the result is in the result stage
(cycle 9, 10 at EVALUATORS = 9). They are 32-bit counters in the core clock domain that wrap, and
a core reset clears them. Each counter has four stages: a register of the events with
reject codes already counted per tile, a carry-save sum over the tiles, an add into the counter's
low byte, and the carry into its upper 24 bits. The low byte is shown a cycle late to match the
upper bits, so a counter value never tears.

Resets
------

Each reset pin is active low and asynchronous at the pin. It goes through a two-flop synchronizer,
and flops then reset synchronously. Only valid and control flops have a reset. Datapath registers
are qualified by their valid. Clocks run during reset.

A reset therefore reaches the logic some edges after the pin changes. Below, edge n after a pin
change is the n-th rising edge of that domain's clock after it. The pin is asynchronous, so a
change close to an edge may be seen one edge later, and every count below then moves by one.

=============================================================  ==============================
Event                                                          Edge
=============================================================  ==============================
synchronized reset low                                         2 after the fall
flops reset (core: reset state and configuration-needed set)   3 after the fall
synchronized reset high                                        2 after the rise
flops run again                                                3 after the rise
earliest transfer at a port                                    4 after the rise
walk writes index 0, index 255 (core)                          3, 258 after the rise
``blk_ready`` loaded high at the earliest (core, with the      258 after the rise, 259 at
configuration already applied)                                 EVALUATORS = 9
=============================================================  ==============================

The logic of a domain is in reset from edge 3 after the fall, the first edge at which its flops
are reset, to edge 2 after the rise, the last. No port accepts a transfer while the logic behind it
is in reset. From edge 4 after ``rst_core_n`` falls up to and including edge 3 after it rises,
``blk_ready``, ``fill_ready``, ``res_valid`` and ``miss_valid`` are low. From edge 4 after
``rst_apb_n`` falls up to and including edge 3 after it rises, ``apb_ready`` is low.

Because the port registers follow the synchronized reset, transfers still complete at edges 1 to 3
after the fall. A block or fill taken at one of these edges is dropped by the reset with
everything else in flight. A result taken at one of them has left the unit. A miss request taken
at one of them counts as made before the reset. An APB access that completes at one of them may
have no effect, since the registers are reset at edge 3.

At power-up both resets are applied. The core's configuration-needed flag and the APB block's own
flag for registers not yet sent then give one configuration request once both resets have ended.

Core reset alone (``rst_core_n``):

- every block, result, miss request and fill in flight is dropped. The memory side's fill channel
  is reset with the core and must drop fills for requests made before the reset;
- the counters clear, and the walk invalidates the cache once the reset ends;
- the core's configuration returns to the defaults and pending changes are lost. The core sets its
  configuration-needed flag at edge 3 after the fall and clears it only when it takes a
  configuration request after the reset. The flag is a level, so the APB block sees it and sends
  the configuration again however short the reset was, even a single cycle of the synchronized
  reset;
- the core's reset state is set at the same edge and stays set after the reset until the core sees
  the request low. The core takes no request while it is set. The APB block sees the reset state
  through a synchronizer and shows it in STATUS bit 0;
- ``blk_ready`` stays low until the walk is done and the configuration has been applied.

The reset state decides what happens to a request that is open across a core reset:

- a request that the core took before the reset was acted on once. If it left a pending change,
  the reset discards it. The access behind it completes normally if the APB block saw the
  acknowledge before the reset lowered it, and a counter read then returns the count from before
  the reset;
- a request that the core had not taken is never taken. Its request stays high, so the reset state
  stays set until the APB block sees it. The APB block then lowers the request and ends an access
  that waits on it with ``apb_slverr`` high. A dropped configuration goes over again with the
  resend, and the walk after the reset stands in for a dropped invalidation.

No request is therefore applied twice, and no access waits on a core that will not answer. While
the APB block sees the core in reset it raises no request, and it ends the accesses that need the
core at once. The interface note gives what an access sees then, in its section Registers.

APB reset alone (``rst_apb_n``): the APB registers return to their defaults, an open request is
dropped, and the defaults are then sent to the core as a configuration change, applied on drain as
any other. The core may still act on a request that it took before the APB reset, and the defaults
follow it. The APB block raises no request until it sees the acknowledge of the dropped one low.
Traffic on the core ports carries on and the counters keep counting.

Clocks
------

``clk_core`` (943 ps) runs the whole datapath and both levels. ``clk_apb`` (5 ns) runs the APB
registers and is asynchronous to ``clk_core``. A single bit crosses between them only through a
two-flop synchronizer, and it leaves a flop of its own domain. A word crosses only while it is
held, into flops whose clock gate opens behind a synchronized request or acknowledge.

=========================  ===========  ==================================  ========================
Signal (in ``u_apb``)      Direction    Synchronizer or register            Qualified by
=========================  ===========  ==================================  ========================
``u_regs.request``         to core      ``u_core.u_request_sync``           --
``u_regs.request_*``       to core      ``u_core.taken_*``,                 clock gate
(31 bits)                               ``u_core.pending_compare``,         ``u_capture_gate``,
                                        ``u_core.pending_clear_depth``      opened by the
                                                                            synchronized request
``u_core.acknowledge``     to APB       ``u_regs.u_acknowledge_sync``       --
``u_core.core_reset``      to APB       ``u_regs.u_core_reset_sync``        --
``u_core.config_needed``   to APB       ``u_regs.u_config_needed_sync``     --
``u_core.core_busy``       to APB       ``u_regs.u_core_busy_sync``         --
``u_core.snapshot``        to APB       ``u_regs.apb_rdata``                select of the read data
(32 bits)                                                                   by the synchronized
                                                                            acknowledge
=========================  ===========  ==================================  ========================

The request word is loaded at the edge that raises the request and holds until the next request
is raised, which follows the acknowledge's return to low. The core takes it at least two core
cycles after the request rises. The snapshot register is loaded at the edge that raises the
acknowledge and holds until the core takes the next snapshot request, which the APB block raises
only after it has read the snapshot and seen the acknowledge low. One core period bounds every
crossing path, so a word has settled before the edge that takes it.

``core_busy`` registers, in the core, any pending change, a pending invalidation in the cycle it is
applied, ``walk_start`` and ``walk_busy``, so STATUS bit 2 has no gap between an applied
invalidation and the walk.

Protocol models
---------------

The replay and fill protocol is checked by two Murphi models, run with ``make model`` (rumur, two
threads). Both are built at the smallest size at which requests collide: two tiles, two block
addresses on one bank index, a replay queue and a staging queue of 2, two result entries, a skid
buffer of 2 and a memory side that holds up to two requests. ``res_ready``, ``miss_ready``, the
memory side's fill timing and the block input are free in every cycle.

- ``replay_messages.m`` treats the queues, the cache, the memory side and the result port as
  agents that exchange blocks, miss requests, fills and results in any order. A message that its
  receiver does not expect is an error.
- ``replay_pipeline.m`` steps the pipeline cycle by cycle with the registers, queues and counts of
  this specification, the invalidation drain and walk, and the core reset. It runs a second time
  with the EVALUATORS = 9 slot grid.

Both check that a fill is written only to the bank and index of the request it answers and only
while it belongs to the replay queue's head, that a replay never misses and reads its own fills,
that no queue overflows, and that a result leaves at most once. Each has a liveness property: from
every reachable state, with suitable input, every accepted block can leave and a pending
invalidation can be applied. The pipeline model also checks that a block accepted after an
invalidation never hits a record fetched before it.

=======================  ==========  ==========
Run                      States      Time
=======================  ==========  ==========
messages                 731,655     8 s
pipeline                 333,715     70 s
pipeline, slot grid      369,990     75 s
=======================  ==========  ==========

Each rule of the sections "Lookup pipeline" and "Misses and replay" was also removed in turn. The
failures found this way are bench cases:

===========================================  =======================================================
Rule removed                                 Failure
===========================================  =======================================================
fill writes held while the head is complete  the next block's fill is written while the head's
                                             replay waits, and the head reads a record that is not
                                             its own
replay granted only with a result entry      a result reaches a full result queue while
                                             ``res_ready`` is low
credit cap counts the request register       hits back to back with ``res_ready`` low overflow the
                                             result queue
M counts the read cycle and miss register    misses back to back overflow the replay queue
drain needs an empty replay queue            the walk clears a head's written fills and its replay
                                             misses
drain needs ``blk_ready`` low                the block let in with the request meets the walk in
                                             its reserved slot
memory side needs no later request           a memory side that holds a fill until a later request
                                             is taken deadlocks with the unit
===========================================  =======================================================

The models leave out the following:

- the data of records and the quad codes; a record is identified by the fill that wrote it;
- the tile pipeline's length, which the pipeline model shortens to one stage, and so the
  12-cycle latency bound, which the testbench checks;
- blocks covering tile 1 alone in the pipeline model, to keep the run short;
- the replay queue's head register load from the register files; fill writes and replays wait
  while it loads;
- configuration changes, which wait for the same drain without the walk, and the APB crossing;
- invalidation and reset in the message model;
- fairness: liveness shows that every block can leave, not a bound on how long a replay waits.

ECO 1: culling off
------------------

ECO 1 adds COMPARE bit 2, CULL_OFF, as a patch to the RTL, bench and reference model in ``eco/``.
It is not in release 1.0.1, where bit 2 is an unused bit. While CULL_OFF applies, every quad of a
covered tile gets the ambiguous code, and the quads of uncovered tiles keep code 3. The tiles still
classify every block, and the top forces their codes to ambiguous where they enter the result
stage, ahead of the select of the uncovered code. The force therefore reaches the result queue and
the cull counter alike, but not results already in the queue, so CULL_COUNT stands still from four
cycles after the edge at which CULL_OFF applies. CULL_OFF is part of the configuration. It rides
as bit 2 of the compare field of the request word, travels with the compare function and applies
at the same edge, with no block in flight, so a block's codes follow the configuration under which
the block was accepted, also across a replay. Nothing else changes: the cache, tag checks, misses,
fills, replays, result order, latency and the hit and miss counters behave as with culling on. The
tiles keep their two-bit compare input.
