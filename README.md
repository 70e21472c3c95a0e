# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![placed top](runs/top_place.png)

The design is **not signed off**. Both levels have been taken to a routed database and a GDS by
`make signoff`, and the sign-off command has been run whole on each (records under `runs/`). Every
miss is listed in `signoff/pending` with its figure and cause. The tile's run reads SIGNOFF OPEN (its
scan outputs have no port buffer); the top's reads SIGNOFF FAIL, from a layout routed with two passes
of detailed routing over kept overflow (run records *Whole sign-off runs of the tile* and *Whole
sign-off run of the top*, signoff 1.6d). `make signoff` has not yet been run from a clean checkout.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| event interval, evenly spread 1,024 stubs | at most 450 cycles | 406 cycles (400 sorted by phi, 394 one phi quarter per lane) | bench runs `workload`, `sorted`, `quarters`, tile whole run 1 |
| stub latency, SRAM read to accumulation | at most 14 cycles | 13 uncontended, plus a queue wait of up to 22 cycles (23 with every stub in one column); the 14 cycles are read as the pipeline latency (*Cobia-RTF specification*, Latency) | bench runs `workload`, `limits` |
| core clock, tile | 1.0 GHz at SS | setup +4.0 ps at SS, hold +4.8 ps at FF, both modes, extracted | run record *Whole sign-off runs of the tile*, run 1 |
| core clock, top | 1.0 GHz at SS | setup -1.8 ps at SS on one endpoint, hold -6.6 ps at FF on 11 SRAM data pins, on the top routed with two passes (misses); flat across both levels setup -27.9 ps and hold -6.6 ps | run record *Whole sign-off run of the top*, `scripts/flat_timing` |
| cells per tile | about 28,000 | 29,440 synthesized, 33,198 placed after the tree, hold and timing repair | tile whole run 1 |
| cells at the top | about 15,000 | about 23,500 synthesized with the tile as a black box | run record *Tile size from the first synthesis* |
| tile utilization | 58% | 56.6% placed, 63.3% routed (the tree, 2,793 hold cells and repair add 7 points) | tile whole run 1 |
| top utilization over the leg | 52% | 51.0% placed, 53.3% final, with the SRAMs (leg 223.5 x 62.1 um, die L of 374.1 x 254.1 um) | `scripts/check_layout.tcl` |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | `scripts/check_layout.tcl` |
| skew across core flops | at most 100 ps | 116.4 ps at SS (a miss; 53.1 ps inside a tile, 25.6 ps between tile clock pins), 93.6 ps at FF | `scripts/flat_timing` on the final layouts |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.28%; top not measurable, since 43 VDD pins are cut off (a miss) | whole runs |
| hold buffers | under 8% of cell area | tile 6.31% (2,835 cells), top 2.06% (941 cells) | `scripts/check_layout.tcl` on the final layouts |
| SLVT share | at most 32% of cells | tile 0.70%, top 0.31% | `scripts/check_layout.tcl` on the final layouts |
| tile-to-tile nets | facing pins, straight, at most channel + 2 um | all 2,748 facing on one layer and coordinate; 2,743 routed straight, 5 with a jog and a layer change (a miss), none over the channel plus 2 um | `scripts/check_layout.tcl` |

## Status

Closed: RTL at full size for both levels (`CELLS_PER_TILE` 28, grid 16 by 14), the reference model and
generated cases, the self-checking testbench with eleven runs (all pass), line and branch coverage
above 90% at both levels in CI, mutants at both levels, constraints by mode, the tile's pin order,
floorplans, clock trees and routing of both levels, the scan chains, and the project's own checks.

Open, each with its row in `signoff/pending`:

- The top is not routed clean. Global routing keeps about 1,300 units of overflow on nets that must
  cross a tile (the ring's return to the south row, the broadcast nets to the south tiles' pins in the
  row channel), and detailed routing is stopped after one pass with its violations left in the
  database (run record *Routing the top*). The cure is a floorplan change.
- The channel trim of the top's grid removed whole M5 straps that also fed short row segments in the
  margins, so 43 VDD pins are cut off and the top's drop cannot be measured.
- The tile's four scan outputs have no port buffer. The scripted ECO that adds them stops in detailed
  routing with DRT-1231 (run record *Whole sign-off runs of the tile*).
- Skew inside the tile is 53 ps against the 40 ps share, and the tile's insertion about 250 ps against
  170 ps (run record *Clock trees*).
- The south tiles' clock branches run 46 um along the row channel instead of dropping straight down on
  M7, and lost their routing rule in global routing.

Known weaknesses: the top cell count is well above its estimate; the tile's setup margin is 4 ps; the
tile views come from the tile before its ECO; the SRAM timing rests on the kit's typical-only Liberty
and is an estimate; three surviving mutants cannot be observed at any port (run record *Mutant
survivors*).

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
| `constraints/` | SDC by block and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`lib/`) and per-block setup, floorplan, power, placement, scan and clock files |
| `scripts/` | pin order generator and the floorplan and scan target check |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits and `pending` |
| `doc/` | specification, interface and design review (reStructuredText) |
| `runs/` | run table, run records and the layout picture |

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

`make signoff` rebuilds both levels from a clean checkout to GDS (tile, then its timing views, then the
top), runs `signoff run --record` on `rtf_tile` and then on `rtf_top`, and then the project's own
checks:

| script | checks |
|---|---|
| `scripts/scan_shift` | shift through all ten chains of the final netlists in Icarus, chain lengths and inversions from a walk of the netlist |
| `scripts/four_state` | a short four-state Icarus run on the final netlists: no control output unknown after reset |
| `scripts/flat_timing` | flat timing of the top with all eight tiles' netlists and SPEF, both modes, SS and FF, and the clock skew over all core flops (at most 100 ps) |
| `scripts/check_layout.tcl` | utilization of tile and leg, channel widths and contents, hold-buffer area, SLVT share, and the tile-to-tile nets |

`make self_tests` shows each of them failing on a damaged copy of its input. Other targets:
`make tile_place`, `make tile_gds`, `make tile_views`, `make top_gds`, `make tile_eco`,
`make tile_paths`, `make top_paths`.
`python3 tests/gen_cases.py --check` checks the committed cases against the model.
