Integration notes
=================

``hiz`` is one hard block for each shader engine, placed beside the raster blocks on the engine's
clock spine. It is a 2:1 rectangle, long side east-west, of 427.68 x 213.84 um (floorplan note,
section Outlines at RTL freeze). It contains eight hardened tester tiles and eleven SRAM macros.
It has 724 signal pins on its west, east and north edges, with the core clock at the southwest
corner. Signals use M1 to M7, and the supply pins are the block's M9 straps.

Unless a figure says otherwise, it comes from the sign-off runs of release 1.0.1 at commit
727f65e (run record *Release 1.0.1*), which give SIGNOFF PASS at both levels (section Status).
The pin positions, supply straps and timing at the pins were read from that build's hand-off
views by ``make handoff-read``.

Pins
----

Every signal pin but ``clk_core`` is a 0.024 x 0.084 um rectangle that touches the die edge, with
pins at least 0.192 um apart. The abstract blocks M1 to M7 over the whole block, pins included, so each pin must
be reached from outside the edge on its own layer. Positions are in um along the edge, from the
south end of the west and east edges and from the west end of the north edge.

=====  =====  ==============================================  =====  ===================
Edge   Layer  Pins                                            Count  Position (um)
=====  =====  ==============================================  =====  ===================
West   M4     ``clk_core``, the corner pin (0.4 um long,      1      2.16
              centre at 0.2, 2.17)
West   M4     ``scan_in``, ``scan_out``                       80     48.4 to 63.6
West   M4     ``scan_en``, ``scan_mode``                      2      71.2 to 71.4
West   M4     ``blk_*``                                       164    105.8 to 137.1
West   M4     ``apb_*``                                       81     144.2 to 209.7
West   M4     ``clk_apb``, ``rst_apb_n``, ``rst_core_n``      3      157.6 to 158.0
East   M4     ``res_*``                                       106    96.8 to 116.9
North  M5     ``miss_*``, ``fill_valid``, ``fill_ready``      31     38.2 to 44.0
North  M5     ``fill_data``                                   256    126.9 to 175.9
=====  =====  ==============================================  =====  ===================

The south edge has no pins. The signals, formats and transfer rules of each port are in the
interface note, section Ports.

Port timing
-----------

Every functional port is registered inside the block, so each budget below is the outside's share
of the cycle. An input budget is the latest arrival at the pin after the clock edge, and an output
budget is the time the outside needs after the pin before the next edge. The minimum delays are
0 ps in both directions.

=======  ====================================  =====  ===========  ==========================
Edge     Interface                             Pins   Clock        Budget in and out
=======  ====================================  =====  ===========  ==========================
West     block input ``blk_*``                 164    clk_core     425 ps
West     APB ``apb_*``                         81     clk_apb      2.0 ns
West     scan ``scan_*``                       82     both         40% of the period (377 ps
                                                                   in function, 4.0 ns in
                                                                   shift), chain 39 on
                                                                   clk_apb
East     results ``res_*``                     106    clk_core     380 ps
North    miss requests ``miss_*``              29     clk_core     470 ps
North    fills ``fill_*``                      258    clk_core     470 ps
=======  ====================================  =====  ===========  ==========================

The budgets count from the mean arrival of the clock at the block's 817 port registers, not from
its clock pin. The clock report over both levels (``make check-clocks``) puts that mean at 445.2 ps
after the edge at ``clk_core`` at SS, 350.2 ps at TT and 295.3 ps at FF. At SS every port
register is within 16.9 ps of it. A neighbour whose own port registers are clocked at the same arrival sees
exactly these budgets. Where a neighbour's registers are clocked earlier or later, the budget on
its side moves by the difference.

The timing assumes a BUFx4 driving each input, a BUFx8 driving each clock and 4 fF on each output.

The Liberty views time every port against the edge at the clock pin, with the block's own tree
inside each arc. Read in a chip-level netlist with the clock propagated from the chip pin, they give
the following for the result codes and the block input's plane:

===============================================  ====================  ====================
Figure at the pins (4 fF on each output)         SS                    FF
===============================================  ====================  ====================
``clk_core`` to ``res_code``, 64 of 64 bits      606.4 to 695.9 ps     367.1 to 408.6 ps
Setup at ``blk_plane``, 114 of 114 bits          -224.5 to -112.6 ps   -192.7 to -143.9 ps
Hold at ``blk_plane``, 114 of 114 bits           171.8 to 285.8 ps     175.5 to 222.4 ps
===============================================  ====================  ====================

A setup figure below zero lets the data arrive that long after the edge at the pin, because the
block's registers are clocked later than its pin. The hold figure is how long after the edge at the
pin the data must stay. Input bits that no register reads have no arcs in the views: ``fill_data``
bits 255:238, ``apb_addr`` bits 1:0 and ``apb_wdata`` bits 31:24. ``scan_en`` and ``scan_mode``
have none either, since the views are functional with both held low.

Clock
-----

``clk_core`` (943 ps) enters at the southwest corner pin from the shader engine's spine. From that
pin the block's own tree must reach every register and SRAM clock pin of both levels within
595 ps, with at most 100 ps of skew, to match the neighbouring raster blocks on the same spine. On
the release run the clock report gives:

=========================================  ========  ========  ========
Figure (ps)                                SS        TT        FF
=========================================  ========  ========  ========
Insertion, latest sink                     508.9     393.7     328.7
Skew over both levels                      80.9      55.0      43.9
Port registers, mean arrival               445.2     350.2     295.3
Port registers, farthest from the mean     16.9      12.5      14.3
=========================================  ========  ========  ========

At SS the tile copies' clock pins are reached at 259.8 to 282.7 ps, the tile flops at 400.4 to
508.9 ps, the top's registers at 393.3 to 495.9 ps and the SRAM clock pins at 366.3 to 439.7 ps.
The tree is the designed trunk of the floorplan note, section Clock. The chip's spine only has to
deliver the edge at the corner pin, and the neighbours must plan for the block's insertion above
when they balance their own trees.

Each Liberty view also carries a clock tree path at ``clk_core`` (min 379.9 ps and max 280.0 ps
at SS, min 255.4 ps and max 308.4 ps at FF). These figures do not match the clock report. A tool
that balances the chip's tree on them would place the block's registers wrongly, so the chip's
tree must be balanced on the clock report's figures. With
an ideal clock at the chip level, OpenSTA also subtracts the clock tree path from every arc, so the
chip-level timing must propagate the clock.

``clk_apb`` (5 ns) enters on the west edge and is asynchronous to ``clk_core``. Every crossing
between the two is inside the block.

Both clocks must run while either reset is asserted. In scan shift both run at 10 ns.

Power
-----

The supply pins are the top's M9 straps, 39 for VDD and 39 for VSS. Each strap is 1.6 um wide and
runs north-south over the whole core (y 2.15 to 212.16 um). VDD and VSS straps lie in pairs 3.2 um
apart, and the pairs repeat every 10.8 um. The chip's grid must connect to these M9 straps. Below
them the block's own grid runs east-west on M8, in pairs at the same pitch. The abstract keeps the
M8 and M9 pairs as obstructions and leaves those two layers free between them, while M1 to M7 are
blocked over the whole block.

The static drop limit is 3% of the supply per rail, 21 mV at the typical corner's 0.7 V. Because
the drops of the two levels add, it is shared out as 2.0% inside the top's grid and 1.0% inside
each tile. The shares give the whole 3% to the block, so none of it is left to the chip, and the
drop in the chip's grid up to the M9 pins must come from the chip's own budget. The block uses
less than its share:

=======  =====================  =====================  ==============  ===============
Rail     Top (limit 2.0%)       Tile (limit 1.0%)      Block, summed   Unused of 3%
=======  =====================  =====================  ==============  ===============
VDD      1.39%                  0.27%                  1.66%           1.34%
VSS      1.53%                  0.27%                  1.80%           1.20%
=======  =====================  =====================  ==============  ===============

The top's worst drop is at the register files at the west end of the band. The tile's sign-off
gives one figure, 0.27%, which is counted on both rails here (run record *hiz_tile: scan enable
setup after routing*). The top's analysis loads each SRAM with the specification's figure, so
the drop is an estimate.

The SRAMs are taken at 8 mW for each of the eight 256x256 banks and 2 mW for each of the three
64x64 register files, 70 mW for each block and 560 mW for the eight blocks of a GPU. Sign-off
measures the cells' power on the final netlist at the typical corner, with the activity of the
testbench's sustained workload. A tile's cells draw 4.39 mW there, and the top's own cells
17.3 mW. Sign-off's total for the block, 166.6 mW, adds the stated 70 mW to the SRAMs' own 44.2 mW
from their Liberty views. With the stated figures alone the block draws about 122 mW.

The cells are held to at most 35% SLVT and at least 30% RVT at every level. Both levels close
timing first and then move cells toward RVT in the post-route ECO stage. Each level's ECO report,
which the hand-off's Vt report carries, gives the shares and the standard cells' leakage at TT
before and after that recovery. The kit's cells state their leakage by input state, and the
timer weighs each state by the probability of its input values. The Vt report's own summary reads
the cells' Liberty alone, without the tile and SRAM views, so the nets that the tiles and SRAMs
drive have no driver there. It counts slightly less leakage at the top, 47.3 and 24.3 uW:

==========  ================  ===================================  ================
Level       Build             SLVT, LVT, RVT                       Leakage at TT
==========  ================  ===================================  ================
hiz_tile    before recovery   12.4%, 18.9%, 68.7%                  19.39 uW
hiz_tile    after recovery    0.0%, 9.5%, 90.5%                    3.88 uW
hiz         before recovery   8.0%, 39.8%, 52.1%                   48.96 uW
hiz         after recovery    3.6%, 26.3%, 70.1%                   25.32 uW
==========  ================  ===================================  ================

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low and may change at any time. Each enters a two-flop
synchronizer in its own domain. A reset must be held low for at least two periods of its clock, so
that its synchronizer is sure to see it. The specification, section Resets, gives every edge of a
reset at the ports. Counted in rising edges of the domain's own clock, the logic is in reset from
the third edge after the fall to the second edge after the rise, and the first transfer at a port
can take place at the fourth edge after the rise.

At power-up both resets are asserted with the clocks running and released in either order. Once
both are released the APB block sends the configuration to the core without software.

A core reset alone (``rst_core_n``) drops everything in flight in the core:

- The ports keep working for the first three edges of ``clk_core`` after the fall, because the
  port registers follow the synchronized reset. A block accepted up to then that has not left is
  lost, so the block source must not wait for its result.
- The memory side must reset its fill channel with ``rst_core_n`` and never return a fill for a
  request taken up to and including the third edge after the fall. A fill that it offers at one of
  those edges may be taken and is dropped.
- The result side may take a result at any of those edges, and that result is complete.
- After the rise the block invalidates its plane cache in a 256-cycle walk. ``blk_ready`` can
  first be high after the 258th edge after the rise, about 243 ns.
- The counters clear. The core has lost its configuration, and the APB block resends its
  registers without software. STATUS bit 1 is set until the core has taken them. During the reset
  a counter read or COMMAND write ends at once with ``apb_slverr`` high and read data 0, while
  configuration writes complete and go over with the resend.

An APB reset alone (``rst_apb_n``) returns the registers to their defaults (LESS and a clear depth
of 0xFFFFFF). The defaults are sent to the core as a change and applied on the next drain, during
which ``blk_ready`` is low. Traffic on the core ports carries on and the counters keep counting.
Software must write its configuration again. The memory side must not be reset by ``rst_apb_n``.

Memory side
-----------

For each missed block the unit asks for the record of every covered tile, not only the missed
ones, lowest tile first, and no other block's requests come in between. ``miss_addr`` is the
block address followed by the tile index. The memory side must keep these rules:

- return exactly one fill for each request, in request order, after any delay. A fill may be
  offered from the cycle in which its request is offered, and both can be taken at one edge;
- never make a fill wait for a later request to be taken, since the unit may not offer another
  request until that fill has arrived;
- send the record in the cache's layout (specification, section Plane cache). Bits 255:238 are not
  read;
- after a core reset, return no fill for a request made before it.

The unit never writes a record back and keeps no coherence with memory. A record changed in
memory is seen once the cached copy has been replaced or the cache has been invalidated over APB.

APB
---

The register map, the wait states of each access and the STATUS bits are in the interface note,
section Registers. The block needs no programming to start, because the registers reset to LESS
and a clear depth of 0xFFFFFF and these defaults go to the core on their own.

- A change to the compare function or the clear depth is applied when the unit has drained. New
  blocks are held off (``blk_ready`` low) from shortly after the write until then, and with misses
  outstanding the stall lasts at least one round trip of the memory side.
- An invalidation (COMMAND bit 0) drains the unit and then walks the cache for 256 cycles.
- After either, STATUS reads 0 once the change is in effect for every block accepted from then on.
- The counters are 32 bits and wrap. CULL_COUNT can wrap in about 0.13 s at 32 reject codes a
  cycle, and HIT_COUNT in about 0.5 s, so they must be read more often than that to be summed.

Scan
----

The block has 40 chains, chain n from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 31 run through
the tiles, and tile copy k (``g_tile[k].u_tile``) owns chains 4k to 4k + 3. Chains 32 to 38 run
through the top's ``clk_core`` flops and chain 39 through its ``clk_apb`` flops. The hand-off's
chain list gives every chain with its clock, length, ports and the tile copy it runs through.

=============  ============  =============================  ==========================
Chains         Clock         Flops per chain                Inverting
=============  ============  =============================  ==========================
4k to 4k + 3   ``clk_core``  357, 358, 357, 357             4k, 4k + 2, 4k + 3
32 to 38       ``clk_core``  548, 547, 548, 548, 548, 547,  33, 37
                             548
39             ``clk_apb``   103                            39
=============  ============  =============================  ==========================

A chain with an odd number of flops inverts, because every scan flop shifts from its inverted
output. The tester must expect such a chain's pattern at ``scan_out`` complemented.

In test, ``scan_mode`` is held high. It makes each reset pin drive its flops directly, so the tester
controls reset. ``scan_en`` high shifts the chains and opens every clock gate. Shift runs at
100 MHz on both clocks, and the shift constraints are ``hiz_shift.sdc``. In function ``scan_mode``
must be held low as a static select, and the functional constraints assume so.

Views
-----

``make handoff`` writes everything that chip integration takes into ``build/handoff/``. It first
brings the views of both levels up to date through the flow's own rules, and then writes the folder
afresh from the final databases. The folder is not committed.

===========================  =====================================================================
File                         How it is made
===========================  =====================================================================
``hiz/hiz.gds``              KLayout streams the routed DEF with the kit's cell GDS and the
                             tile's own GDS. The kit has no layout for its fake SRAMs, so
                             ``fakeram7_256x256`` and ``fakeregfile_64x64`` stay empty cells.
``hiz/hiz.lef``              ``write_abstract_lef`` on the routed top with its cells and signal
                             wires removed, and M1 to M7 blocked over the whole die.
``hiz/hiz_ss.lib``,          ``write_timing_model`` on the final database with its extracted
``hiz_tt.lib``,              parasitics, propagated clocks and the functional constraints
``hiz_ff.lib``               without their drivers. Each corner is written in an OpenROAD session
                             of its own, because a session with several corners gives every view
                             the slow corner's clock-to-output.
``hiz/hiz.v``                The final netlist, after fill.
``hiz/hiz.spef``             Extracted from the routed top with the kit's rules.
``hiz/hiz_func.sdc``,        The committed constraints of both modes.
``hiz_shift.sdc``
``hiz_tile/``                The tile's GDS, LEF, Liberty at SS, TT and FF, final netlist and
                             SPEF, made in the same way from the routed tile.
``vt_report.txt``            The Vt shares and leakage at TT of both levels. The figures before
                             recovery come from each level's ECO report, those after from the
                             final database (``scripts/vt_report.tcl``).
``scan_chains.txt``          Each chain of both levels with its clock, length, ports and tile copy,
                             from the stitching reports.
``read/``                    What ``make handoff-read`` read and measured at SS, TT and FF.
``MANIFEST``                 The SHA-256 checksum of every file, the commit that the hand-off
                             came from and whether its working tree was clean.
===========================  =====================================================================

``make handoff`` fails when an ECO report is missing, since the Vt figures before recovery come
from it. ``make handoff-read`` reads ``hiz.lef`` and one Liberty view in a fresh OpenROAD session
with only the kit's technology and cell LEFs, builds a chip-level netlist around one ``hiz``,
places the abstract on a floorplan and times the pins. It fails if any output lacks its
clock-to-output arc or any ``blk_plane`` bit its setup and hold checks. ``make handoff-read-bad``
shows that it rejects a copy of the slow view whose ``res_code`` arcs have been removed.

The release's hand-off came from commit edf29c0, which adds only documents and the layout picture
to 727f65e, with a clean working tree. Its checksums are in its ``MANIFEST`` (run record *Release
1.0.1*).

Status
------

Release 1.0.1 is signed off at 727f65e. It is release 1.0 with the resend after a reset raised
ahead of software's requests (specification, section Configuration, commands and counters), and
its top was laid out again. Both levels give SIGNOFF PASS under the release bars: the tile with
+6.4 ps of setup at SS and +9.3 ps of hold at FF, the top with +9.7 ps and +8.0 ps in both modes at
every corner, and the worst register clock pin slew at the top is 34.2 ps at TT against 60 ps. Our
own checks on the top give:

- ``make top-scan-shift`` shifts all 40 chains through the tile copies, and rejects a copy with top
  chain 33 and tile copy 5's chain 1 cut.
- ``make check-clocks`` gives the figures in section Clock.
- ``make check-flat-timing`` passes: setup +2.2 ps at func SS, hold +8.0 ps at func FF, and in
  shift at SS and FF.
- ``make check-vt`` gives the shares in section Power.
- ``make handoff-read`` reads the views at SS, TT and FF, with every output arc and every ``blk_plane``
  check present.

ECO 1 (culling off) is not in release 1.0.1 (specification, section ECO 1: culling off).

Limits of the figures
---------------------

- Timing and power that touch the SRAMs rest on their typical-only views, so those figures are
  estimates. This covers the Liberty views' arcs through the banks and register files, the SRAM
  clock pins in the clock report, the power figures and the static drop, which also rests on the
  specification's SRAM power.
- The functional constraints count the port budgets from the mean arrival at the port registers
  through ``at_mean_arrival``, a procedure that they source from the sign-off command
  (``/opt/signoff/sdc.tcl``). Outside this flow those lines must give the arrival of section Port
  timing at each corner instead.
- The kit's fake SRAMs have no layout, so the top's GDS is not complete for manufacture.
- The sign-off DRC deck runs on 190 of the top's 946 windows, chosen by the command.
- The tile's flow repeats exactly between clean checkouts. The top's does not from the last step
  of its tree stage, where OpenROAD's mirroring of cells visits nets in an order that follows heap
  addresses: a second build of the release commit signs off with +17.1 ps of setup and +6.4 ps of
  hold against +8.8 ps and +3.5 ps (run record *Repeatable flow*).
