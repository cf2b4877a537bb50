Vt and power recovery at both levels
====================================

Both levels close timing first, with the flow free to pick any flavour, and then recover toward
RVT in the post-route ECO stage (6_eco, flow/scripts/eco.tcl) on the routed database. The figures
below come from the release run of 680b2fc (run record *Release 1.0*), from each level's
build/LEVEL/reports/6_eco.txt.

Method
------

Each cell, from the most setup slack down, goes to RVT, or from SLVT to LVT where RVT costs too
much, and keeps the new flavour only if the worst setup path through it at SS, with the scan
enable low, stays at or above the block's worst setup slack before recovery. After all swaps, any
path at SS or FF that ends below the figure before recovery gets its cells' old flavours back,
in rounds that widen from the path's own cells to its loads, clock neighbours and fan-in. The
flavours share one layout, so a swap moves no wire.

These groups keep their cells as built:

- clock buffers, clock gates and every cell that drives a clock net;
- the clock neighbours of each register that port delays are counted from, since a register's
  clock pin load moves the arrival of every sink on its nets;
- every cell between a data port and its first register, and those registers, so that the
  views' arcs at the ports stay those that the level above was closed on;
- every cell that drives a macro's input (a tile's or an SRAM's), back to its first register
  (since 6c83eec: on the first release build the recovery of both levels had swapped cells on the
  reset into tile 7, and flat timing over both levels missed setup there by 12.4 ps).

Sizing then tries each cell one drive smaller within its flavour, keeping 10 ps above the setup
floor for new wires and the slew at its loads within three quarters of the limit. Sizing needs
the nets to be routed again, which costs about one pass of the detailed router however few nets
change, so it is kept only where it saves at least 1% of the leakage left after the swaps (5% at
the top).

Results
-------

==================================  ===========  ===========  ===========  ===========
Figure                              hiz_tile     hiz_tile     hiz          hiz
                                    before       after        before       after
==================================  ===========  ===========  ===========  ===========
Standard cells                      12,083       12,083       22,184       22,184
SLVT                                12.5%        0.1%         6.4%         3.5%
LVT                                 18.9%        11.4%        39.8%        26.4%
RVT                                 68.6%        88.5%        53.8%        70.2%
Leakage at TT, standard cells       19.60 uW     4.74 uW      41.28 uW     24.86 uW
Power at TT, default activity       8.52 mW      8.18 mW      79.55 mW     79.29 mW
Setup at SS, function               +14.50 ps    +14.50 ps    +14.18 ps    +14.18 ps
Hold at FF, scan enable free        +10.38 ps    +10.64 ps    +5.70 ps     +5.75 ps
Slew and capacitance violations     0            0            0            0
==================================  ===========  ===========  ===========  ===========

The tile swapped 2,410 cells (1,494 SLVT to RVT, 913 LVT to RVT, 3 SLVT to LVT) in 467 s, and the
top 3,636 (649 SLVT to RVT, 2,979 LVT to RVT, 8 SLVT to LVT) in 506 s. Leakage at TT fell by 76%
in the tile and 40% at the top. The 1,645 cells on the tile's port paths and 11,093 on the top's
port and macro input paths kept their flavours. Half of the top's cells lie on paths into the
tiles and SRAMs, so its recovery is smaller than on the first release build, where 4,382 cells
were kept and 7,035 swapped, for a leakage of 16.26 uW after recovery but a flat-timing miss.

Sizing was evaluated and undone at both levels. In the tile 266 cells could go one drive smaller,
saving 0.013 uW (0.28% of what was left), and at the top 583, saving 0.050 uW (0.20%). Both
fall below their thresholds, so no cell was resized, no net was routed again and the routed wires
are those of detailed routing.

The power at TT in the ECO report comes from OpenSTA's default activity, with the SRAM and tile
views' own figures at the top, so it only compares the two databases. The power on the workload
is sign-off's (run record *hiz: power by part*).

In the release run (run record *Release 1.0*) the recovered tile gives SIGNOFF PASS under the
release bars, with +16.3 ps of setup at SS and +10.6 ps of hold at FF. The recovered top gives
SIGNOFF FAIL on one check, the slew at 18 register clock pins at TT (71.2 ps against 60 ps), which
stood the same on the routed database before recovery and which recovery does not touch: its
clock cells keep their flavours. All else passes, with +8.8 ps of setup at SS and +3.5 ps of hold
at FF. Sign-off times with its own constraints and derates, so its figures differ from the ECO
report's. Insertion and skew over both levels, the port registers' spread, the scan shift
simulation and flat timing over both levels pass on the recovered databases in the same run. Flat
timing's worst setup at func SS is +8.7 ps; on the first release build, where the recovery also
swapped the cells that drive the tiles' inputs, it was -12.4 ps on the reset into tile 7.

Not checked
-----------

- Sizing was not kept at either level, so the reroute of resized cells' nets did not run in the
  release. It ran only on a trial copy of an earlier tile, with an earlier version of the stage,
  where 490 nets were routed again in 1,203 s with no violation.
- A database before recovery was not signed off. Its timing is the ECO report's.
