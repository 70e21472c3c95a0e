# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![placed top](runs/top_place.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow through placement exist
at full size at both levels; clock trees, routing, GDS and a whole sign-off run come next.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| event interval, evenly spread 1,024 stubs | at most 450 cycles | 406 cycles (400 sorted by phi, 394 one phi quarter per lane) | bench runs `workload`, `sorted`, `quarters`, signoff 1.6d, same commit as this README |
| stub latency, SRAM read to accumulation | at most 14 cycles | 13 uncontended, plus a queue wait of up to 22 cycles measured (23 with every stub in one column); the 14 cycles are read as the pipeline latency (*Cobia-RTF specification*, Latency) | bench runs `workload`, `limits` |
| core clock | 1.0 GHz at SS | tile placed WNS -1.3 ps, top placed WNS +22.6 ps (ideal clocks, before the clock tree) | run record *Placement of both levels* |
| cells per tile | about 28,000 | 29,440 synthesized (`CELLS_PER_TILE` 28) | run record *Tile size from the first synthesis* |
| cells at the top | about 15,000 | about 23,500 synthesized with the tile as a black box, 30,559 placed with taps and repair | run records *Tile size from the first synthesis* and *Placement of both levels* |
| tile utilization | 58% | 56.6% on an 87.21 um square | run record *Placement of both levels* |
| top utilization over the leg | 52% | 52.2% (leg 223.5 x 62.1 um, die L of 374.1 x 254.1 um) | run record *Placement of both levels* |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | run record *Placement of both levels* |
| skew across core flops | at most 100 ps | not measured (no clock tree yet) | |
| static IR drop | 3% per rail (tile 1%, top 2%) | not measured | |
| hold buffers, SLVT share | under 8% of area, at most 32% of cells | not measured after hold repair | |
| tile-to-tile nets | straight, at most channel + 2 um | not measured (not routed) | |

## Status

Closed: RTL at full size for both levels (`CELLS_PER_TILE` 28, grid 16 by 14), the reference model and
generated cases, the self-checking testbench with eleven runs (all pass), coverage and mutants at both
levels, constraints by mode, the tile's pin order, floorplans and placement of both levels with placed
WNS within 50 ps of the period, the CI checks of constraints, floorplan and scan chains, and the early
sign-off runs of both levels (SIGNOFF PARTIAL, nothing failed).

Known weaknesses: the top cell count is well above its estimate; the tile's worst path (the layer
stage, 27 levels) is within 2 ps of the period before routing; the tile views come from a tile without
a clock tree, so the top does not yet judge hold at the tile hops or setup out of the tiles; the SRAM
timing rests on the kit's typical-only Liberty and is an estimate; three surviving mutants cannot be observed at
any port (run record *Mutant survivors*).

Open (each stands in `signoff/pending` where the sign-off command judges it): clock trees,
routing, GDS and hand-off views, the whole sign-off runs, the project's own scripts for scan
shift, the four-state run, flat timing, skew, IR drop sharing and the tile-to-tile net measurement.
RTL freeze is not declared yet.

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
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout and
Python 3. Nothing else is installed by CI.

## Test

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile through
global placement with the constraint, macro and supply checks, `signoff run --early` on both levels,
and `scripts/check_floorplan` on the placed tile.

Other targets: `make tile_place`, `make tile_views`, `make top_place`, `make tile_paths`, `make top_paths`.
`python3 tests/gen_cases.py --check` checks the committed cases against the model.
