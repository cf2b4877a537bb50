Vt and power recovery at both levels
====================================

Both levels close timing first, with the flow free to pick any flavour, and then recover toward
RVT in the post-route ECO stage (6_eco, flow/scripts/eco.tcl) on the routed database. The figures
below come from the release run of 145944d (run record *Release 1.0*), from each level's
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

Setup fix
---------

Since f5903a3 the stage first checks setup. Where the routed block misses it in function, the
cells of the failing paths go to faster flavours, registers included, before any recovery, and a
swap stays only where the worst path through the cell gains, hold holds its figure and, for a
register, the block's worst setup does not fall. The recovery then holds the figures after the
fix. The release run's tile met setup when routed, so the fix did not run there. The top missed
by 12.65 ps on two endpoints, one of them the write data of bank 7 behind the repeater chain
from ``u_fill.read_pointer``, and the fix swapped 16 cells
(9 LVT to SLVT, among them two registers, and 7 RVT to LVT, among them four hold buffers):

::

   setup fix: 16 cells to a faster flavour, setup 9.91 ps and hold 2.48 ps after it
     wire13870 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
     ...
     u_fill.read_pointer$_SDFF_PN0_ SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL
     hold20389 HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L

Results
-------

The SLVT, LVT and RVT shares before recovery are those of the routed database, and at the top the
setup figure before recovery is the one after the fix:

==================================  ===========  ===========  ===========  ===========
Figure                              hiz_tile     hiz_tile     hiz          hiz
                                    before       after        before       after
==================================  ===========  ===========  ===========  ===========
Standard cells                      12,103       12,103       22,153       22,153
SLVT                                12.4%        0.0%         6.3%         3.3%
LVT                                 18.9%        9.5%         39.9%        26.5%
RVT                                 68.7%        90.5%        53.8%        70.2%
Leakage at TT, standard cells       19.39 uW     3.88 uW      41.37 uW     24.45 uW
Power at TT, default activity       8.53 mW      8.17 mW      79.52 mW     79.26 mW
Setup at SS, function               +6.64 ps     +6.65 ps     +9.91 ps     +9.91 ps
                                                              (-12.65
                                                              routed)
Hold at FF, scan enable free        +7.75 ps     +9.33 ps     +2.48 ps     +2.53 ps
Slew and capacitance violations     0            0            0            0
==================================  ===========  ===========  ===========  ===========

The tile swapped 2,646 cells (1,490 SLVT to RVT, 1,146 LVT to RVT, 10 SLVT to LVT) in 343 s, and the
top 3,659 (658 SLVT to RVT, 2,984 LVT to RVT, 17 SLVT to LVT) beside the fix's 16, in 798 s in all.
Leakage at TT fell by 80% in the tile and 41% at the top. The 1,663 cells on the tile's port paths
and 11,037 on the top's port and macro input paths kept their flavours.

Sizing was evaluated and undone at both levels. In the tile 273 cells could go one drive smaller,
saving 0.013 uW (0.35% of what was left), and at the top 555, saving 0.048 uW (0.20%). Both fall
below their thresholds, so no cell was resized, no net was routed again and the routed wires are
those of detailed routing.

The power at TT in the ECO report comes from OpenSTA's default activity, with the SRAM and tile
views' own figures at the top, so it only compares the two databases. The power on the workload
is sign-off's (run record *hiz: power by part*).

In the release run (run record *Release 1.0*) both recovered databases give SIGNOFF PASS under
the release bars: the tile with +6.4 ps of setup at SS and +9.3 ps of hold at FF, the top with
+10.9 ps and +1.5 ps. Sign-off times with its own constraints and derates, so its figures differ
from the ECO report's. Insertion and skew over both levels, the port registers' spread, the scan
shift simulation and flat timing over both levels pass on the recovered databases in the same run,
flat timing with +8.1 ps of setup at func SS and +1.3 ps of hold at func FF.

The release run of 680b2fc, with the same stage less the setup fix, swapped 2,410 cells in the
tile and 3,636 at the top, for 4.74 uW and 24.86 uW after recovery (run record *Release 1.0:
builds of 9e5d6af and 680b2fc*).

Not checked
-----------

- Sizing was not kept at either level, so the reroute of resized cells' nets did not run in the
  release. It ran only on a trial copy of an earlier tile, with an earlier version of the stage,
  where 490 nets were routed again in 1,203 s with no violation.
- A database before recovery was not signed off. Its timing is the ECO report's.
