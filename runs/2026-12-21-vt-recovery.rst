Vt and power recovery at both levels
====================================

Both levels close timing first, with the flow free to pick any flavour, and then recover toward
RVT in the post-route ECO stage (6_eco, flow/scripts/eco.tcl) on the routed database. The figures
below come from the release run (run record *Release 1.0*), from each level's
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
- since 6c83eec, after the release build below, every cell that drives a macro's inputs back to
  its first register.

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
Standard cells                      12,083       12,083       22,171       22,171
SLVT                                12.5%        0.1%         6.4%         1.9%
LVT                                 18.9%        11.4%        39.8%        12.7%
RVT                                 68.6%        88.5%        53.8%        85.4%
Leakage at TT, standard cells       19.60 uW     4.74 uW      41.35 uW     16.26 uW
Power at TT, default activity       8.52 mW      8.18 mW      79.53 mW     78.58 mW
Setup at SS, function               +14.50 ps    +14.50 ps    +21.79 ps    +21.79 ps
Hold at FF, scan enable free        +10.38 ps    +10.64 ps    +5.88 ps     +5.93 ps
Slew and capacitance violations     0            0            0            0
==================================  ===========  ===========  ===========  ===========

The tile swapped 2,410 cells (1,494 SLVT to RVT, 913 LVT to RVT, 3 SLVT to LVT) in 481 s, and the
top 7,035 (989 SLVT to RVT, 6,024 LVT to RVT, 22 SLVT to LVT) in 554 s. Leakage at TT fell by 76%
in the tile and 61% at the top. The 1,645 cells on the tile's port paths and 4,382 on the top's
kept their flavours.

Sizing was evaluated and undone at both levels. In the tile 266 cells could go one drive smaller,
saving 0.013 uW (0.28% of what was left), and at the top 3,627, saving 0.251 uW (1.54%). Both
fall below their thresholds, so no cell was resized, no net was routed again and the routed wires
are those of detailed routing.

The power at TT in the ECO report comes from OpenSTA's default activity, with the SRAM and tile
views' own figures at the top, so it only compares the two databases. The power on the workload
is sign-off's (run record *hiz: power by part*).

Both recovered databases give SIGNOFF PASS under the release bars (run record *Release 1.0*),
with setup at SS of +16.3 ps in the tile and +14.8 ps at the top, and hold at FF of +10.6 ps and
+2.0 ps. Sign-off times with its own constraints and derates, so its figures differ from the ECO
report's. Insertion and skew over both levels, the port registers' spread and the scan shift
simulation pass on the recovered databases in the same run. Flat timing over both levels does not:
it misses setup at SS in function by 12.4 ps, on the reset into tile 7, where the top's recovery
had swapped two cells from SLVT to RVT and the tile's one from LVT to RVT. The top's recovery
judged its side on the tile's view, which times the tile's inputs against another clock tree path
than the flat tree (run record *Release 1.0*). The stage now keeps the cells that drive a macro's
inputs at their routed flavour (6c83eec), and its rebuild is open.

Not checked
-----------

- Sizing was not kept at either level, so the reroute of resized cells' nets did not run in the
  release. It ran only on a trial copy of an earlier tile, with an earlier version of the stage,
  where 490 nets were routed again in 1,203 s with no violation.
- A database before recovery was not signed off. Its timing is the ECO report's.
