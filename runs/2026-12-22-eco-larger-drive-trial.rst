ECO stage: a larger drive in the setup fix, tried and not kept
===============================================================

The ECO stage's setup fix only moves the cells of failing paths to faster flavours. A build whose
routed block misses setup on paths that are already at SLVT would get no fix. We tried two more
steps behind the flavours: the next larger drive of each cell on the failing paths, in its
flavour, and then a buffer in front of the other loads of each net on those paths. Neither step
was kept. a769cb4 added the larger drive, and 7a48381 took it out again, so the stage is the one
of the release.

Trial
-----

The trial ran on a copy of the routed tile (5_2_drt) of a clean build of ad890f9, whose stage
inputs are those of the release commit. The tile meets setup at +6.64 ps after routing, so the
flavours were held off (``ECO_SETUP_FIX``) and the fix was aimed at +15 ps
(``ECO_SETUP_TARGET``). Its worst paths are those of the scan enable, from the port through the
enable tree to the flops' SE pins.

A larger cell stayed only where the worst path through it gained, and neither the worst setup nor
hold at FF fell. Four rounds took 65 cells one drive larger:

::

   eco: setup fix, drive round 1: 49 cells larger so far, worst setup 7.43 ps, 401 s
   eco: setup fix, drive round 4: 65 cells larger so far, worst setup 7.46 ps, 502 s

With every other cell locked, detailed placement moved the larger cells to free sites, and the
stage routed their 194 nets again. The router stopped once at a pin of a flop that the fix had
not touched, so that net lost its wires too, and the second pass ended with 569 violations after
45 minutes:

::

   [ERROR DRT-1231] Pin input_plane\[75\]$_DFF_P_/SE does not have access point
   eco: routed 194 nets, 569 violations, 4934 s

==============================  ==========
Violation                       Count
==============================  ==========
Short                           201
Lef58EolKeepOut                 180
Metal Spacing                   125
Lef58SpacingEndOfLine           41
Lef58CutSpacingTable            14
Cut Short                       7
Recheck                         1
==============================  ==========

The stage then stopped with a Tcl error (``can't read "output"``) before it extracted the
rerouted tile. We did not trace that error, since the step was dropped.

A second trial ran the same step at the top, on a copy of the routed top of the same build, with
the flavours held off and the fix aimed at 0 ps, as in the stage. There the larger drive alone
closed setup, as the flavours do in the release:

::

   eco: before recovery setup -12.648104836278966 hold 2.479322312924167 ...
   eco: setup fix, drive round 1: 7 cells larger so far, worst setup 9.91 ps, 411 s

Detailed placement moved the seven cells by 2.7 um at most, but the router's first pass had
already counted 716 violations at 40% of the block after 18 minutes. We stopped it there, so as
not to slow the sign-off run beside it. The router reassigns the tracks of the whole block
(about 225,000 wires) even for the nets of seven cells.

For buffers, OpenROAD's ``insert_buffer`` crashed (signal 11 in ``dbBlock::makeNewInstName``)
when it was given no name for the new buffer. With names it ran, but nine buffers tried and taken
out again, none kept, left the worst setup at a false 21.57 ps against 6.64 ps before: the
session times a net whose connections change without its extracted wires, so it can't judge a
buffer. The buffer step never reached routing.

========================================  ==============  ==============  ==============
Figure                                    Tile, routed    Tile, trial     Top, trial
========================================  ==============  ==============  ==============
Worst setup at SS, function, before       +6.64 ps        +6.64 ps        -12.65 ps
Worst setup after the larger drive        n/a             +7.46 ps        +9.91 ps
Cells one drive larger                    0               65              7
Router violations                         0               569             716 at 40% of
                                                                          the first pass
========================================  ==============  ==============  ==============

What it leaves open
-------------------

- The setup fix has only the flavours. A build that misses setup on paths already at SLVT fails
  at sign-off, and the ECO stage gives it no fix.
- The stage's reroute of changed cells left hundreds of violations at both levels here. The
  recovery's smaller drives, which keep each cell in its place, had no violation when their
  reroute last ran, on an earlier tile (run record *Vt and power recovery at both levels*), and
  no release build has kept a smaller drive, so no signed-off database rests on that reroute.
  Whether a larger drive that fits in the cell's own place and the free sites beside it routes
  cleanly was not tried.
- The buffer step would need the new and changed nets timed with estimated wires, or the
  parasitics read again after each try. That was not tried either.
