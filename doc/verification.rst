Verification
============

Testbench
---------

The top-level testbench ``hiz_tb`` (``tb/hiz_tb.sv``) drives ``hiz`` at its ports and nowhere
else. It was written from the specification and the interface note, not from the RTL, and it
checks every result against the reference model ``hiz_ref_pkg``. The model computes each quad
code from the formulas of the specification's sections Depth planes and Quad classification with
exact 64-bit signed arithmetic, which holds every corner value (below 66 * 2^37 in magnitude). At
time 0 of every run the bench checks the model against cases worked out by hand: a plane equal to
the stored one, one unit above and below it under each compare function, zero crossings at the
middle corners, the tile-origin offset, the clear, uncompressed and reserved states, two planes
that agree, disagree or split by quad, the widest corner values, and uncovered tiles.

Stimulus
~~~~~~~~

We keep the records in memory fixed for a run, so the expected codes of a block don't depend on
whether it hit or replayed:

- Each record is a function of the block address, the tile and the run's seed
  (``hiz_stimulus_pkg``). A record is clear in 6 of 32 cases, plane-compressed in 20, uncompressed
  in 5 and in the reserved state in 1. Presence masks take every pattern.
- The stored planes of one address lie near one surface, and an incoming plane aims at a stored
  plane or the clear plane of one of its covered tiles, with no offset, a zero at one corner, or a
  random slope. Reject, accept and ambiguous each make up a quarter to two fifths of the codes
  under every compare function.
- Masks are full in about a third of the blocks, empty in 3%, a single tile in 10% and random
  otherwise.

The ``extremes`` run also sets records of its own for fresh addresses, which take the place of
the hashed ones in the memory side and in the model. They hold carry patterns for the corner
array's row adders:

- For y = 4 and y = 8, and each bit k up to 35 and 34, the difference plane is chosen so that the
  row adder generates a carry at bit 0, propagates it to bit k - 1 and kills it at bit k. Above
  bit k every bit kills, or every bit propagates with no carry in. Which operand propagates each
  bit below k is random.
- Corner (4, y) is then -1 (+1 in the second form) and the other three corners of the quad east of
  it have the same sign. A carry that any node of the adder passes over bit k, or drops below it,
  therefore turns that quad ambiguous under every compare function.
- Each tile stores one y = 8 pattern, present in quads 2 and 3, and one y = 4 pattern, present in
  quads 0 and 1, so that every quad is judged against one plane. Plane order is random, so both
  lanes see both rows.

The memory side returns one fill for each request, in request order, after a random latency and
with random gaps in ``fill_valid``. It holds ``fill_valid`` and ``fill_data`` until the fill is
taken, puts junk in bits 255:238 of each fill, lowers ``miss_ready`` only while fills are
outstanding, and drops every request taken before the third ``clk_core`` edge after
``rst_core_n`` falls.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Results
     - Every result matches one block in flight by triangle tag and address, with the codes that
       the reference model gives under a configuration that the block may have met. Every
       accepted block leaves exactly once. A block leaves no sooner than 10 cycles after
       acceptance (11 at 9 evaluators), and never ahead of a hit block with another address
       accepted before it.
   * - Hit latency
     - A block that is sure to hit, accepted with ``res_ready`` high and kept high, leaves within
       12 cycles of acceptance (DR-2).
   * - Miss requests
     - A missed block requests each covered tile once, lowest tile first, and no other block's
       requests come in between. A block leaves only after all its fills. A block that is sure to
       hit never requests a fill, and one with a covered tile known to be absent always does
       (DR-3, R-2).
   * - Configuration order
     - Over blocks in acceptance order, the configuration in use only moves forward.
   * - Resets
     - No transfer is possible from edge 4 after a reset pin falls up to edge 3 after it rises:
       ``blk_ready``, ``fill_ready``, ``res_valid`` and ``miss_valid`` are low (core) or
       ``apb_ready`` is low (APB). After a core reset, ``blk_ready`` is loaded high no earlier
       than edge 258 (259 at 9 evaluators), at the end of the walk (specification, section
       Resets). A pin that rises again before edge 3 still gives a whole reset, and what is taken
       at edges 1 to 3 is dropped. In test mode (``scan_mode`` high) each of these edges comes two
       edges earlier.
   * - Port rules
     - From the specification's section Lookup pipeline: ``fill_ready`` is high whenever no block
       is in flight, ``blk_ready`` is low in the cycle after a fill is taken, since the fill then
       waits in the skid buffer, and ``blk_ready`` is low while 12 or more blocks are in flight
       that are all sure to hit, since each holds a credit.
   * - APB
     - Responses and wait states follow the interface note's section Registers. The wait states
       are checked against its table when the bench knows whether the handshake is idle, busy or
       facing a core in reset, and accesses close to a reset or during a resend after one are
       held only to a timeout of 100 cycles. STATUS shows a change pending right after each
       write, and a write of 0 to COMMAND leaves the cache alone.
   * - Counters
     - Once the unit has drained at the end of every run, CULL_COUNT equals the reject codes
       seen, HIT_COUNT and MISS_COUNT add up to the covered tiles of all first passes, and each is
       at least the lookups that the bench knew to hit or miss. In the ``counters`` run the bench
       knows every lookup, so both are exact.
   * - Watchdogs
     - A run stops with a failure after 60,000 cycles, or after 3,000 cycles without a transfer
       while blocks are in flight and nothing is held back.

A block is sure to hit when every covered tile is settled and resident with the block's cache
tag at acceptance. A tile is settled when no block that may still fetch it is in flight, since the
cache then holds the last fill returned for it (specification, section Plane cache). After an
invalidation the bench trusts its copy of the cache again only once the unit has drained and
STATUS reads 0.

A change takes effect at one edge with no block in flight, and is in effect once STATUS reads 0
(interface note, section Registers). The documents bound that edge only from below, so the bench
takes these bounds: a written configuration is in use for blocks accepted 15 ns after the write
completes, and the defaults for blocks accepted 30 ns after an APB reset ends. A block accepted
earlier may use either setting.

Runs
~~~~

Each run is selected with ``+test=NAME`` and takes the core period from ``+period_ns``. The APB
clock runs at 5 ns with an offset, so its edges drift across the core cycle. On the RTL at 18
evaluators each run takes 2,600 to 5,800 core cycles and under 0.2 s, except ``resend_reads`` with
about 13,300. The first ten ran with seeds 1 to 8 at 18 and at 9 evaluators, and from random and
all-ones initial states of the RTL, and all passed. ``resend_reads`` passed with seeds 1 to 8 at
both sizes.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it covers
     - Review findings
   * - ``workload``
     - 64 blocks with distinct cache indices warm the cache, then a stream of hits is offered
       every cycle with ``res_ready`` high. Prints ``FIGURE hit_blocks_per_cycle`` over 2,000
       steady-state cycles and fails below 1.0 at 18 evaluators or 0.5 at 9. The window's
       bounds are printed as ``steady_start_ns`` and ``steady_end_ns``, so the power analysis
       can take its activity from the steady stream alone.
     - DR-8
   * - ``misses``
     - Misses and replays with fill latency of 2 to 40 cycles, ``fill_valid`` gaps,
       ``miss_ready`` backpressure and random ``res_ready``, then cold blocks offered every cycle
       with the fills held back for 600 cycles, which must bring at least 60 blocks into flight.
     - none
   * - ``conflict``
     - Blocks with four cache tags on each of three bank indices in flight together, so fills
       evict each other, and repeated addresses in flight. Four ``res_ready`` stalls of 60 cycles
       make replays wait for a result entry while the next block's fills arrive.
     - DR-3
   * - ``stall``
     - Five ``res_ready`` stalls of 120 to 360 cycles with misses outstanding, then 24 stalls of
       1 to 8 cycles in a stream of hits offered every cycle, where only the credit cap keeps hit
       blocks within 12 cycles. At least 100 hit blocks must be timed after the short stalls.
     - DR-1, DR-2
   * - ``compare``
     - All four compare functions and clear depths of 0, 0x800000, 0xFFFFFF and random values,
       written over APB in mid-traffic and read back.
     - none
   * - ``extremes``
     - Coefficients at -2^37 and 2^37 - 1, planes of all-highest against all-lowest
       coefficients, and zero differences at corners, under all compare functions. Under each
       compare function, blocks with the carry patterns of the row adders and the corner
       columns (see Stimulus), stored slopes of +-2^k against a flat incoming plane, and 48
       blocks on tile 0 with wide incoming slopes whose stored slopes give carry chains in the
       slope subtraction, with D = 0 on one corner column. Under LEQUAL and GREATER, 0 and
       every power of two on each corner column, in both plane orders.
     - none
   * - ``core_reset``
     - A core reset alone in mid-traffic after a configuration change, with a block offered in
       the first cycle after it. A core reset of 4 cycles, shorter than one ``clk_apb`` period.
       A long core reset with counter reads and a COMMAND write (error, no wait state, data 0),
       configuration writes (normal) and a STATUS read, then a counter read in the first
       ``clk_apb`` cycle after the reset. Pin pulses over one and two ``clk_core`` edges in
       mid-traffic, each a whole reset, after which the configuration must be sent again and no
       block taken before the pulse may leave. A core reset in test mode, where the pin bypasses
       the synchronizer. After each reset the results must use the configuration that APB holds.
     - DR-4, DR-6, R-1
   * - ``apb_reset``
     - An APB reset alone in mid-traffic, a read in the first ``clk_apb`` cycle after it, and the
       defaults in use afterwards. The last request before the reset is an invalidation, and the
       blocks after it are hits, so a request left over from before the reset shows as a miss.
       Then a reset over the one ``clk_apb`` edge at which a write of COMPARE completes. The core
       has taken the write, its acknowledge is still high when the APB block runs again, and the
       defaults must be sent once it falls.
     - none
   * - ``config``
     - Fills held back halfway through a missed block, then two configuration writes and an
       invalidation back to back. The writes must complete, STATUS must show the change pending
       and no block may be accepted until the fills resume. Blocks seen before the invalidation
       must then miss. A second invalidation arrives while hits are let in every cycle. Last,
       eight changes among lone hit blocks with ``res_ready`` high. A change that meets a block in
       flight is applied only after the block has reached the result stage, so ``blk_ready``
       must come back only after its result has left.
     - DR-5, R-2
   * - ``counters``
     - Traffic that keeps the cache indices of blocks in flight distinct, so that the bench knows
       every hit and miss, then the counters and the register map: unused offsets, writes to
       STATUS and the counters, and the ignored address bits 1:0.
     - none
   * - ``resend_reads``
     - Counter reads back to back, each setup phase in the ``clk_apb`` cycle after the last read
       completed, while the configuration must be sent again: power-up with either reset released
       first, and core resets of 2, 3, 5, 9, 17, 41 and random lengths at random phases, idle and
       with hit traffic, after a configuration other than the defaults was written.
       ``blk_ready`` must rise within 40 cycles of the end of the walk, STATUS bits 1:0 must then
       read 0, and results must follow the written configuration. Writes of COMPARE, CLEAR_DEPTH
       and 1 to COMMAND among the reads around short core resets, every access held to the
       wait-state table. An APB reset alone, after which blocks accepted from 20 ``clk_apb``
       cycles after the rise must follow the defaults. The log gives the most wait states of a
       counter read that met a due resend (8 on both builds).
     - none

ECO 1 (culling off)
~~~~~~~~~~~~~~~~~~~

ECO 1 is not in release 1.0.1. Its patch in ``eco/`` changes the bench and the reference model
with the RTL, and applies to the RTL of commit 7499073. Every tracked
configuration carries CULL_OFF, and the model gives code 2 to every quad of a covered tile and
code 3 to the rest while it applies. ``set_config`` now writes COMPARE bit 2 on purpose only,
because release 1.0's random upper bits would turn culling off (review finding E-5). The
``counters`` run writes 0xFFFFFFF6, expects read-back 6 and then counts with culling off, so
CULL_COUNT must stand still while the hit and miss counts stay exact. Two runs are added, which
makes twelve on the patched copy:

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it covers
     - Review findings
   * - ``cull_off``
     - CULL_OFF set and cleared four times in mid-traffic with misses and replays outstanding;
       at each write a block that waits for its fills must leave under the setting of its
       acceptance. Partly covered blocks under CULL_OFF (tile 0 alone, single tiles, random
       masks), on hits and misses. With ``res_ready`` held low and the queue full, CULL_COUNT
       read before and after a CULL_OFF write: the count must not move, and the queued results
       keep their codes. Read-back of all eight values of bits 2:0 with bits 31:3 set.
     - E-1, E-2, E-5
   * - ``cull_off_reset``
     - A core reset alone with CULL_OFF set and misses in flight, with a block offered and
       COMPARE read in the first cycle after it; culling must stay off after the resend, also
       after a one-cycle pulse. A CULL_OFF write left pending by held-back fills, dropped by a
       core reset and brought back by the resend. An APB reset alone with CULL_OFF set: COMPARE
       reads 0 in the first cycle after it, a block is offered in the first core cycle, and the
       codes return to normal.
     - none

On a checkout with the patch applied, the twelve runs gave lines 429 of 429 and branches 149 of
149, and mutants 30 of 30 and 20 of 20 in control logic (``signoff run signoff/hiz.toml --only
design,bench,coverage,mutants``). None of the command's mutants fell in the new logic, so 19 bit
mutants of COMPARE bit 2, its read-back, the core's pending and applied bit 2 and the force were
also run by hand in a scratch copy: 17 fail the bench. The two left are the core's reset value of
bit 2, stuck at 1 and without reset. No port can show them, because ``blk_ready`` stays low after
a core reset until the resent configuration has been applied, as for bits 1:0 in release 1.0.
The bench's window around a configuration write (above) also holds for CULL_OFF, so a design
that applied it one block early or late inside that window would pass.

The failures that the protocol models found with one rule removed (specification, section
Protocol models) are cases in these runs.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Failure
     - Run
   * - A fill is written while the head's replay waits
     - ``conflict``
   * - A replay is granted without a result entry, or the credit cap leaves out the request
       register
     - ``stall``
   * - Misses back to back overflow the replay queue
     - ``misses``
   * - The drain ignores the replay queue or ``blk_ready``
     - ``config``

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Both levels are judged with the eleven runs above, the tile through the top (``signoff run
signoff/NAME.toml --only design,bench,mutants,coverage``).

==========  ===============  ===================  ============  ============
Level       Mutants, all     Mutants, control     Lines         Branches
==========  ===============  ===================  ============  ============
hiz_tile    30 of 30         19 of 20             63 of 63      11 of 11
hiz         30 of 30         20 of 20             428 of 428    147 of 147
==========  ===============  ===================  ============  ============

The tile's survivor is a lost reset of ``offset_valid`` in ``hiz_tile``. A block in the tile's
input register at a reset of exactly one cycle would then go on through the tile and raise
``out_valid`` four cycles later. The top reads a tile's output only to fill in the result of the
block that is at the result stage in that cycle, and after a core reset no block enters the tiles
until the walk is done. The mutant therefore changes no port of ``hiz``, and the top's bench
can't catch it. The tile's own bench applies one-cycle resets at the tile's ports in its
``reset_pulses`` run, which catches it (see Tile testbench), but a release counts the top's bench
alone.

What the bench leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Unknown values. Verilator simulates two states, so the bench's checks for unknown control
  outputs only act in a four-state simulator. The four-state check after reset is a separate
  Icarus run.
- Scan. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_mode`` is raised only around the
  one core reset in test mode.
- Counter wrap at 2^32, and counter values read in mid-traffic, whose timing the interface note
  gives to a few cycles.
- A counter read that is waiting when a core reset starts, and an invalidation that restarts a
  running walk.
- The exact edge at which a configuration change takes effect, which the bench bounds as above.

Tile testbench
~~~~~~~~~~~~~~

``hiz_tile_tb`` (``tb/hiz_tile_tb.sv``) drives one ``hiz_tile`` at its own ports and checks it
against ``hiz_ref_pkg``. A block taken at edge n (``in_valid`` and ``rst_n`` high) must show
``out_valid`` at edge n + TILE_LATENCY with the model's codes, unless ``rst_n`` is low at one of
the edges in between, and ``out_valid`` must be low in every other cycle. ``out_code`` is checked
only with ``out_valid``. Random values drive every input in idle cycles and during reset. Two runs
are added to ``signoff/hiz_tile.toml`` as an extra bench:

- ``random``: 4,000 blocks in bursts of 1 to 40 with gaps of 0 to about 25 cycles. Each block
  has its own ``tile_index``, compare function, clear depth and tile state, and aims at a stored
  plane or the clear plane with no offset, a step of one unit, a zero at one quad corner or a
  random slope. At 9 evaluators no block is offered right behind a taken one.
- ``reset_pulses``: pin pulses of one and two cycles that start at each edge from n + 1 to
  n + TILE_LATENCY after a block is taken at edge n, so that the block is dropped from every
  stage, or has just been seen. The block is alone or inside a stream, and blocks are offered
  during the pulse and in the first cycle after it. Then 3,000 cycles of traffic with pulses of
  1 to 3 cycles.

The lost reset of ``offset_valid`` fails ``reset_pulses``, so with both benches the tile reaches
30 of 30 mutants and 20 of 20 in control logic, with 63 of 63 lines and 11 of 11 branches. A
release counts the top's bench alone, which still gives 19 of 20. Both runs pass from random and
all-ones initial states, at 18 and 9 evaluators and with seeds 1 to 6, in under 0.1 s each.
