# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![placed top](runs/top_place.png)

The tile is **signed off**: `signoff run` on the rebuilt tile reads SIGNOFF PASS (tile whole runs 4
and 5). The top is **not signed off**: its whole run on the rebuilt top reads SIGNOFF FAIL, with one
routing short in the west margin (and the same short in LVS), six ring-node pins over the slew limit,
one register clock pin over the clock-slew limit, one port register outside the port-skew limit and
one scan input without a port buffer (top whole run 2). Every miss is listed in `signoff/pending`
with its figure and cause. Both levels were rebuilt to GDS in one clean clone of this repository (see
*How the results were built*).

## Targets and measured results

Figures come from the clean rebuild (run records *Whole sign-off runs of the tile*, runs 3 and 4, and
*Whole sign-off run of the top*, run 2; signoff 1.6d) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| event interval, evenly spread 1,024 stubs | at most 450 cycles | 406 cycles (400 sorted by phi, 394 one phi quarter per lane) | bench runs `workload`, `sorted`, `quarters`, tile whole run 4 |
| stub latency, SRAM read to accumulation | at most 14 cycles | 13 uncontended, plus a queue wait of up to 22 cycles (23 with every stub in one column); the 14 cycles are read as the pipeline latency (*Cobia-RTF specification*, Latency) | bench runs `workload`, `limits` |
| core clock, tile | 1.0 GHz at SS | setup +3.4 ps at SS, hold +9.9 ps at FF, both modes, extracted; SIGNOFF PASS | tile whole run 4 |
| core clock, top | 1.0 GHz at SS | setup +15.9 ps at SS, hold +2.4 ps (FF +5.2 ps), both modes, extracted; flat across both levels (`scripts/flat_timing`) every path class meets setup at SS except the south-east tiles' scan inputs, whose top exception the flat analysis does not apply (-533.1 ps), and hold is -4.4 ps at FF at the port `ring_out_data[12]` | top whole run 2, `scripts/flat_timing` |
| cells per tile | about 28,000 | 29,538 synthesized, 33,015 placed after the tree, hold and timing repair | tile whole run 4 |
| cells at the top | about 15,000 | 30,185 synthesized with the tile as a black box, 32,877 placed after the tree, hold and timing repair | top whole run 2 |
| tile utilization | 58% | 56.2% placed, 62.3% routed (the tree, 3,044 hold cells and repair add 6 points) | `scripts/check_layout.tcl`, tile whole run 4 |
| top utilization over the leg | 52% | 50.9% placed, 53.3% final, with the SRAMs (leg 223.5 x 62.1 um, die L of 374.1 x 254.1 um) | `scripts/check_layout.tcl` |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | `scripts/check_layout.tcl` |
| skew across core flops | at most 100 ps | 106.6 ps at SS and 107.9 ps at FF (a miss; 35.4 ps inside a tile, 28.8 ps between tile clock pins, 24.8 ps beyond the tiles) | `scripts/flat_timing` on the final layouts |
| tile clock | 40 ps inside a tile, insertion at most 170 ps at SS | 35.4 ps inside the tile; insertion 212 ps mean at SS (a miss) | tile whole run 4 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.27%; top VDD 1.60%, VSS 1.51% (at most 2%) | whole runs |
| hold buffers | under 8% of cell area | tile 6.87% (3,044 cells), top 2.73% (1,223 hold buffers and 78 SRAM delay cells) | `scripts/check_layout.tcl` on the final layouts |
| SLVT share | at most 32% of cells | tile 2.50%, top 0.28% | `scripts/check_layout.tcl` on the final layouts |
| tile-to-tile nets | facing pins, straight, at most channel + 2 um | all 2,748 facing on one layer and coordinate; 2,742 routed straight, 6 with a jog and a layer change (a miss), none over the channel plus 2 um | `scripts/check_layout.tcl` |

## Status

Closed: RTL at full size for both levels (`CELLS_PER_TILE` 28, grid 16 by 14), the reference model and
generated cases, the self-checking testbench with eleven runs (all pass), line and branch coverage
above 90% at both levels in CI, mutants at both levels, constraints by mode, the tile's pin order,
floorplans, clock trees and routing of both levels, the scan chains, the project's own checks, and the
tile's sign-off (SIGNOFF PASS, tile whole run 4).

Open, each with its row in `signoff/pending` where the sign-off or an own check measures it:

- One short on M6 at the top, `net4572` against the pin `west_out[803]` of the north-west tile at
  (5.10, 175.63) um, left after 21 passes of detailed routing; LVS reports the same short. The west
  margin beside that tile carries the result and ring nets up to the leg and keeps the top's last 23
  units of global-routing overflow (run record *Routing the top*). The cure is more room there (a wider
  west margin, or part of the result bus over the tile on M7).
- Six gates of the top's ring node (`u_config/u_node`) over the 0.32 ns slew limit at SS after routing
  (worst 0.420 ns).
- The top's register tree: one clock pin at 66.6 ps against 60 ps at TT, and one port register
  (`gen_receiver[1].u_receiver/credit`) 73 ps from the port registers' mean against 50 ps.
- `scan_in[8]` meets the first register of its chain without a port buffer (the stitching adds buffers
  to the scan outputs only).
- Six of the 2,748 tile-to-tile nets route with a jog and a layer change (`scripts/check_layout.tcl`).
- The tile's insertion delay is 212 ps at SS against the plan's 170 ps (run record *Clock trees*); the
  top balances its registers to it, and the skew across all core flops is 106.6 ps at SS against 100 ps, with 28.8 ps between the tile clock pins against their 25 ps share.
- Flat timing across both levels fails: the top's functional-mode false path to the tiles' scan inputs names tile pins, which the flat analysis (tiles flattened in) does not honour, so the south-east tile's scan inputs read -533.1 ps at SS; and hold at FF is -4.4 ps from `u_ring_return/out_data[12]` to the port `ring_out_data[12]`, which the top's own run meets. The flat script should apply the exception to the leaf SI pins that `scripts/scan_inputs.tcl` names.
- The scripted ECO stage (`flow/lib/eco.tcl`, `make tile_eco` / `make top_eco`) exists but has not
  produced a routed database: tried once on the signed-off tile with a 15 ps hold margin, it added 110
  hold buffers and rewired 571 nets, and its detailed routing showed 529,751 violations 70% into the
  first pass and was stopped (run table, tile ECO 2). No ECO was taken on either level.
- The whole run of the top has not been repeated with the corrected `signoff/pending` (two rows were
  added and one removed after it).

Known weaknesses: the top cell count is well above its estimate; the tile's setup margin is 3 ps and
the top's hold margin 2 ps; the SRAM timing rests on the kit's typical-only Liberty and is an estimate;
the south tiles' clock pins see a slew of about 200 ps at SS from the hand-drawn tile tree (within the
electrical limit, and carried by the tile's views); three surviving mutants cannot be observed at any
port (run record *Mutant survivors*).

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

`make signoff` runs the same steps in one command. It was not run as one command in the clean clone,
because its tile run would have been repeated first after `signoff/pending` changed.

## RTL freeze

The RTL is frozen at commit `564908e` (*Set CELLS_PER_TILE to 28 and add tests for the surviving
mutants*). The whole runs called for no RTL change. From here on an RTL change needs a reason from a
report, a review or a failing test, given in its commit.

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
| `scripts/` | pin order generator, floorplan and layout checks, scan shift, scan-input proof, four-state run, flat timing and skew |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits and `pending` |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | run table, run records, `signoff.csv` and the layout picture |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator 5, Icarus Verilog,
KLayout and Python 3. Nothing else is installed by CI. Only SIGNOFF PASS from `signoff run` is a
sign-off; the project's own scripts cover what the command does not measure.

## Test

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through
global placement with the constraint, macro and supply checks, `signoff run --early` on both levels,
and `scripts/check_floorplan` on the placed tile.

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
the sign-off read its result), `make top_picture`, `make tile_paths`, `make top_paths`.
`python3 tests/gen_cases.py --check` checks the committed cases against the model.
