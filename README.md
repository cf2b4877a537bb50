# abutilon-hiz

abutilon-hiz is the early depth-plane culling unit of a GPU raster back end, built in ASAP7 for
1.06 GHz (943 ps at SS, 0.63 V, 100 C). Each cycle it takes one coarse block of 32x16 pixels with
the triangle's depth plane, reads the stored depth planes of the block's eight screen tiles from an
eight-bank plane cache, and returns a reject, accept or ambiguous code for each of the 32 quads.
Blocks that miss in the cache wait in a 64-entry replay queue while their records are fetched. The
top level `hiz` carries the cache, the queues and an APB block; the tester tile `hiz_tile` is
hardened once and placed eight times.

![Routed top level, tiles as abstracts along the south edge](runs/hiz-routed.png)

## Status

Release 1.0 is **not yet signed off**. A clean checkout of commit 9e5d6af rebuilt both levels
from RTL to GDS, post-route ECO included, and `make signoff` gave **SIGNOFF PASS** for `hiz_tile`
and for `hiz` under the release bars, and every check of our own passed but one: flat timing over
both levels missed setup at SS in function by 12.4 ps, on the reset from the core reset
synchronizer into tile 7 (run record *Release 1.0*). The Vt recovery of both levels had moved
cells on that path to RVT, judging the top's side on the tile's view. Commit 6c83eec keeps the
cells that drive a macro's inputs at their routed flavour. Its rebuild from the ECO stage and its
sign-off are open, and the miss stands in `signoff/pending`.

RTL freeze stands from commit 59ddc2e: an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

What is closed:

- Specification, interface, floorplan and integration notes, and the review table (`doc/`). Both
  outlines are fixed at their RTL freeze figures, 36.828 x 73.44 um for the tile and
  427.68 x 213.84 um for the top, within the die_area_um2 goals of 2,705 and 91,456 um2.
- The replay and fill protocol, model-checked in Murphi before its RTL (`make model`).
- The whole RTL of both levels and a self-checking testbench with a bit-exact reference model.
  The release bars are met at both levels: lines and branches at 100% and the mutant bars, with
  one control mutant of the tile surviving that no test at its ports can tell apart (run record
  *Release 1.0*).
- The tile's flow repeats exactly: two clean checkouts in different folders give byte-identical
  netlists, databases, GDS and views at every stage (run record *Repeatable flow*).
- Hold repair at the top with each chain re-walked by clock leaf after the tree, the kit's two
  smaller delay cells, and the setup repair's margin kept at each buffer's loads: 2,483 hold
  buffers against 5,881 before (run record *hiz: hold buffers by class*).
- The post-route ECO stage at both levels, with Vt and power recovery (run record *Vt and power
  recovery at both levels*). Its fix for paths into the tiles is open, as below.
- The committed tile views, held by sign-off to the ones rebuilt from the routed tile.
- The hand-off folder (`make handoff`), with its read-back as an integrator would read it.

What is open:

- Flat timing over both levels at SS in function: setup -12.4 ps on the reset into tile 7, on the
  release build of 9e5d6af. The ECO stage's fix (6c83eec) has not yet been rebuilt and signed off.
- The top's flow repeats through scan stitching and no further. Its tree stage walks the SRAM clock
  buffers in the hash order of their database handles, which changes from run to run, so the
  delay buffers of leaf balancing are inserted in another order. Two builds of the release's flow
  differ at sign-off by 6.9 ps of setup (+14.8 against +7.9 ps) and 0.6 ps of hold, and both pass
  (run record *Repeatable flow*). The fix, to walk them by instance name, changes the top from the
  tree stage on and needs a new build and sign-off of the top in two clones, which this release
  does not include.

Figures come from the release build of 9e5d6af unless a row names another run. `runs/table.rst`
lists every run and `runs/signoff.csv` holds that build's sign-off figures.

## Targets and results

| Item | Target | Measured | Source |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, setup and hold met at SS and FF | setup +16.3 ps (SS), hold +10.6 ps (FF), met in both modes at every corner, SIGNOFF PASS | sign-off, *Release 1.0* |
| Core clock, top | 943 ps at SS, setup and hold met at SS and FF | setup +14.8 ps (SS), hold +2.0 ps (FF), met in both modes at every corner, SIGNOFF PASS | sign-off, *Release 1.0* |
| Throughput on hits | 1 block per cycle | 1.0 (0.5 at nine evaluators) | bench `workload`; *Nine evaluators* |
| Hit latency | at most 12 cycles | 10 cycles by the pipeline; the bound is asserted in every bench run | specification, section Lookup pipeline; bench |
| Tile size | about 24,000 cells (estimate) | 12,461 after synthesis, 12,083 routed | sign-off `size`, ECO report |
| Top size (own logic) | about 16,000 cells (estimate) | 13,189 after synthesis, 22,171 routed | sign-off `size`, ECO report |
| Tile outline | 1:2, 58% at start | 36.83 x 73.44 um (2,704.6 um2, goal at most 2,705), 58.15% | `make check-floorplan` |
| Top outline | 2:1, 53% at start, channels at most 12 um | 427.68 x 213.84 um (91,455 um2, goal at most 91,456), 52.6%, channels 10.26 um | `make top-check-floorplan` on the third route; the outline is fixed |
| Clock insertion and skew | at most 595 ps, 100 ps over both levels | 505.7 ps; skew 83.4 ps (SS), 56.0 ps (TT), 45.0 ps (FF); tile alone 187.4 ps, 16.5 ps | `make check-clocks` |
| Port registers | within 25 ps of their mean at SS and FF | 15.0 ps (SS), 13.9 ps (FF); sign-off `clocks` passes | as above |
| Vt mix, tile | SLVT at most 35%, RVT at least 30%, after recovery | SLVT 0.1%, LVT 11.4%, RVT 88.5%; leakage 4.74 uW at TT, from 19.60 uW before recovery | `make check-vt`, ECO report |
| Vt mix, top | as above | SLVT 1.9%, LVT 12.7%, RVT 85.4%; leakage 16.26 uW at TT, from 41.35 uW before recovery | as above |
| Static IR drop | at most 3%: 1.0% tile, 2.0% top | tile 0.27%; top 1.39% (VDD), 1.54% (VSS) | sign-off `ir` |
| Power | (recorded) | tile 4.39 mW; top 166.3 mW with the eight tiles and eleven SRAMs (estimate, counting the SRAMs both by their views, 44.2 mW, and at the stated 70 mW), workload at TT | sign-off `power`, *hiz: power by part* |
| Scan shift | every chain shifts | tile: 4 chains; top: 40 chains through the tile copies | `make tile-scan-shift`, `make top-scan-shift` |
| Four-state | no control output unknown after reset | passes | `make check-four-state` |
| Flat timing | met in every mode at SS and FF | missed: setup -12.4 ps (func SS, reset into tile 7); hold +4.8 ps (func FF); shift met, setup +679.6 ps (SS), hold +10.5 ps (FF) | `make check-flat-timing` |

Three limits of the `signoff` command's figures apply. Its DRC deck runs on 190 of the top's 946
windows, chosen by the command. Timing and power that touch the SRAMs rest on their typical-only
Liberty views, so those figures are estimates. Its power figure counts each SRAM twice, once by
its Liberty view and once at the stated 8 mW or 2 mW that the IR-drop analysis assumes.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: bench, mutants and lock at both levels, the tile's flow through global placement with its early sign-off and floorplan check, the top's early sign-off on its synthesized netlist, and the four-state simulation |
| `make tile`, `make top` | Each level from synthesis to GDS and its views, post-route ECO included; the top reads the tile's views from `build/hiz_tile/views`, so it builds the tile first |
| `make signoff` | Both levels to GDS, the `signoff` command on each under the release bars, every own check and the hand-off folder, listing each step that fails (about four hours) |
| `make handoff` | The hand-off folder `build/handoff/` from the signed-off databases |
| `make checks` | The project's own checks on the routed netlists: four-state simulation, Vt report, clock insertion and skew over both levels, flat timing. They read the sign-off runs' layouts, so they follow `make signoff` |
| `make top-scan-shift` | Shift simulation of every chain of the routed top, through the tile copies, after `make top` |
| `make check-floorplan` | The tile's floorplan check on its placed database |
| `make model` | The replay protocol's Murphi models (outside CI) |
| `make evaluators-9` | The tile synthesized and the bench run with nine evaluators |
| `make committed-views` | Copies the rebuilt tile views into `views/` |

Stages run at 4 threads and detailed routing at 8. The flow repeats exactly only at these counts.
The project needs these installed tools: the machine's `signoff` command (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and rumur. `.ci/run` installs rumur and xvfb from Debian's packages, which
needs root.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Testbench and reference model |
| `model/` | Murphi models of the replay and fill protocol |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, ECO included |
| `signoff/` | Sign-off configuration and locked limits |
| `views/` | The tile's LEF and Liberty views, for CI and the top's early sign-off |
| `macros/` | The project's model of the kit's 64x64 register file |
| `doc/` | Specification, interface, floorplan, integration notes, review and verification plan |
| `runs/` | Run table, run records and layout pictures |
| `tests/`, `scripts/`, `mk/` | The project's own checks and their bad inputs |
| `designs/`, `design.json` | File lists and settings of each level for synthesis and sign-off |
| `sim/` | Simulation model of the clock gate for gate-level runs |
| `.ci/` | The CI entry point |
