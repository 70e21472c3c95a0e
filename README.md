# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![routed top](runs/top_route.png)

*The routed top of top 16 (`scripts/gds_picture.py` on its GDS, as `make route_pictures` writes it).*

The design is **not signed off at this commit**. The tile reads SIGNOFF PASS on the RTL of `8fc97a1`
(tile whole run 6, and again as tile whole run 7 inside one `make signoff` from a clean checkout, with
the same netlist). The top was rebuilt on that RTL with a reworked clock tree (run record *Top clock
tree: register slew and skew*). Top 16, on the flow of `ebdfee7`, meets setup and hold at sign-off and
in flat timing, and the skew over all core flops is 92.2 ps against 100; one register clock pin read
116.8 ps of slew against 60, which `64c7b03` fixes in the flow (seen at the clock-tree estimate of top
17, not yet routed). DRC and the simulations were not run on top 16. The one-command run from a clean
checkout (`make signoff` at `0422952`) built tile 11 and top 15; top 15 still has the reset register
clocked two levels early, which the later commits correct. Top 15's sign-off (top whole run 4) passed every check on its figures and failed only on a row of `signoff/pending` that nothing matched any more (the register clock slew, 31.8 ps at most); its flat skew read 156.7 ps, the early reset register being the earliest core flop by 71 ps. Signed off again with the emptied pending list of this commit, the same layout reads SIGNOFF PASS (top whole run 5), but its skew keeps it from being signed off.

## Targets and measured results

Figures come from tile whole run 7 (RTL of `8fc97a1`, the same netlist as tile whole run 6, run record
*Whole sign-off runs of the tile*) and top 16 (flow of `ebdfee7` on that tile, run record *Top clock
tree: register slew and skew*), signoff 1.6d, unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| event interval, evenly spread 1,024 stubs | at most 450 cycles | 406 cycles (400 sorted by phi, 394 one phi quarter per lane) | bench runs `workload`, `sorted`, `quarters`, tile whole run 6 |
| stub latency, SRAM read to accumulation | at most 14 cycles | 13 uncontended, plus a queue wait of up to 22 cycles (23 with every stub in one column); the 14 cycles are read as the pipeline latency (*Cobia-RTF specification*, Latency) | bench runs `workload`, `limits` |
| core clock, tile | 1.0 GHz at SS | setup +0.7 ps at SS, hold +9.2 ps at FF, both modes, extracted; SIGNOFF PASS (run 4 on the old RTL: +3.4 / +9.9 ps) | tile whole runs 6 and 7 |
| core clock, top | 1.0 GHz at SS | setup +29.2 ps at SS, hold +3.1 ps at FF, both modes, extracted; flat across both levels (`scripts/flat_timing`) every path class meets setup and hold at SS and FF (worst setup +29.1 ps, worst hold +2.6 ps, inside a tile at FF) | top 16, `scripts/flat_timing` |
| cells per tile | about 28,000 | 29,651 synthesized, 33,009 placed after the tree, hold and timing repair | tile whole runs 6 and 7 |
| cells at the top | about 15,000 (corrected to 30,185 in *Cobia-RTF specification*, Top cells by unit) | 29,971 synthesized with the tile as a black box on the RTL of `8fc97a1` (30,185 on that of `564908e`), 32,198 after the tree, hold and timing repair | top 16 |
| tile utilization | 58% | 56.3% placed, 62.2% routed (the tree, 2,969 hold cells and repair add 6 points) | `scripts/check_layout.tcl`, tile whole run 7 |
| top utilization over the leg | 52% | 51.0% placed, 53.0% final, with the SRAMs (leg 223.5 x 62.1 um, die L of 374.1 x 254.1 um) | `scripts/check_layout.tcl`, top 16 |
| die area at the freeze | tile at most 7,610 um2, top at most 95,040 um2 | tile 7,605.6 um2 (87.21 um square), top 95,037 um2 (the L's box) | sign-off goals, tile whole run 7, top 16 |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | `scripts/check_layout.tcl` |
| skew across core flops | at most 100 ps | 92.2 ps at SS and 90.1 ps at FF (36.1 ps inside a tile, 38.7 ps between tile clock pins, the top's registers within the tiles' span at SS and 8.1 ps beyond it at FF); top whole run 3 read 113.1 ps | `scripts/flat_timing`, top 16 |
| tile clock | 40 ps inside a tile, insertion at most 170 ps at SS | 36.1 ps inside the tile; insertion 213.7 ps mean at SS (a miss of the plan's share; the skew limit above is met) | tile whole run 7 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.26%; top VDD 1.61%, VSS 1.68% (at most 2%) | tile whole run 7, top 16 |
| hold buffers | under 8% of cell area | tile 6.69% (2,969 cells), top 1.95% (821 hold buffers and 87 SRAM delay cells) | `scripts/check_layout.tcl`, tile whole run 7, top 16 |
| SLVT share | at most 32% of cells | tile 2.41%, top 0.28% | `scripts/check_layout.tcl`, tile whole run 7, top 16 |
| tile-to-tile nets | facing pins, straight, at most channel + 2 um | all 2,748 facing on one layer and coordinate and routed straight on the pin layer, each drawn before global routing; none over the channel plus 2 um | `scripts/check_layout.tcl`, top 16 (and top whole run 3) |

## Status

Closed: RTL at full size for both levels (`CELLS_PER_TILE` 28, grid 16 by 14), the reference model and
generated cases, the self-checking testbench with twelve runs including the reset matrix (all pass on the
RTL of `8fc97a1`, in the sign-offs of tile whole run 7 and top whole run 4), line and branch coverage
above 90% at both levels, mutants at both levels, constraints by mode, the tile's pin order, floorplans,
clock trees and routing of both levels, the scan chains, the project's own checks, and the tile's
sign-off on the RTL of `8fc97a1` (SIGNOFF PASS, tile whole runs 6 and 7, both from synthesis in a clean
clone, the second inside one `make signoff`). On the top, run 3 closed the routing, the ring node's
slews, the port skew, the scan inputs' port buffers and the tile-to-tile nets (run record *Closing the
top*). Top 16 closed the skew (92.2 ps at SS, 90.1 ps at FF against 100) and, but for one pin that
`64c7b03` fixes, the register clock slew; its sign-off checks of the layout, the own checks and flat
timing pass (run record *Top clock tree: register slew and skew*). The hand-off (`make handoff`,
`doc/integration.rst`) reads HANDOFF PASS on top whole run 3 and tile whole run 4 (run record *Hand-off
run on top run 3*).

Open:

- One `make signoff` from a clean checkout of this commit, with SIGNOFF PASS at both levels and every own
  check passing: not run. The last one-command run was made at `0422952` (the release run,
  started 20:18 and ended 00:29 UTC on 10 threads, exit status 2). Its top has the core reset register two levels early, which `ebdfee7`
  corrects, and `signoff/pending` at that commit still listed the register clock slew, the skew and
  flat timing.
- The register clock slew guard of `64c7b03` has been seen only at the clock-tree estimate (top 17, 28.3
  ps at most at TT). `signoff/pending` is empty at this commit: every item that top 16 and top 17 show
  open is fixed in the flow, and a run that still misses one fails.
- The tile clock pins spread by 38.7 ps at SS and 47.7 ps at FF against the plan's 25 ps share, and the
  skew's margin is 7.8 ps at SS. The south pins are reached along the row channel with a slow edge; a
  south branch dropped over the north tile on M7 was probed at global routing and not taken (*Closing
  the top*, Tile clock tree).
- The tile's insertion delay is 213.7 ps at SS against the plan's 170 ps share.
- The scripted ECO stage (`flow/lib/eco.tcl`) routes incrementally: on tile 9 it added 52 hold cells,
  rerouted 106 nets and left 0 violations after 4 passes, and a partial sign-off of the result passed
  (run record *Scripted ECO on the routed tile*). It has not been run on the top, and no ECO was taken
  into a signed-off layout, since no run has left a violation for it.
- The hand-off views and the integration notes' figures are those of top whole run 3, and release 1.0
  has not been made.

Known weaknesses: the tile's setup margin is 0.7 ps (an input port path, set by the port's budget) and
the top's hold margin 3.1 ps; flat hold inside a tile is 2.6 ps at FF; the core reset register is
clocked 22 ps early at the estimate to keep its path into the tiles, and the tile's slow view reads that
path 81 ps more optimistic than flat timing, which the flow's 110 ps of setup uncertainty at the tile
clock pins stands in for; the SRAM timing rests on the kit's typical-only Liberty and is an estimate;
the top's abstract is a rectangle with the notch obstructed; three surviving mutants cannot be observed
at any port (run record *Mutant survivors*).

## How the results were built

Every result above comes from one clean clone of this repository, with `build/` empty at the start.
The steps of `make signoff` were run there as their own targets, each from committed files, pulling
the repository forward between them:

| step | commit | what it did |
|---|---|---|
| `make tile_views` | `84b06a4` | the tile from synthesis to its routed database and its three timing views |
| `make tile_signoff` | `d1745a2`, `90bc231` | tile whole runs 3 (FAIL on a stale pending row) and 4 (PASS) |
| `make top_gds` | `20c03d8`, `df055f6` | the top from synthesis to GDS; global routing stopped once on EST-0005 and was started again after the antenna repair that follows it was turned off |
| `make top_signoff` beside `scan_shift`, `scan_inputs`, `four_state`, `layout_checks` | `03ba888` | top whole run 2 and the own checks that read only the layouts |
| `signoff run signoff/rtf_tile.toml --record --out build/signoff/rtf_tile_run5` | `03ba888` | tile whole run 5 (PASS), to record the tile's figures in `runs/signoff.csv` again |
| `make flat_timing` | `40cb9d8` | flat timing and skew across both levels |
| `make top_gds` in the working build of the clean rebuild (its tile and top synthesis reused) | `3699e57`, `0826e6e` | top run 3: floorplan to GDS with the closure changes |
| `make -j5 top_signoff scan_shift scan_inputs four_state layout_checks`, then `make flat_timing` | `0826e6e` to `77579e0` (the bench's reset-matrix run added) | top whole run 3 and the own checks on it |
| `make tile_signoff` in a new clean clone | `8fc97a1`, then `ef20ddb` | the tile on the fixed RTL from synthesis to GDS, and tile whole run 6 (PASS) |

| `make signoff NUM_CORES=10`, one command, in a new clean clone with `build/` empty | `0422952` | the release run: tile 11 and tile whole run 7 (PASS), top 15 and its sign-off, the own checks and flat timing |
| `make top_gds NUM_CORES=5` in a working clone on copies of tile whole run 6's results | `ebdfee7` | top 16 from synthesis to GDS |
| `signoff run signoff/rtf_top.toml --only` (the layout checks, without DRC and the simulations), the own checks, `make flat_timing` | `ebdfee7` | the sign-off checks, own checks and flat timing of top 16 |
| `make top_grt NUM_CORES=5` in the same clone | `64c7b03` | top 17: top 16's clock tree and global routing again, with the clock-pin slew guard |

`make signoff` runs every step in one command. It was run so once, from a clean checkout of `0422952`
(the release run); the top's clock tree has changed since (`ebdfee7`, `64c7b03`), and the one command
has not been run on this commit. Top 16 and top 17 were built in a working clone, not a clean one.

## RTL freeze

The RTL was frozen at commit `564908e` (*Set CELLS_PER_TILE to 28 and add tests for the surviving
mutants*), and the layouts above were built from it. The reset-matrix bench run then failed on two faults
of that RTL, and the freeze was reopened once, at `8fc97a1`, for their fix (`rtf_commit_sync`,
`rtf_tile`, `rtf_tile_config`, `rtf_top_config`, `rtf_switch_column`, `rtf_stub_feeder`; *Cobia-RTF
design review*, Reset matrix). The RTL is frozen again at that commit. An RTL change needs a reason from
a report, a review or a failing test, given in its commit. The outline is unchanged, and the locked
limits bound both dies' areas to it.

The outline that the utilization targets produced:

| level | die | core |
|---|---|---|
| tile | 87.210 x 87.210 um | (1.026, 1.080) to (86.184, 86.130), 85.158 x 85.050 um |
| top | L-shaped: (0, 0), (374.058, 0), (374.058, 191.970), (225.558, 191.970), (225.558, 254.070), (0, 254.070) | L-shaped, 1.026 um in from the die on the west and east, 1.080 um on the south and north, inside edge at x = 224.532 and y = 190.890 |

The top's leg, which holds its logic and the eight SRAMs, is 223.506 x 62.100 um. The notch left for
the link block is 148.5 x 62.1 um. The tiles stand at a pitch of 92.256 x 92.352 um, with channels of
5.046 um between columns and 5.142 um between rows, and the strip between the array and the leg is
6.144 um tall.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `rtf_pkg.sv`, `common/` (wrappers for clock gates, synchronizers, ring node), `tile/`, `top/` |
| `tests/` | testbench `rtf_top_tb.sv`, case generator `gen_cases.py`, generated `cases/`, the project's SRAM model in `models/` |
| `model/` | reference model of the whole engine (Python) |
| `constraints/` | SDC by block and mode (`func`, `shift`), and the flow's own SDC of each level |
| `flow/` | Tcl flow library (`lib/`: scan, clock tree, repair, ECO) and per-block setup, floorplan, power, placement, corridors, scan and clock files |
| `scripts/` | pin order generator, floorplan and layout checks, scan shift, scan-input proof, four-state run, flat timing and skew, the hand-off (`handoff`), the top's cell table (`top_cells.tcl`) and the layout pictures |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits and `pending` |
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures (placed top, routed tile and top) |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator 5, Icarus Verilog,
KLayout and Python 3. Nothing else is installed by CI. Only SIGNOFF PASS from `signoff run` is a
sign-off; the project's own scripts cover what the command does not measure.

## Test

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels beside the tile's flow
through global placement with the constraint, macro and supply checks (two streams on half of
`NUM_CORES` each), then `signoff run --early` on both levels, and `scripts/check_floorplan` on the
placed tile.

`make signoff` rebuilds both levels to GDS (tile, then its timing views, then the top), runs
`signoff run --record` on `rtf_tile` (skipped while nothing it reads has changed) and then on
`rtf_top` beside the own checks that read only the layouts, and then flat timing:

| script | checks |
|---|---|
| `scripts/scan_shift` | shift through all ten chains of the final netlists in Icarus, chain lengths and inversions from a walk of the netlist |
| `scripts/scan_inputs.tcl` | the premise of the top's functional-mode false path to the tiles' scan inputs: each reaches only SI pins of flops whose SE comes from `scan_en` |
| `scripts/four_state` | a short four-state Icarus run on the final netlists: no control output unknown after reset |
| `scripts/flat_timing` | flat timing of the top with all eight tiles' netlists and SPEF, both modes, SS and FF, and the clock skew over all core flops (at most 100 ps) |
| `scripts/check_layout.tcl` | utilization of tile and leg, channel widths and contents, hold-buffer area, SLVT share, and the tile-to-tile nets |

`make self_tests` shows each of them failing on a damaged copy of its input. Other targets:
`make tile_place`, `make tile_gds`, `make tile_views`, `make top_gds`, `make tile_eco` and
`make top_eco` (the scripted ECO, `flow/lib/eco.tcl`; `TILE_VARIANT=eco` or `TOP_VARIANT=eco` makes
the sign-off read its result), `make handoff` (the views for chip integration, from the databases that
`make signoff` judged, each checked against what its sign-off run read), `make top_picture`,
`make route_pictures`, `make tile_paths`, `make top_paths`.
`python3 tests/gen_cases.py --check` checks the committed cases against the model.
