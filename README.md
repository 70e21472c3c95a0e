# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![routed top](runs/top_route.png)

The design is **not signed off at this commit**. The reset-matrix bench run found two faults in the
frozen RTL, and both were fixed in the RTL of both levels (commit `8fc97a1`). The tile, rebuilt from it
in a clean clone, reads SIGNOFF PASS (tile whole run 6). The top has not been built on it yet. Its last
layout comes from the RTL of `564908e` and reads SIGNOFF FAIL (top whole run 3): routing, LVS, DRC, IR,
slack and the electrical checks pass, the register tree leaves 53 clock pins over the clock-slew limit
at TT, and the bench's reset-matrix run failed there on the old RTL. Across both levels the clock skew over all core flops is 113.1 ps against
100 ps. Every miss is listed in `signoff/pending` with its figure and cause.

## Targets and measured results

Figures come from tile whole run 6 (RTL of `8fc97a1`, run record *Whole sign-off runs of the tile*)
and top whole run 3 (RTL of `564908e` with tile whole run 4, run record *Closing the top*), signoff
1.6d, unless the row says otherwise. The top must be rebuilt on the RTL of `8fc97a1`.

| target | specification | measured | run |
|---|---|---|---|
| event interval, evenly spread 1,024 stubs | at most 450 cycles | 406 cycles (400 sorted by phi, 394 one phi quarter per lane) | bench runs `workload`, `sorted`, `quarters`, tile whole run 6 |
| stub latency, SRAM read to accumulation | at most 14 cycles | 13 uncontended, plus a queue wait of up to 22 cycles (23 with every stub in one column); the 14 cycles are read as the pipeline latency (*Cobia-RTF specification*, Latency) | bench runs `workload`, `limits` |
| core clock, tile | 1.0 GHz at SS | setup +0.7 ps at SS, hold +9.2 ps at FF, both modes, extracted; SIGNOFF PASS (run 4 on the old RTL: +3.4 / +9.9 ps) | tile whole run 6 |
| core clock, top | 1.0 GHz at SS | setup +22.8 ps at SS, hold +1.9 ps, both modes, extracted; flat across both levels (`scripts/flat_timing`) every path class meets setup and hold at SS and FF (worst setup +5.6 ps, worst hold +1.9 ps) | top whole run 3, `scripts/flat_timing` |
| cells per tile | about 28,000 | 29,651 synthesized, 33,009 placed after the tree, hold and timing repair | tile whole run 6 |
| cells at the top | about 15,000 (corrected to 30,185 in *Cobia-RTF specification*, Top cells by unit) | 30,185 synthesized with the tile as a black box, 31,869 after the tree, hold and timing repair | top whole run 3 |
| tile utilization | 58% | 56.2% placed, 62.3% routed (the tree, 3,044 hold cells and repair add 6 points) | `scripts/check_layout.tcl`, tile whole run 4 |
| top utilization over the leg | 52% | 50.9% placed, 52.3% final, with the SRAMs (leg 223.5 x 62.1 um, die L of 374.1 x 254.1 um) | `scripts/check_layout.tcl`, top whole run 3 |
| die area at the freeze | tile at most 7,610 um2, top at most 95,040 um2 | tile 7,605.6 um2 (87.21 um square), top 95,037 um2 (the L's box) | sign-off goals, tile whole run 6, top whole run 3 |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | `scripts/check_layout.tcl` |
| skew across core flops | at most 100 ps | 113.1 ps at SS and 111.2 ps at FF (a miss; 35.4 ps inside a tile, 36.7 ps between tile clock pins, 24.1 ps beyond the tiles) | `scripts/flat_timing`, top whole run 3 |
| tile clock | 40 ps inside a tile, insertion at most 170 ps at SS | 36.1 ps inside the tile; insertion 213.7 ps mean at SS (a miss) | tile whole run 6 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.26%; top VDD 1.69%, VSS 1.53% (at most 2%) | tile whole run 6, top whole run 3 |
| hold buffers | under 8% of cell area | tile 6.87% (3,044 cells), top 2.09% (854 hold buffers and 110 SRAM delay cells) | `scripts/check_layout.tcl`, top whole run 3 |
| SLVT share | at most 32% of cells | tile 2.50%, top 0.14% | `scripts/check_layout.tcl`, top whole run 3 |
| tile-to-tile nets | facing pins, straight, at most channel + 2 um | all 2,748 facing on one layer and coordinate and routed straight on the pin layer, each drawn before global routing; none over the channel plus 2 um | `scripts/check_layout.tcl`, top whole run 3 |

## Status

Closed: RTL at full size for both levels (`CELLS_PER_TILE` 28, grid 16 by 14), the reference model and
generated cases, the self-checking testbench with twelve runs including the reset matrix (all pass on the
RTL of `8fc97a1`, `signoff run --only design,bench` on both levels), line and branch coverage above 90%
at both levels, mutants at both levels, constraints by mode, the tile's pin order, floorplans, clock
trees and routing of both levels, the scan chains, the project's own checks, and the tile's sign-off on
the RTL of `8fc97a1` (SIGNOFF PASS, tile whole run 6, built from synthesis in a clean clone). On the top, run 3 closed the routing (no
global-routing overflow, no router violation after five passes, LVS and DRC clean), the ring node's
slews, the port skew, the scan inputs' port buffers and the tile-to-tile nets (all 2,748 straight), and
flat timing meets setup and hold in every path class (run record *Closing the top*). The hand-off
(`make handoff`, `doc/integration.rst`) reads HANDOFF PASS on top whole run 3 and tile whole run 4
(run record *Hand-off run on top run 3*), and the tile-to-tile nets are recorded in *Tile-to-tile nets on
the routed top*.

Open, each with its row in `signoff/pending` where the sign-off or an own check measures it:

- The top must be rebuilt and signed off on the RTL of `8fc97a1`, which fixes the two reset faults
  that the reset-matrix run found (*Cobia-RTF design review*, Reset matrix), and on tile whole run 6.
- The top's register tree: 53 clock pins over 60 ps of slew at TT in top run 3 (worst 74.1 ps), against
  one pin at 66.6 ps in run 2. The smaller clusters set for run 3 caused it and were taken out again;
  the next run has not been made.
- Clock skew over all core flops: 113.1 ps at SS and 111.2 ps at FF against 100 ps. The south tiles'
  clock pins are reached along 140 um of channel wire and see about 200 ps of slew, and the tile clock
  pins spread by 36.7 ps at SS and 46.5 ps at FF against their 25 ps share. A tree whose south leaves
  drop straight over the north tiles on M7 was probed; global routing laid those drops on M5 over the
  tiles, where M5 has no capacity, so the tree was not taken.
- The tile's insertion delay is 218 ps at SS against the plan's 170 ps share.
- The scripted ECO stage (`flow/lib/eco.tcl`) now routes incrementally: on tile 9 it added 52 hold cells, rerouted
  106 nets and left 0 violations after 4 passes, and a partial sign-off of the result passed (run record
  *Scripted ECO on the routed tile*). It has not been run on the top, and no ECO was taken into a
  signed-off layout.
- `make signoff` has not been run as one command from a clean checkout, and release 1.0 has not been made.

Known weaknesses: the tile's setup margin is 0.7 ps and the top's hold margin 2 ps; the flat setup margin
of the core reset into the south tiles is 5.6 ps and rests on the slew at their reset pins, which the
tile's slow view does not model; the SRAM timing rests on the kit's typical-only Liberty and is an
estimate; the top's abstract is a rectangle with the notch obstructed; three surviving mutants cannot be
observed at any port (run record *Mutant survivors*).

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

`make signoff` runs the same steps in one command. It has not been run as one command from a clean
checkout. Top run 3 was built in the working build that holds the clean rebuild, not in a clean clone.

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
