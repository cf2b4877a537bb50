hiz: power by part
==================

The top's sign-off power check simulates the testbench's workload on the final netlist with its
extracted parasitics and reports each instance at TT in ``power/instances.tsv``.
scripts/power_parts.py sums that table by part and fails unless the top's own cells add up to the
check's combinational, sequential and clock figures. Hold buffers are the cells named ``hold*``,
the clock network is the tree's buffers and the clock gates, and the SRAMs count twice, once by
their Liberty views and once at the stated 8 mW and 2 mW that the locked limits add to each.

======================  ============  ==========  ============  ==========  ============  ==========
Part                    Third route               Release, 680b2fc          Release, 145944d
----------------------  ------------------------  ------------------------  ------------------------
\                       Cells         mW          Cells         mW          Cells         mW
======================  ============  ==========  ============  ==========  ============  ==========
Top's flops             not kept      3.37        3,937         3.28        3,937         3.29
Top's clock network     not kept      3.20        722           3.20        722           3.19
Top's hold buffers      5,881         1.34        2,492         0.55        2,456         0.53
Top's other buffers     6,289         8.64        6,318         8.63        6,323         8.65
Top's other logic       not kept      1.53        8,715         1.52        8,715         1.51
SRAMs by their views    11            44.20       11            44.22       11            44.22
SRAMs, stated figures                 70.00                     70.00                     70.00
Tiles                   8             36.16       8             35.11       8             35.13
Total                                 168.44                    166.51                    166.53
======================  ============  ==========  ============  ==========  ============  ==========

The release figures are the power check's in the release runs of 680b2fc (run record *Release
1.0: builds of 9e5d6af and 680b2fc*) and of 145944d (run record *Release 1.0*). In the release
run of 145944d the top's own cells draw 17.2 mW, as in that of 680b2fc, against 18.1 mW in the
third route. Hold buffers fell from 5,881 to 2,456 and from 1.34 to 0.53 mW. The clock network,
the other buffers and the logic hardly changed, and the other buffers remain the top's largest part
at 8.7 mW. Each tile draws 4.39 mW. The first release build of 9e5d6af, whose Vt recovery swapped
about twice as many cells, gave 166.26 mW, with 16.9 mW in the top's own cells.

Tiles at zero
-------------

The power check counts each hardened tile at the power of the tile's own whole run, which it
reads from that run's folder, build/signoff/hiz_tile, and notes "each hiz_tile counts with the
4.389 mW of its own run". When the folder holds no run, that note is missing, the tiles count as
0 mW, and the check only adds hiz_tile to its note on macros whose power is what Liberty and
power.macro_mw state. We saw this in a recording run of the first release build (9e5d6af), made
before the tile's own run had been written:

======================  ==========  ==========
Part                    No tile     With the
                        run         tile run
======================  ==========  ==========
Top's own cells         16.94       16.94
SRAMs, both ways        114.22      114.22
Tiles                   0.00        35.11
Total                   131.15      166.26
======================  ==========  ==========

The second route recorded 132.0 mW, and the third route 168.4 mW, whose tiles drew 36.2 mW.
168.4 less 36.2 is 132.2 mW, so the second route's run most likely counted no tile. Its instance
table is gone, so this can't be shown from its own files. ``make signoff`` signs the tile off
before the top, so its runs always find the tile's run.
