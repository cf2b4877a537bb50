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

The design is **signed off** at both levels. The tile's whole `signoff` run and the top's give
SIGNOFF PASS, every check of our own passes on the routed netlists of both, and `make signoff`
from a clean checkout gives the same result (run record *hiz: third route, signed off*).

RTL freeze is declared (commit 59ddc2e): from there on an RTL change needs a reason from a report,
a review or a failing test, named in its commit. The last change before the freeze loads the fill
skid buffer on `fill_ready` alone, after the top's global route showed `fill_valid` missing its
budget.

What is closed:

- Specification, interface, floorplan and integration notes, and the review table with every
  finding of the plan's two reviews (`doc/`). The floorplan note gives the die outlines at RTL
  freeze: 36.828 x 73.44 um (2,704.6 um2) for the tile and 427.68 x 213.84 um (91,455.1 um2) for
  the top.
- The replay and fill protocol, model-checked in Murphi before its RTL (`make model`: three runs,
  no errors, liveness proved).
- The whole RTL of both levels, at full size with 18 evaluators, and a self-checking testbench with
  a bit-exact reference model. All runs pass at both levels, with coverage at 100% of lines and
  branches and the mutant bars met (in CI), and at nine evaluators at half rate.
- `hiz_tile` from RTL to GDS with a whole `signoff` run that gives **SIGNOFF PASS** (run record
  *hiz_tile: hold margin for flat timing*), and its LEF and Liberty views in `views/`.
- `hiz` from RTL to GDS a third time, with repeaters of its own on the tiles' scan wires, a
  buffered `scan_mode`, the tile grid's halo cut to 0.54 um and a 30 ps SRAM clock lead at the
  tree stage. Its whole `signoff` run gives **SIGNOFF PASS** (run record *hiz: third route,
  signed off*), and its figures are recorded in `runs/signoff.csv`.
- Our own checks on the routed netlists of both levels: clock insertion 506.6 ps and skew over
  both levels 84.6 ps at SS, port registers within 17.6 ps of their mean, flat timing in both
  modes at SS and FF, the Vt mix at both levels without recovery, the top's scan shift simulation
  over all 40 chains (and its broken copy rejected), and the four-state simulation.
- The hand-off views of the top (`make views`): GDS, LEF, Liberty at SS and FF, SPEF, final
  netlist and SDC, from the signed-off database.
- `make signoff` from a clean checkout: both levels to GDS, SIGNOFF PASS at both, and every own
  check passing. Its first pass, from ecb1805, stopped at the top's sign-off on a missing TT view
  of the tile; the Makefile now builds that view first (ec730cc), and the rerun in the same
  checkout rebuilt no stage and passed every step.

What is open:

- The tile rebuilt from the clean checkout has +11.8 ps of setup and +9.0 ps of hold, against
  +13.2 ps and +9.8 ps for the tile in the signed-off build, so the tile's flow does not repeat
  exactly between builds. The two synthesized netlists differ in which name Yosys keeps for
  about 2,000 aliased nets. The placement and clock tree reports are identical, and the figures
  first differ after the global route stage's repair.
- `flow/scripts/eco.tcl`, a post-route stage that repairs setup and hold on the extracted wires and
  reroutes only the nets it touches, is not a stage of the Makefile's flow. On a copy of the first
  routed top its reroute took over an hour and left 532 router violations, so it is not usable as
  it stands. The signed-off top needed no ECO.
- Two limits of the `signoff` command stand in its notes: its DRC deck runs on 190 of the top's
  946 windows, chosen by the command, and timing and power that touch the SRAMs rest on their
  typical-only views, so those figures are estimates. Its power figure counts the SRAMs both by
  their Liberty views (44.2 mW) and at the stated 8 mW and 2 mW (70 mW).

There is no `signoff/pending` file, since no sign-off check and no target of our own is open.

Figures come from commit ecb1805's flow and from the runs named in the table; `runs/table.rst`
lists every run and `runs/signoff.csv` the recorded sign-off figures.

## Targets and results

| Item | Target | Measured | Source |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, setup and hold met at SS and FF | setup +13.2 ps (SS), hold +9.8 ps (FF), SIGNOFF PASS | *hiz_tile: hold margin for flat timing* |
| Core clock, top | 943 ps at SS, setup and hold met at SS and FF | setup +12.9 ps (SS, an output), +17.2 ps (internal), hold +6.4 ps (FF), met in both modes at every corner, SIGNOFF PASS | *hiz: third route, signed off* |
| Throughput on hits | 1 block per cycle | 1.0 (0.5 at nine evaluators) | bench `workload`; *Nine evaluators* |
| Hit latency | at most 12 cycles | 10 cycles by the pipeline; the bound is asserted in every bench run | specification, section Lookup pipeline; bench |
| Tile size | about 24,000 cells (estimate) | 12,461 after synthesis, 12,004 placed | *hiz_tile: first placement at full size* |
| Top size (own logic) | about 16,000 cells (estimate) | 13,189 after synthesis | sign-off `size`, *hiz: third route, signed off* |
| Tile outline | 1:2, 58% at start | 36.83 x 73.44 um, 58.15% | `make check-floorplan` |
| Top outline | 2:1, 53% at start, channels at most 12 um | 427.68 x 213.84 um, 52.6%, channels 10.26 um | `make top-check-floorplan` |
| Clock insertion and skew | at most 595 ps, 100 ps over both levels | 506.6 ps; skew 84.6 ps (SS), 56.3 ps (TT), 42.4 ps (FF); tile alone 180 ps, 15.6 ps | `make check-clocks` on the third route |
| Port registers | within 25 ps of their mean at SS and FF | 17.6 ps (SS), 13.3 ps (FF); sign-off `clocks` passes | as above |
| Vt mix, tile | SLVT at most 35%, RVT at least 30% | SLVT 12.5%, LVT 18.9%, RVT 68.6%; leakage 19.8 uW at TT | `make check-vt` on the routed tile |
| Vt mix, top | as above | SLVT 5.5%, LVT 34.6%, RVT 59.9%; leakage 40.5 uW at TT, no recovery needed | `make check-vt` on the third route |
| Static IR drop | at most 3%: 1.0% tile, 2.0% top | tile 0.27%; top 1.39% (VDD), 1.54% (VSS) | sign-off `ir` |
| Power | (recorded) | tile 4.52 mW; top 168.4 mW with the eight tiles and eleven SRAMs (estimate, counting the SRAMs both by their views, 44.2 mW, and at the stated 70 mW), workload at TT | sign-off `power` |
| Scan shift | every chain shifts | tile: 4 chains; top: 40 chains through the tile copies | `make tile-scan-shift`, `make top-scan-shift` |
| Four-state | no control output unknown after reset | passes | `make check-four-state` |
| Flat timing | met in every mode at SS and FF | setup +5.9 ps (func SS), hold +6.4 ps (func FF); shift met | `make check-flat-timing` on the third route |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: bench, mutants and lock at both levels, the tile's flow through global placement with its early sign-off and floorplan check, the top's early sign-off on its synthesized netlist, and the four-state simulation |
| `make tile`, `make top` | Each level from synthesis through the stages that exist |
| `make model` | The replay protocol's Murphi models (outside CI) |
| `make evaluators-9` | The tile synthesized and the bench run with nine evaluators |
| `make checks` | The project's own checks: four-state simulation, Vt report, clock insertion and skew over both levels, flat timing |
| `make top-scan-shift` | Shift simulation of every chain of the routed top, through the tile copies |
| `make signoff` | Both levels to GDS, the `signoff` command on each, the top's views and every own check, listing each step that fails |

The project needs these installed tools: the machine's `signoff` command (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and rumur. `.ci/run` installs rumur and xvfb from Debian's packages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Testbench and reference model |
| `model/` | Murphi models of the replay and fill protocol |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `macros/` | The project's model of the kit's 64x64 register file |
| `doc/` | Specification, interface, floorplan, integration notes, review and verification plan |
| `runs/` | Run table, run records and layout pictures |
| `tests/`, `scripts/`, `mk/` | The project's own checks and their bad inputs |
