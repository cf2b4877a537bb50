Integration notes
=================

``hiz`` is one hard block for each shader engine, placed beside the raster blocks on the engine's
clock spine. It is a 2:1 rectangle, long side east-west, of 427.68 x 213.84 um (floorplan note,
section Top outline), with 724 signal pins on three edges and the core clock at its
southwest corner. It contains eight hardened tester tiles and eleven SRAM macros. Signals use M1 to
M7, and the block's supply pins are its M9 straps.

Ports
-----

Every functional port is registered inside the block, so each budget below is the outside's share
of the cycle. An input budget is the latest arrival at the pin after the clock edge, and an output
budget is the time the outside needs after the pin before the next edge. Both count from the mean
arrival of the clock at the block's port registers, not from its clock pin. The minimum delays
are 0 ps in both directions.

=======  ====================================  =====  ===========  ==========================
Edge     Interface                             Pins   Clock        Budget in and out
=======  ====================================  =====  ===========  ==========================
West     block input ``blk_*``                 164    clk_core     425 ps
West     APB ``apb_*``                         81     clk_apb      2.0 ns
West     scan ``scan_*``                       82     both         40% of the period (377 ps
                                                                   in function, 4.0 ns in
                                                                   shift), chain 39 on
                                                                   clk_apb
West     ``clk_apb``, ``rst_core_n``,          3      --           --
         ``rst_apb_n``
East     results ``res_*``                     106    clk_core     380 ps
North    miss requests ``miss_*``              29     clk_core     470 ps
North    fills ``fill_*``                      258    clk_core     470 ps
SW       ``clk_core``                          1      --           --
=======  ====================================  =====  ===========  ==========================

The timing assumes a BUFx4 driving each input, a BUFx8 driving each clock and 4 fF on each output.
West and east pins are on M4 and north pins on M5. The signals, formats and transfer rules of each
port are in the interface note, section Ports.

Clocks
------

``clk_core`` (943 ps) enters at the southwest corner pin from the shader engine's spine. From that
pin the block's own tree must reach every register and SRAM clock pin of both levels within
595 ps, with at most 100 ps of skew, to match the neighbouring raster blocks on the same spine.
The port budgets above are counted from the clock at those registers, so a neighbour with the same
insertion sees the same edge.

Inside the tile the clock takes 187 ps on average at SS from the tile's pin, with 15 ps of skew
(run record *hiz_tile: scan enable setup after routing*). The top's clock tree stage builds the
designed trunk of the floorplan note (section Clock). On the signed-off top, the clock report
over both levels measures 506.6 ps of insertion from the corner pin at SS, port registers within
17.6 ps of their mean (13.3 ps at FF), and 84.6 ps of skew at SS, 56.3 ps at TT and 42.4 ps at FF
(run record *hiz: third route, signed off*).

``clk_apb`` (5 ns) enters on the west edge and is asynchronous to ``clk_core``. Every crossing
between the two is inside the block.

Both clocks must run while either reset is asserted. In scan shift both run at 10 ns.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low and may change at any time. Each enters a two-flop
synchronizer in its own domain. Hold a reset low for at least two periods of its clock, so that its
synchronizer is sure to see it. At power-up, assert both with the clocks running and release them
in either order. Once both are released the APB block sends the configuration to the core on its
own.

After ``rst_core_n`` rises the block invalidates its plane cache in a 256-cycle walk.
``blk_ready`` can first be high after the 258th rising edge of ``clk_core`` after the rise, about
243 ns. The specification, section Resets, gives every edge of a reset at the ports.

The ports keep working for the first three rising edges of ``clk_core`` after ``rst_core_n``
falls, because the port registers follow the synchronized reset. A block accepted up to then that
has not left is lost, so the block source must not wait for its result. Each side has its own
duty at a core reset:

- The memory side must reset its fill channel with ``rst_core_n`` and never return a fill for a
  request taken up to and including the third edge after the fall. A fill that it offers at one of
  those edges may be taken and is dropped.
- The result side may take a result at any of those edges, and that result is complete.
- The APB side needs no action, since the block resends its configuration itself (section APB).

The memory side must not be reset by ``rst_apb_n``.

Memory side
-----------

For each missed block the unit asks for the record of every covered tile, not only the missed
ones, lowest tile first, and no other block's requests come in between. ``miss_addr`` is the
block address followed by the tile index. The memory side must keep these rules:

- return exactly one fill for each request, in request order, after any delay;
- never make a fill wait for a later request to be taken, since the unit may not offer another
  request until that fill has arrived;
- send the record in the cache's layout (specification, section Plane cache). Bits 255:238 are not
  read;
- after a core reset, return no fill for a request made before it.

The unit never writes a record back and keeps no coherence with memory. A record changed in
memory is seen once the cached copy has been replaced or the cache has been invalidated over APB.

APB
---

The register map and the wait states of each access are in the interface note, section Registers.
The block needs no programming to start. The registers reset to LESS and a clear depth of
0xFFFFFF, and these defaults go to the core on their own after power-up.

- To change the compare function or the clear depth, write COMPARE or CLEAR_DEPTH. The write
  completes after at most six wait states, and the core applies the change when the unit has
  drained. New blocks are held off (``blk_ready`` low) from shortly after the write until then.
  The drain waits for every outstanding miss to be filled and replayed, so with misses
  outstanding the stall lasts at least one round trip of the memory side.
- To invalidate the plane cache, write 1 to COMMAND bit 0. The unit drains and then walks the
  cache for 256 cycles.
- After either, STATUS reads 0 once the change is in effect for every block accepted from then on.
- The counters are 32 bits and wrap. CULL_COUNT can wrap in about 0.13 s at 32 reject codes a
  cycle, and HIT_COUNT in about 0.5 s, so they must be read more often than that to be summed.

After a core reset alone the core has lost its configuration and asks for it again. The APB block
resends its registers without software, and STATUS bit 1 is set until the core has taken them.
During the core reset a counter read or COMMAND write ends at once with ``apb_slverr`` high and read
data 0, while configuration writes complete and go over with the resend.

After an APB reset alone the registers return to their defaults, and the defaults are sent to the
core as a change, applied on the next drain. Software must write its configuration again.

Scan
----

The block has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0 to 31 run through the
tiles (tile k owns chains 4k to 4k + 3), chains 32 to 38 through the top's ``clk_core`` flops and
chain 39 through the ``clk_apb`` flops. The chain lengths are in the floorplan note, section Scan.

In test, ``scan_mode`` is held high. It makes each reset pin drive its flops directly, so the tester
controls reset. ``scan_en`` high shifts the chains and opens every clock gate. Shift runs at
100 MHz on both clocks. In function ``scan_mode`` must be held low as a static select, and the
functional constraints assume so.

A chain with an odd number of flops inverts, because every scan flop shifts from its inverted
output. The tester must expect such a chain's pattern at ``scan_out`` complemented. The floorplan
note, section Scan, lists the inverting chains.

Power
-----

The SRAMs are taken at 8 mW for each of the eight 256x256 banks and 2 mW for each of the three
64x64 register files, 70 mW for each block and 560 mW for the eight blocks of a GPU. Sign-off
measures the cells' power on the final netlist at the typical corner, with the activity of the
testbench's sustained workload. A tile's cells draw 4.52 mW there, and the top's own cells
18.0 mW. Sign-off's total for the block, 168.4 mW, adds the stated 70 mW to the SRAMs' own
44.2 mW from their Liberty views. With the stated figures alone the block draws about 124 mW. Figures that rest on
the SRAMs' typical-only views are estimates.

The static drop limit is 3% of the supply per rail, with 2.0% inside the top's grid and 1.0% inside
each tile. The routed tile's drop is 0.27%, and the signed-off top's is 1.39% on VDD and 1.54% on
VSS, at the register files at the west end of the band (run record *hiz: third route, signed
off*). The engine's
grid must deliver the supply at the block's M9 pins (1.6 um straps at 21.6 um pitch) with its own
drop on top of that.

The cells are held to at most 35% SLVT and at least 30% RVT at every level. The routed tile has
12.5% SLVT, 18.9% LVT and 68.6% RVT with no recovery step, and 19.8 uW of leakage at TT. The top's
own cells have 5.5% SLVT, 34.6% LVT and 59.9% RVT, and 40.5 uW of leakage at TT.

The tile's figures in this section are those of the run record *hiz_tile: scan enable setup after
routing*.

Views
-----

The block is built from a clean checkout with the installed OpenROAD-flow-scripts and the ASAP7
kit. ``make tile`` builds the tile to GDS and writes its views from the routed tile, and
``make committed-views`` copies its LEF and Liberty into ``views/``. ``make top`` then builds the
top to GDS and its hand-off views.

=========================  ==============================================  =======================
View                       File                                            State
=========================  ==============================================  =======================
Tile abstract              ``views/hiz_tile.lef``                          committed, from the
                                                                           routed tile
Tile timing, SS, TT, FF    ``views/hiz_tile_ss.lib``,                      committed, from the
                           ``hiz_tile_tt.lib``, ``hiz_tile_ff.lib``        routed tile
Tile GDS                   ``build/hiz_tile/views/hiz_tile.gds``           built, signed off
Constraints                ``constraints/hiz_func.sdc``,                   committed
                           ``constraints/hiz_shift.sdc``
Top GDS, LEF, Liberty      ``build/hiz/views/``                            built from the third
(SS, FF), SPEF, final                                                      routed top, signed off
netlist, SDC                                                                                     
Vt report                  ``make check-vt``, logs in ``build/checks/``    both levels measured
                                                                           on routed netlists
=========================  ==============================================  =======================

Status
------

The tile is routed to GDS and its whole sign-off run gives SIGNOFF PASS, with +13.2 ps of setup at
SS and +9.8 ps of hold at FF (run record *hiz_tile: hold margin for flat timing*). The hold margin
is kept for flat timing with the top, which reads a tile's hold 4 to 6 ps worse.

The top is routed to GDS a third time, with a fix for each miss of its second run (run record
*hiz: third route, signed off*). Its whole sign-off run gives SIGNOFF PASS, with +12.9 ps of setup
at SS (an output, tile 7's ``scan_out[1]`` to ``scan_out[29]``), +17.2 ps on internal paths and
+6.4 ps of hold at FF. Our own checks on it pass:

- ``make check-four-state`` passes, and rejects both broken copies of the RTL.
- ``make tile-scan-shift`` passes on the tile's four chains and rejects a broken chain.
- ``make top-scan-shift`` passes on all 40 chains through the tile copies, and rejects a copy
  with top chain 33 and tile copy 5's chain 1 cut.
- ``make check-vt``: tile SLVT 12.5%, RVT 68.6%; top SLVT 5.5%, RVT 59.9%.
- ``make check-clocks`` gives the figures in section Clocks.
- ``make check-flat-timing`` passes in both modes at SS and FF, with +5.9 ps of setup at func SS
  and +6.4 ps of hold at func FF.

Limits of the figures
---------------------

- The sign-off DRC deck runs on 190 of the top's 946 windows, chosen by the command.
- Timing and power that touch the SRAMs rest on their typical-only views, so those figures are
  estimates.
- The tile rebuilt from a clean checkout gives +11.8 ps of setup and +9.0 ps of hold, against
  +13.2 ps and +9.8 ps for the tile of the signed-off build, so its flow does not repeat exactly
  between builds. Yosys keeps different names for some aliased nets, and the figures first differ
  after the global route stage's repair. Both tiles pass sign-off.
