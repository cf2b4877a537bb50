ECO stage: every signal net routed again after sizing
=====================================================

The ECO stage keeps a smaller drive only where it saves enough leakage (1% of what the Vt swaps
leave in the tile, 5% at the top). No release build has kept one, so the stage's reroute never ran
in a signed-off build. We forced it with ``ECO_SIZING_MIN_SAVING=0`` on copies of the routed
databases (5_2_drt) of the build of 7a48381 in run record *Release 1.0 rebuilt again on a new
machine*, whose stage inputs are those of the release. Sizing then keeps 273 smaller cells in the
tile and 555 at the top.

Nets of the changed cells alone
-------------------------------

The stage as released took the wires off the 503 nets of the smaller cells, routed them globally
around the others and ran the detailed router. The router worked over the whole tile for as long
as the routing stage does, stopped once at a pin of a flop that sizing had not touched, and ended
at 114 violations of its own count that it no longer worked on:

::

   [ERROR DRT-1231] Pin input_plane\[75\]$_DFF_P_/SE does not have access point
   eco: routed 504 nets, 114 violations, 2034 s
   eco: FAIL (114 router violations; setup 5.70 ps, below 6.64 ps before recovery)

==================================================  ==========
Router violations left                              Count
==================================================  ==========
Spacing between untouched clock nets and the rails  41
Other spacing on untouched clock nets               16
On the nets routed again                            56
On other untouched nets                             1
==================================================  ==========

Sign-off on that tile (fill, GDS and `signoff run` in a scratch checkout) passed routing, DRC,
LVS and slack. It failed only ``record``, because the new wires had taken setup below its figure
before recovery and the stage had put every cell's old flavour back, so the tile's power rose to
4.51 mW. At the top the same reroute had 656 violations after two passes and 57 minutes, then
stopped at pins of two untouched flops (DRT-1231). We stopped it about 25 minutes into its next
try.

Every net from the guides
-------------------------

On a routed database read back from disk, the router did not bring its own count to zero, and
routing only some nets saved no time. The stage now takes the wires off every other signal net
too, after the incremental global route, and the router starts from the guides as in the routing
stage. Clock nets are routed again with the rest. Supply nets keep their wires.

On the tile, the router took 22 minutes at eight threads and ended with none:

::

   Number of violations = 3695, 782, 639, 27, 2, 2, 0
   eco: routed 10895 nets, 503 of them on changed cells, 0 violations, 1712 s
   eco: after routing: 37 paths below the floors, 38 cells put back, 1733 s
   eco: after routing: 3 paths below the floors, 23 cells put back, 1736 s
   eco: PASS

The routing stage of the same build went 3641, 724, 566, 31, 0 in 19 minutes. The new wires took
40 paths below the floors, and 61 cells went back to their old flavours, so that the recovery
leaves 4.20 uW of leakage against 3.88 uW with no sizing. Total power at TT still falls, because
the smaller cells switch less.

==================================  ==============  ==============  ==============
Figure (tile)                       Routed          Release, no     Trial, sizing
                                                    sizing          and full reroute
==================================  ==============  ==============  ==============
Setup at SS (ECO report)            +6.64 ps        +6.65 ps        +6.81 ps
Hold at FF (ECO report)             +7.75 ps        +9.33 ps        +9.01 ps
SLVT, LVT, RVT shares               12.4, 18.9,     0.0, 9.5,       0.1, 9.9,
                                    68.7%           90.5%           90.0%
Leakage at TT                       19.39 uW        3.88 uW         4.20 uW
Total power at TT (ECO report)      8.533 mW        8.172 mW        8.141 mW
Cells resized                       n/a             0               273
Nets routed again                   n/a             0               10,895
Router violations                   0               0               0
Sign-off setup, hold                n/a             +6.4, +9.3 ps   +7.1, +9.0 ps
Sign-off power (workload)           n/a             4.39 mW         4.37 mW
Wire length                         n/a             58,871 um       58,912 um
Verdict                             n/a             SIGNOFF PASS    SIGNOFF PASS
==================================  ==============  ==============  ==============

The trial ran the stage of 54ce443. Its tile was filled, streamed and signed off in a scratch
checkout of a605b3d, whose sign-off configuration and limits are those of 54ce443: every check
passed, ``record`` included (SIGNOFF PASS, 29 passed).

At the top
----------

At the top, sizing kept 555 smaller cells, on 696 nets. The router took 69 minutes, as long as
the routing stage (70), and ended with none:

::

   Number of violations = 8286, 746, 464, 2, 0
   eco: routed 24935 nets, 696 of them on changed cells, 0 violations, 5033 s
   eco: after routing: 3 paths below the floors, 10 cells put back, 5090 s
   eco: after routing: 1 paths below the floors, 2579 cells put back, 5142 s
   eco: after routing: 1 paths below the floors, 997 cells put back, 5163 s
   eco: FAIL (setup 8.27 ps, below 9.91 ps before recovery)

The new wires took one path 1.6 ps below the floor that the setup fix had left, and no flavour
brought it back. The stage's last two rounds of undoing then put back every cell of the recovery,
so the top kept its flavours from before recovery (leakage 40.75 uW against 24.45 uW in the
release) and the stage failed, as it must. That database was still filled, streamed and signed
off in the scratch checkout, with the release's tile views:

==================================  ==============  ==============
Figure (top)                        Release, no     Trial, sizing
                                    sizing          and full reroute
==================================  ==============  ==============
Setup at SS (ECO report)            +9.91 ps        +8.27 ps
Hold at FF (ECO report)             +2.53 ps        +3.47 ps
Leakage at TT (ECO report)          24.45 uW        40.75 uW
Cells resized                       0               555
Nets routed again                   0               24,935
Router violations                   0               0
ECO stage verdict                   PASS            FAIL
Sign-off setup, hold                +10.9, +1.5 ps  +12.2, +1.3 ps
Sign-off power (workload)           166.53 mW       166.68 mW
Wire length                         486,825 um      486,810 um
Verdict                             SIGNOFF PASS    SIGNOFF PASS
==================================  ==============  ==============

So a full reroute of the top is clean by the router's count and by sign-off, and it moves slack
by a few picoseconds either way. With the recovery undone, sign-off's worst setup rose by 1.3 ps
and its worst hold fell by 0.2 ps, while the stage's own setup figure fell by 1.6 ps.

The release is unchanged
------------------------

At the release's thresholds sizing is undone at both levels, so the stage does not route. The
changed stage of 54ce443, run on the same routed databases with the Makefile's settings, wrote at
each level a 6_eco.odb equal byte for byte to the release build's, a report equal but for its
runtime, and a SPEF that differs only in its date line.

What is open
------------

- The stage no longer routes the changed cells' nets alone, as the ECO stage was first asked to.
  It routes every signal net, which costs a second detailed route of the block (22 minutes in the
  tile, about 70 at the top) and can move slack on paths that nothing in the ECO changed.
- Where the new wires take a path below its floor, the stage can only put flavours back, which
  does not regain slack lost to the wires on unchanged paths. It then undoes the whole recovery
  and fails, as at the top here. Falling back to the database with the Vt swaps alone, on the
  routed wires, would keep the recovery. That was not done, so at the top, and wherever a full
  reroute moves the worst path, sizing gives a failed stage.
- A larger drive in the setup fix, tried and dropped because its reroute failed (run record *ECO
  stage: a larger drive in the setup fix, tried and not kept*), was not tried again with the new
  reroute.
