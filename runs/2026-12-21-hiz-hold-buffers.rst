hiz: hold buffers by class
==========================

The signed-off third route repaired hold at the top with 5,244 buffers after the tree and 637
after global routing, against 13,189 synthesized cells. We counted them by the path that each
serves and by what makes that path short, and changed the flow where the cause lay in it.

scripts/hold_buffers.tcl takes the worst hold path through each buffer at FF, with the scan
enable free as in the flow's hold repair. It names the path by its start and end (input port,
scan output into the next flop's scan input, SRAM input, tile port, functional flop to flop) and
by the clock leaves of the flops at either end. A tap column is the strip around one tile's clock
pin, split halfway to the next. The cause is the pair of clock leaves where the two flops hang on
different ones, the port's minimum input delay for a port path, and the SRAM's hold time for an
SRAM input.

Before
------

On the third route's tree stage, with placement parasitics:

==================================  ========  ============================================
Path                                Buffers   Cause
==================================  ========  ============================================
Input port to port register         2,143     minimum input delay of 0 ps
Scan, within a tap column           2,124     launch and capture on two clock leaves
SRAM input                          652       SRAM hold at its clock lead
Functional, flop to flop            183       launch and capture on two clock leaves
Scan, across tap columns            142       launch and capture on two clock leaves
All, after the tree                 5,244
After global route                  637
==================================  ========  ============================================

Every one of the 2,449 buffers between two flops served flops on different clock leaves. The scan
stitch orders each chain by placement before the tree is built, and the tree then hangs neighbours
in a chain on different leaves.

The input ports' buffers follow from the interface. The SDC sets a minimum input delay of 0 ps,
counted from the early clock arrival of the reference register, while each port register captures
on the late arrival. The 5% derates, the 8 ps of hold uncertainty and the flow's 10 ps of hold
margin add to the clock spread. We kept these buffers, because chip integration relies on the
minimum delay that the interface states.

Trials
------

Each trial started from the third route's scan stitch, with the same tile views, and ran the
tree and global route stages.

===========================================  ======  =======  ================  ===========
Trial                                        Tree    Global   Setup at global   Hold at
                                                     route    route (ps)        global route
===========================================  ======  =======  ================  ===========
Third route as built                         5,244   637      +0.30             +11.39
Chains ordered by leaf after the tree        3,491   365      -0.18             not kept
HB1 to HB4 delay cells                       1,588   187      -20.54            not kept
Chains by leaf, HB1 and HB2 delay cells      2,182   242      +0.14             +9.98
===========================================  ======  =======  ================  ===========

HB4xp67 costs 141 ps at SS. On the plane broadcast to tile 7 it took setup 20 ps short, so the
two larger delay cells stay out. In the last trial the buffers after the tree were 1,170 on input
ports, 444 on SRAM inputs, 358 on scan within a column, 166 functional and 44 on scan across
columns.

The flow now re-walks each of the top's chains after the tree, leaf by leaf (flow/hiz/scan_order.tcl),
and repairs hold with HB1xp67 and HB2xp67 beside the buffers. A lock-up latch where a chain crosses
columns was not needed, since 44 buffers remained on those links.

After
-----

The release build of 680b2fc (run record *Release 1.0: builds of 9e5d6af and 680b2fc*) has both changes and, at the hold repair
of the tree and global route stages, the setup repair's margin at each buffer's loads. Its tree
stage, with placement parasitics, gives the same classes as the first release build of 9e5d6af:

==================================  ========  ========  ============================================
Path                                Before    After     Cause
==================================  ========  ========  ============================================
Input port to port register         2,143     1,078     minimum input delay of 0 ps
Scan, within a tap column           2,124     367       launch and capture on two clock leaves
SRAM input                          652       538       SRAM hold time
Functional, flop to flop            183       167       launch and capture on two clock leaves
Scan, across tap columns            142       39        launch and capture on two clock leaves
All, after the tree                 5,244     2,189
After global route                  637       307
In all                              5,881     2,496
==================================  ========  ========  ============================================

Global route ends at +1.83 ps of setup at SS with the scan enable low and +7.42 ps of hold at FF
(build/hiz/reports/5_1_grt.txt), where the first build with the delay cells and no setup margin on
hold repair had ended 3.85 ps short of setup at an SRAM's write data. The first release build's
global route had inserted 294 and ended at +1.99 ps and +8.03 ps; the two builds differ from the
tree stage's last step on (run record *Repeatable flow*).

The final database holds 2,492 of them, four fewer than the two repairs report inserting. Classed
again with the final parasitics at FF:

==================================  ========  ============================================
Path                                Buffers   Cause
==================================  ========  ============================================
Input port to port register         1,114     minimum input delay of 0 ps
SRAM input                          726       SRAM hold time
Scan, within a tap column           397       launch and capture on two clock leaves
Functional, flop to flop            214       launch and capture on two clock leaves (212),
                                              one leaf (2)
Scan, across tap columns            41        launch and capture on two clock leaves
==================================  ========  ============================================

Hold buffers are 2,492 of the top's 22,184 standard cells, against 5,881 in the third route. The input ports and the SRAM inputs now hold three quarters of them, and both follow from
limits that the flow does not set: the interface's minimum input delay and the SRAMs' hold time.
One delay cell gives the delay of two or three of the smallest buffers, which halved the count on
the input ports.

The release top's sign-off run gives +3.5 ps of hold at FF (run record *Release 1.0: builds of 9e5d6af and 680b2fc*), against
+6.4 ps for the third route and +2.0 ps for the first release build. The ECO stage's figure on the
same database, with the flow's constraints and the scan enable free, is +5.75 ps.

Release run of 145944d
----------------------

The release run (run record *Release 1.0*) adds two steps that touch hold buffers. Global route
takes out each hold buffer whose output misses the setup margin in function before its setup
repair (5 in this run), and the ECO stage's setup fix may give a hold buffer on a failing path a
faster flavour (4 here). Classed as above, on the tree stage with placement parasitics and on the
final database with its extracted parasitics at FF:

==================================  ==========  ==========  ===================================
Path                                Tree stage  Final       Cause
==================================  ==========  ==========  ===================================
Input port to flop                  1,173       1,278       minimum input delay of 0 ps
Flop to SRAM input                  423         544         SRAM hold time
Scan, within a tap column           363         401         launch and capture on two clock
                                                            leaves
Functional, within a tap column     115         184         launch and capture on two clock
                                                            leaves (183), one leaf (1)
Scan, across tap columns            47          49          launch and capture on two clock
                                                            leaves
All                                 2,121       2,456
==================================  ==========  ==========  ===================================

Global route inserted 340 and took out 5, and the final database holds 2,456 of the top's 22,153
standard cells, against 2,492 of 22,184 in the release run of 680b2fc and 5,881 in the third
route. It ends global route at +6.52 ps of setup with the scan enable low and +6.93 ps of hold.

Not checked
-----------

- The classes were counted on the first clone's top of the builds of 9e5d6af and 680b2fc, whose
  second clones' tops differ from the tree stage's last step on, and on the second clone's top of
  the release run of 182cced, which is the same as the first at every stage (run record
  *Repeatable flow*).
- A lock-up latch between columns was not tried.
