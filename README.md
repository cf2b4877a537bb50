# abutilon-hiz

abutilon-hiz is the early depth-plane culling unit of a GPU raster back end, built in ASAP7 for
1.06 GHz (943 ps at SS, 0.63 V, 100 C). Each cycle it takes one coarse block of 32x16 pixels with
the triangle's depth plane, reads the stored depth planes of the block's eight screen tiles from an
eight-bank plane cache, and returns a reject, accept or ambiguous code for each of the 32 quads.
Blocks that miss in the cache wait in a 64-entry replay queue while their records are fetched. The
top level `hiz` carries the cache, the queues and an APB block; the tester tile `hiz_tile` is
hardened once and placed eight times.

![Routed top level of release 1.0.1, tiles as abstracts along the south edge](runs/hiz-routed.png)

## Status

Release 1.0.1 is **signed off** at commit 727f65e (run record *Release 1.0.1*): SIGNOFF PASS
under the release bars for `hiz_tile` and `hiz`, and every own check passes on the routed
netlists. The hand-off was written from edf29c0, which adds only documents and the layout picture.
It is release 1.0 with two repairs. The APB block's resend after a reset, or the defaults
after an APB reset, rides in the first request raised and no longer waits behind counter reads or
invalidations (specification, section Configuration, commands and counters), and `make
check-vt` fails a level that misses the Vt shares in `make signoff`, the routed checks and the
hand-off. The top was laid out again by `make` from synthesis. The tile is unchanged and its views
equal the committed ones.

Release 1.0, signed off at 145944d (run record *Release 1.0*), is replaced by it.

ECO 1 (culling off, COMPARE bit 2) is held outside the build. Its patch in `eco/`, its stage
scripts (`mk/eco1.mk`, `flow/hiz/eco1*.tcl`, `scripts/eco_patch.py`) and `signoff/hiz_eco1.toml`
run at commit 7499073, on release 1.0's routed top, where `hiz_eco1` gave SIGNOFF PASS in a
recording run only (run record *ECO 1: drives, equivalence and the second build*). It is not in
release 1.0.1, and its open items stand in `signoff/pending`.

What is open:

- ECO 1, as above.
- `make signoff` has not run end to end from a clean checkout of 727f65e. The release's levels
  were built by `make` in this checkout, and the top once more in a clean clone (run record).
- The bench list sits in `design.json` beside the RTL list, so adding a bench run changes an input
  of both levels' synthesis stamps and rebuilds them.
- Flat timing over both levels meets setup at func SS by only 2.2 ps, on `fill_data[215]` into
  the fill buffer, where the top's sign-off with the tile's views gives +9.7 ps at worst.

`runs/table.rst` lists every run and links its record. Figures below come from the sign-off runs
of 727f65e unless a row names another run, and `runs/signoff.csv` holds the top's figures from
the recording run of that layout and the tile's from release 1.0's run, which the tile's release
run of 3d0ae6e matched.

## Targets and results

| Item | Target | Measured | Source |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, setup and hold met at SS and FF | setup +6.4 ps (SS), hold +9.3 ps (FF), met in both modes at every corner, SIGNOFF PASS | sign-off, *Release 1.0.1* |
| Core clock, top | 943 ps at SS, setup and hold met at SS and FF | setup +9.7 ps (SS), hold +8.0 ps (FF), met in both modes at every corner, SIGNOFF PASS | sign-off, *Release 1.0.1* |
| Clock slew | at most 60 ps at TT at every register clock pin (sign-off) | met at both levels; top at most 34.2 ps | sign-off `clocks` |
| Throughput on hits | 1 block per cycle | 1.0 (0.5 at nine evaluators) | bench `workload`; *Nine evaluators* |
| Hit latency | at most 12 cycles | 10 cycles by the pipeline; the bound is asserted in every bench run | specification, section Lookup pipeline; bench |
| Tile size | about 24,000 cells (estimate) | 12,461 after synthesis, 12,103 routed | sign-off `size`, ECO report |
| Top size (own logic) | about 16,000 cells (estimate) | 13,182 after synthesis, 22,232 routed | sign-off `size`, ECO report |
| Tile outline | 1:2, 58% at start | 36.83 x 73.44 um (2,704.6 um2, goal at most 2,705), 58.15% | `make check-floorplan` |
| Top outline | 2:1, 53% at start, channels at most 12 um | 427.68 x 213.84 um (91,455 um2, goal at most 91,456), 52.6%, channels 10.26 um | `make top-check-floorplan` on the third route; the outline is fixed |
| Clock insertion and skew | at most 595 ps, 100 ps over both levels | 508.9 ps; skew 80.9 ps (SS), 55.0 ps (TT), 43.9 ps (FF); each tile copy's own tree 179.5 to 181.3 ps with 17.9 ps of skew (SS) | `make check-clocks` |
| Port registers | within 25 ps of their mean at SS and FF | 16.9 ps (SS), 14.3 ps (FF); sign-off's port skew items pass | as above |
| Vt mix, tile | SLVT at most 35%, RVT at least 30%, after recovery | SLVT 0.0%, LVT 9.5%, RVT 90.5%; leakage 3.88 uW at TT, from 19.39 uW before recovery | `make check-vt`, ECO report |
| Vt mix, top | as above | SLVT 3.6%, LVT 26.3%, RVT 70.1%; leakage 25.32 uW at TT, from 48.96 uW before recovery, in the ECO report (`make check-vt` reads 24.32 uW after recovery, without the tile and SRAM views, whose outputs set the input states that the cells' leakage depends on) | as above |
| Static IR drop | at most 3%: 1.0% tile, 2.0% top | tile 0.27%; top 1.39% (VDD), 1.53% (VSS) | sign-off `ir` |
| Power | (recorded) | tile 4.39 mW; top 166.6 mW with the eight tiles and eleven SRAMs (estimate, counting the SRAMs both by their views, 44.2 mW, and at the stated 70 mW), workload at TT | sign-off `power`, *hiz: power by part* |
| Scan shift | every chain shifts | tile: 4 chains; top: 40 chains through the tile copies | `make tile-scan-shift`, `make top-scan-shift` |
| Four-state | no control output unknown after reset | passes | `make check-four-state` |
| Flat timing | met in every mode at SS and FF | met: setup +2.2 ps (func SS), hold +8.0 ps (func FF); shift setup +684.2 ps (SS), hold +12.9 ps (FF) | `make check-flat-timing` |

Three limits of the `signoff` command's figures apply. Its DRC deck runs on 190 of the top's 946
windows, chosen by the command. Timing and power that touch the SRAMs rest on their typical-only
Liberty views, so those figures are estimates. Its power figure counts each SRAM twice, once by
its Liberty view and once at the stated 8 mW or 2 mW that the IR-drop analysis assumes.

Two figures in `signoff/*.limits.toml` differ from the requirements. The size limits, 48,000 cells
for the tile and 32,000 for the top, are twice the requirements' estimates of 24,000 and 16,000;
both levels stay far below them, so nothing fails under them. The SRAM power of 8 mW and 2 mW is
added to what each SRAM's Liberty view already states, so the power figure holds each SRAM twice,
as above.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: bench, mutants and lock at both levels, the tile's flow through global placement with its early sign-off and floorplan check, the top's early sign-off on its synthesized netlist, and the four-state simulation |
| `make tile`, `make top` | Each level from synthesis to GDS and its views, post-route ECO included; the top reads the tile's views from `build/hiz_tile/views`, so it builds the tile first |
| `make signoff` | Both levels to GDS, the `signoff` command on `hiz_tile` and `hiz` under the release bars, every own check and the hand-off folder, listing each step that fails |
| `make handoff` | The hand-off folder `build/handoff/` from the tile and the top |
| `make checks` | The project's own checks on the routed netlists: four-state simulation, Vt mix (fails on a missed share; `VT_ENFORCE=0` only records), clock insertion and skew over both levels, and flat timing. They read the sign-off runs' layouts, so they follow `make signoff` |
| `make top-scan-shift` | Shift simulation of every chain of the routed top, through the tile copies |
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
| `eco/` | ECO 1's patch to the RTL, the bench and the reference model (outside the build; runs at 7499073) |
| `model/` | Murphi models of the replay and fill protocol |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, the post-route ECO included, and ECO 1's stage (outside the build) |
| `signoff/` | Sign-off configuration and locked limits of `hiz_tile` and `hiz`, and of ECO 1's `hiz_eco1` |
| `views/` | The tile's LEF and Liberty views, for CI and the top's early sign-off |
| `macros/` | The project's model of the kit's 64x64 register file |
| `doc/` | Specification, interface, floorplan, integration notes, review and verification plan |
| `runs/` | Run table, run records and layout pictures |
| `tests/`, `scripts/`, `mk/` | The project's own checks and their bad inputs, and the ECO's netlist compare |
| `designs/`, `design.json` | File lists and settings of each level for synthesis and sign-off |
| `sim/` | Simulation model of the clock gate for gate-level runs |
| `.ci/` | The CI entry point |
