abutilon-hiz interface
======================

This note gives what is seen at the ports and registers of ``hiz``. Field formats, codes and the
pipeline are in the specification. All ``clk_core`` ports are registered on both sides: each
output leaves from a flop and each input lands in one.

Ports
-----

Block input, west edge, ``clk_core``, valid/ready:

================  =====  =====  ==============================================================
Port              Dir    Bits   Meaning
================  =====  =====  ==============================================================
blk_valid         in     1      a block is offered
blk_ready         out    1      registered; the block is taken at an edge where both are high
blk_plane         in     114    ``{C, B, A}`` at the block origin, signed, 12 fraction bits
blk_addr          in     24     ``{by, bx}``
blk_mask          in     8      bit k set: tile k is covered
blk_tag           in     16     triangle tag, returned with the result
================  =====  =====  ==============================================================

Result output, east edge, ``clk_core``, valid/ready:

================  =====  =====  ==============================================================
res_valid         out    1      a result is offered
res_ready         in     1      the result is taken at an edge where both are high
res_code          out    64     quad ``q`` of tile ``k`` in bits ``[2*(4*k+q) +: 2]``
res_addr          out    24     the block's address
res_tag           out    16     the block's triangle tag
================  =====  =====  ==============================================================

Miss requests and fills, north edge, ``clk_core``, valid/ready:

================  =====  =====  ==============================================================
miss_valid        out    1      a fill request is offered
miss_ready        in     1      the request is taken at an edge where both are high
miss_addr         out    27     ``{blk_addr, tile}``: the block address and the tile index
fill_valid        in     1      a fill is offered
fill_ready        out    1      registered; the fill is taken at an edge where both are high
fill_data         in     256    the record, laid out as in the specification. Bits 255:238
                                are not read, since the cache tag and valid bit come from
                                the request
================  =====  =====  ==============================================================

The memory side returns exactly one fill for each request, in request order, after any delay. A
fill may be offered from the cycle in which its request is offered, and both can be taken at one
edge. It may hold back miss requests (``miss_ready`` low) in any cycle, but must not make a fill
wait for a later request to be taken. After a core reset it returns no fill for a request
made before the reset, which includes a request taken at any of the first three edges of
``clk_core`` after ``rst_core_n`` falls (specification, section Resets).

APB, west edge, ``clk_apb``: an APB3 completer with wait states and error response.

================  =====  =====  ==============================================================
apb_sel           in     1      select
apb_enable        in     1      access phase
apb_write         in     1      1 for a write
apb_addr          in     12     byte address; bits 1:0 are ignored
apb_wdata         in     32     write data
apb_rdata         out    32     read data, valid with apb_ready in a read's access phase
apb_ready         out    1      the access phase ends at an edge where it is high
apb_slverr        out    1      error response, valid with apb_ready
================  =====  =====  ==============================================================

Scan, west edge: ``scan_en`` (shift enable, also the clock gates' test enable), ``scan_mode``
(test mode: reset synchronizers bypassed), ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0 to
31 run through the tiles, four each (tile k owns chains 4k to 4k+3), chains 32 to 38 through the
top's ``clk_core`` flops and chain 39 through the ``clk_apb`` flops.

Clocks and resets: ``clk_core`` at the southwest corner, ``clk_apb``, ``rst_core_n`` and
``rst_apb_n`` on the west edge.

Registers
---------

========  ============  ======  ========================================================  ==========
Offset    Name          Access  Fields                                                    Reset
========  ============  ======  ========================================================  ==========
0x000     COMPARE       RW      1:0 compare function (0 LESS, 1 LEQUAL, 2 GREATER,        0
                                3 GEQUAL)
0x004     CLEAR_DEPTH   RW      23:0 clear depth, unorm24                                 0xFFFFFF
0x008     COMMAND       W       0 invalidate the plane cache                              0
0x00C     STATUS        R       0 core in reset; 1 core waits for its configuration;      --
                                2 a configuration change or invalidation is pending or
                                the walk is running
0x010     HIT_COUNT     R       31:0 tile lookups that hit on a first pass                0
0x014     MISS_COUNT    R       31:0 tile lookups that missed on a first pass             0
0x018     CULL_COUNT    R       31:0 reject codes in results                              0
========  ============  ======  ========================================================  ==========

Unused bits read as 0 and are ignored on write. COMPARE bit 2 must be written as 0, because ECO 1
makes it CULL_OFF (specification, section ECO 1: culling off). COMMAND reads as 0. An access to
any other offset, and a write to STATUS or a counter, completes with ``apb_slverr`` high, read data
0 and no effect.

A write to COMPARE or CLEAR_DEPTH updates the register at once and sends the whole configuration
to the core. A write to COMMAND with bit 0 set sends the invalidation, and a write of 0 does
nothing. A counter read asks the core for a snapshot and returns it. Each of these uses the one
handshake to the core, and an access that finds it busy is held with ``apb_ready`` low until the
earlier request has been acknowledged and the handshake is idle again. An access finds the
handshake idle when its setup phase starts 8 or more ``clk_apb`` cycles after the edge that ended
the last access that used it, unless a resend after a reset is under way. After a reset the
resend, or the defaults after an APB reset, goes with the first request that an access raises, or
alone if no access raises one first, so it never holds an access back beyond the figures below.

At the specified clock periods the accesses take these numbers of wait states:

===========================================================================  ===========
Access                                                                       Wait states
===========================================================================  ===========
read of COMPARE, CLEAR_DEPTH, COMMAND or STATUS                              0
access that completes with ``apb_slverr`` high                               0
write to COMPARE, CLEAR_DEPTH or COMMAND, handshake idle                     0
write of 0 to COMMAND                                                        0
counter read, handshake idle                                                 3 or 4
write to COMPARE, CLEAR_DEPTH or COMMAND, handshake busy                     at most 6
counter read, handshake busy                                                 at most 10
===========================================================================  ===========

While STATUS bit 0 is set, a counter read or a COMMAND write completes at once with
``apb_slverr`` high and read data 0, and a write to COMPARE or CLEAR_DEPTH completes within three
wait states and is sent when the core leaves reset. A counter read that was waiting when bit 0
rose also completes with ``apb_slverr`` high. A counter read returns the value that the counter
held in one core cycle between the end of its setup phase and its completion. Counters show an
event four core cycles after it. A tile lookup is counted in the cycle in which its block is in
the miss register (cycle 4 in the specification's section Lookup pipeline), and a reject code in
the cycle in which its result is in the result stage (cycle 9, 10 at EVALUATORS = 9).

The STATUS bits follow the core through synchronizers:

=====  ===============================================================================
Bit    Set
=====  ===============================================================================
0      from at most four ``clk_apb`` cycles after ``rst_core_n`` falls until at most
       four cycles after it rises and any request left open has been dropped. A core
       reset of less than about one ``clk_apb`` period may not show.
1      from at most four ``clk_apb`` cycles after ``rst_core_n`` falls until at most
       three cycles after the core has taken a configuration after the reset
2      from the completion of a write to COMPARE or CLEAR_DEPTH, or of a 1 to COMMAND
       bit 0, until the core has applied it and the walk has ended, after an APB reset
       until the defaults are applied, and while the walk after a core reset runs
=====  ===============================================================================

Once STATUS reads 0 after a write, the change is in effect for every block accepted from then on.
A change takes effect at one edge with no block in flight, so every block accepted before it sees
the old configuration and cache contents, and every block accepted after it sees the new ones.
Two configuration writes before that edge apply the later one, never a mix of the two. Two
invalidations before it give one walk, and a configuration and an invalidation pending together
take effect at the same edge.
