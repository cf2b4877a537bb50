Design review
=============

The plan was reviewed before any design work by passes that had only the requirements and the
plan: ordinary operation, limits, errors and mode changes, and the budgets. Each pass worked
concrete cases through the plan and reported only faults that it could show. A second review of the
plan later added the cases R-1 to R-3. Every fault below changed the plan, and the table names the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With ``res_ready`` low the result queue fills and ``blk_ready`` falls, but fill writes need
       no result entry. The head's last fill arrives, the head replays, and its codes reach a full
       queue that can't stall, so a result is lost.
     - A replay is granted only with a result entry reserved at the grant. A freed entry goes to a
       waiting replay before a new block.
     - Bench run ``stall`` (misses outstanding while ``res_ready`` is low for long; every result
       checked once). RTL assertion that the result queue never overflows. Pipeline model.
   * - DR-2
     - serious
     - Credits sized to the queue depth: after a 4-cycle ``res_ready`` stall the backlog of 4
       results never drains while blocks arrive every cycle, so every later hit block leaves in
       cycle 13.
     - New blocks are held to a cap on results queued or in flight, so the backlog drains.
     - Bench assertion in every run: a hit block accepted with ``res_ready`` high, and high until it
       leaves, leaves within 12 cycles. Run ``stall`` repeats the case.
   * - DR-3
     - serious
     - A replay that waits for a slot (the two-cycle grid at 9 evaluators, or a result entry at
       18) lets the next block's fill take the cache port and evict the head's record, so the
       replay misses. At 9 evaluators a replay could also land on a tile busy with a block's
       second cycle.
     - No fill of a later block is written until the head's replay has read the cache. At 9
       evaluators, new blocks and replays use only every other slot of a fixed grid.
     - RTL assertion that a replay never misses. Bench run ``conflict`` (fills on one bank index).
       Pipeline model with the grid. Bench at 9 evaluators (run record *Nine evaluators: synthesis and bench at half rate*).
   * - DR-4
     - serious
     - A core reset alone returns the core's copy of the configuration to its defaults while the
       APB registers keep, for example, GREATER, so codes and readback disagree.
     - The core asks for its configuration after a reset and the APB block sends it.
       ``blk_ready`` stays low until it has arrived and the walk is done.
     - Bench run ``core_reset``: a core reset alone in mid-traffic after a configuration change,
       then traffic in the first cycle after the reset.
   * - DR-5
     - serious
     - A configuration write waits for a drain that fills can hold back indefinitely, so either
       ``apb_ready`` stalls the bus without bound or a second write changes the crossing's data
       while a request is open.
     - The core copies each request into a pending register and acknowledges at once. A second
       write waits only for that round trip. The pending change is applied after the drain, and
       STATUS shows it.
     - Bench run ``config``: back-to-back configuration writes and an invalidation with misses
       outstanding and fills held back. Crossings check on the final netlist.
   * - DR-6
     - serious
     - With ``rst_core_n`` held low, a counter read raises a request that the core never
       acknowledges, so ``apb_ready`` stays low for the whole reset.
     - A synchronized copy of the core's reset state lets an access that needs the core complete
       at once with ``apb_slverr`` high and data 0.
     - Bench run ``core_reset``: APB accesses during a core reset and in the first cycle after it.
   * - DR-7
     - serious
     - Bank clock pins on the column taps arrive about 150 ps before the tile flops, breaking the
       100 ps skew cap, while a balanced SRAM clock needs about 28 ps of hold padding on each of
       some 2,100 macro inputs at FF.
     - Each column tap drives two balanced leaves: the registers at the tile flops' arrival, and the
       SRAM clock pins about 60 ps earlier.
     - Own insertion and skew report over both levels at every corner (``make check-clocks``).
       Flat timing, hold at FF (``make check-flat-timing``).
   * - DR-8
     - minor
     - A 4-entry staging queue, reserved at acceptance and freed at the miss decision 5 to 6
       cycles later, caps pure hits at 4 blocks in 5 cycles.
     - The staging queue holds 8 entries.
     - Bench run ``workload``: figure ``hit_blocks_per_cycle``, held to 1.0 by the sign-off goal.
   * - DR-9
     - minor
     - Register groups whose clock gate is closed during reset keep their power-up values, so
       control outputs can stay unknown after reset.
     - Only valid and control flops reset, and their gates also open during reset. Datapath
       registers are qualified by their valid.
     - Own four-state simulation (``make check-four-state``): no control output unknown after
       reset, and two broken copies rejected.
   * - DR-10
     - minor
     - The clock budgets (trunk 230 ps, tile tree 180 ps) sit below what the kit gives: about
       40 ps per 100 um on M7 over 530 um, and 230 to 260 ps for a tile tree with a gate in every
       branch.
     - Trunk 260 ps on M7 with LVT buffers, tile tree 260 ps, about 75 ps margin under 595 ps.
     - Clock-tree runs at both levels. Own insertion and skew report (``make check-clocks``).
   * - DR-11
     - minor
     - No budget for the port registers, while sign-off holds them within 5% of the period (47 ps)
       or 30 ps of their mean at every corner.
     - ``clk_core`` port registers within 25 ps of their mean at SS and FF, on leaves with no clock
       gate.
     - Sign-off clocks check at the top.
   * - DR-12
     - minor
     - A ripple of the kit's full adders takes 41 to 56 ps a bit at SS, so a 42- to 47-bit chain
       can't meet 943 ps.
     - The corner array uses hand-written log-depth adders with sign and zero outputs.
     - Placed and routed timing at SS at the tile level (run records *hiz_tile: first placement
       at full size* and *hiz_tile: scan enable setup after routing*).
   * - R-1
     - serious
     - A core reset of four core cycles (3.8 ns) falls between two ``clk_apb`` edges. The core
       loses its configuration and lowers ``blk_ready``, but the APB block never sees the reset
       end, never resends, and the unit hangs.
     - The core sets a configuration-needed flag during reset and holds it until a configuration
       word arrives after the reset. The APB block watches the flag, not the reset, and resends
       while it is set. ``blk_ready`` stays low until then.
     - Bench run ``core_reset``: a 4-cycle core reset in mid-traffic, then checked results with the
       APB's configuration.
   * - R-2
     - serious
     - An invalidation applied when only the pipeline is empty clears tiles whose fills are written
       while other fills of the same missed block are outstanding. The block then replays and
       misses, and records fetched before the invalidation become valid after it.
     - Drained means no block in the input stage, the arbiter, the tiles, the miss register, the
       staging queue or the replay queue, and no fill outstanding or in the skid buffer. Pending
       changes wait for that.
     - Bench run ``config``. Pipeline model with invalidation and configuration changes.
   * - R-3
     - serious
     - The top's IR analysis loads the grid with the SRAMs' 70 mW only. The tiles, with most of the
       cells, draw their current through the top's M7 to M9 grid but carry no power in a timing
       view, so both levels can pass their share while the sum exceeds 3%.
     - Each tile copy is loaded with its own power from the workload run on its routed netlist,
       which sign-off applies to a hardened block by default.
     - Sign-off power and ir checks at the top, once the tile has a whole run.

ECO 1: culling off
------------------

The change of ECO 1 was reviewed before its patch by passes that had only the requirements, the
plan and the released documents and RTL, and that had no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - serious
     - A hit block with only tile 0 covered under CULL_OFF: a function that makes all 32 codes
       ambiguous disagrees on every partly covered block with a force ahead of the result stage,
       which leaves code 3 on tiles 1 to 7, and would send 28 untouched quads to per-pixel tests.
     - Covered quads become ambiguous and uncovered quads keep code 3. The force sits ahead of
       the uncovered select.
     - Bench run ``cull_off``: partly covered blocks under CULL_OFF, every code checked against
       the model.
   * - E-2
     - minor
     - Counting rejects in results that leave, while the release counts them as results enter
       the queue: with ``res_ready`` low and four queued blocks the two give 32 and 0, and queued
       rejects would move the count while CULL_OFF applies.
     - The released definition stays. The count stands still from four cycles after the apply
       edge.
     - Bench run ``cull_off``: CULL_COUNT read across a CULL_OFF write with ``res_ready`` held
       low.
   * - E-3
     - serious
     - A new core capture flop named apart from the released crossing patterns is timed as a
       synchronous path from ``clk_apb`` and fails setup by the whole path delay, while the
       frozen constraints can't change.
     - CULL_OFF rides as bit 2 of the compare field of the request word and of the core's
       pending and applied registers. The tiles keep two bits.
     - Sign-off of ``hiz_eco1``: timing in both modes and the crossings check.
   * - E-4
     - minor
     - Two new flops on chain 39 and one each on two core chains would flip those chains'
       polarity, so the released chain report, the scan shift simulation and the tester's
       patterns no longer match.
     - Both ``clk_apb`` flops join chain 39 and both ``clk_core`` flops join one core chain. The
       chain report, the hand-off chain list and the integration notes' scan table follow.
     - Scan shift simulation of every chain on the ECO'd top (``make eco1-scan-shift``).
   * - E-5
     - serious
     - Release 1.0 ignores COMPARE bits 31:2 on write. Software or a bench that writes them at
       random, as the released bench's ``counters`` run writes 0xFFFFFFF6, now sets CULL_OFF:
       read-back gives 6 instead of 2, every covered quad turns ambiguous, and CULL_COUNT stops.
       No code is wrong, since ambiguous is safe, but culling is lost without notice.
     - Bit 2 stays CULL_OFF as the plan fixes it. The interface note and the integration notes
       say that software written for release 1.0 must write it as 0. The bench writes bit 2 on
       purpose only and checks that bits 31:3 are still ignored.
     - Bench runs ``counters``, ``compare``, ``config`` and ``core_reset`` of the patched bench.
