# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![routed top](runs/top_route.png)

*The routed top of release 1.0, top 26 in its ECO variant (`scripts/gds_picture.py` on
`build/rtf_top/results/asap7/rtf_top/eco/6_final.gds` of the release run at 900 px, the same picture
byte for byte as top 25's; `make route_pictures` draws the base variant the same way).*

**Release 1.0 is commit `c8f3181`.** Both levels read **SIGNOFF PASS** (signoff 1.6d) in the sixth
one-command run: `make signoff NUM_CORES=10` in a clean clone of `c8f3181` with `build/` empty
(23:46 UTC on 2026-12-26 to 03:38 UTC on 2026-12-27, exit status 0), in which the tile reads SIGNOFF
PASS in tile whole run 12 and the top's ECO variant (top 26) in top whole run 12, and all four own
checks and flat timing across both levels pass. `make handoff` followed in the same clone and read
HANDOFF PASS on a clean tree (run records *Whole sign-off run of the top*, Run 12, and *Hand-off run*,
The hand-off at `c8f3181`). Top 26 repeats top 25 (top whole run 11) byte for byte, from synthesis to
the ECO. What is not signed off is listed under Open below: thin margins, two clock figures over the
plan's shares within the skew limit, and ring-input slews that no check judges.

## Targets and measured results

Figures come from the release run, the sixth one-command run at `c8f3181`: tile whole run 12 and top
26 in its ECO variant with its sign-off, top whole run 12 (run records *Whole sign-off runs of the
tile*, Run 12, and *Whole sign-off run of the top*, Run 12), signoff 1.6d, unless the row says
otherwise. The tile's equal those of tile whole runs 6 to 11, and the top's those of top 25 (top whole
run 11).

| target | specification | measured | run |
|---|---|---|---|
| event interval, evenly spread 1,024 stubs | at most 450 cycles | 406 cycles (400 sorted by phi, 394 one phi quarter per lane) | bench runs `workload`, `sorted`, `quarters`, tile whole runs 11 and 12, top whole runs 11 and 12 |
| stub latency, SRAM read to accumulation | at most 14 cycles | 13 uncontended, plus a queue wait of up to 22 cycles (23 with every stub in one column); the 14 cycles are read as the pipeline latency (*Cobia-RTF specification*, Latency) | bench runs `workload`, `limits` |
| core clock, tile | 1.0 GHz at SS | setup +0.7 ps at SS, hold +9.2 ps at FF, both modes, extracted; SIGNOFF PASS | tile whole runs 6 to 12 |
| core clock, top | 1.0 GHz at SS | setup +18.7 ps at SS (`trk_tready`, a port path), hold +6.3 ps at FF (inside `gen_lane[1].u_lane/u_fill`), both modes, extracted; flat across both levels (`scripts/flat_timing`) every path class meets setup and hold at SS and FF (worst hold +2.7 ps at FF inside a tile) | top whole run 12, `scripts/flat_timing` in the release run |
| cells per tile | about 28,000 | 29,651 synthesized, 33,009 placed after the tree, hold and timing repair | tile whole runs 6 to 12 |
| cells at the top | about 15,000 (corrected to 30,185 in *Cobia-RTF specification*, Top cells by unit) | 29,971 synthesized with the tile as a black box on the RTL of `8fc97a1` (30,185 on that of `564908e`), 32,072 after the tree, hold and timing repair | top 26, as top 25 |
| tile utilization | 58% | 56.3% placed, 62.2% routed (the tree, 2,969 hold cells and repair add 6 points) | `scripts/check_layout.tcl`, tile whole run 12 |
| top utilization over the leg | 52% | 50.9% placed, 52.8% final, with the SRAMs (leg 222.6 x 62.1 um, die L of 374.1 x 254.1 um) | `scripts/check_layout.tcl`, top 26 (ECO variant) |
| die area at the freeze | tile at most 7,610 um2, top at most 95,040 um2 | tile 7,605.6 um2 (87.21 um square), top 95,037 um2 (the L's box) | sign-off goals, tile whole run 12, top whole run 12 |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | `scripts/check_layout.tcl`, top 26 |
| skew across core flops | at most 100 ps | 83.0 ps at SS and 74.8 ps at FF (36.1 / 24.5 ps inside a tile, 29.5 / 40.1 ps between tile clock pins; the top's registers stand 0.5 ps before the earliest tile flop at FF); top 23 read 91.2 and 85.5 ps, and top 18 missed at FF with 104.6 ps | `scripts/flat_timing` in the release run (top 26) |
| port skew | at most 50 ps over the top's port registers of `clk` (500 ps on `ring_clk`) | 11.1 ps at SS on `clk`, 13.8 ps on `ring_clk` (the report's `port_skew_ns` is the larger); top 18 missed with 74.1 ps | top whole run 12 |
| tile clock | 40 ps inside a tile, insertion at most 170 ps at SS | 36.1 ps inside the tile; insertion 217.6 ps mean at SS in flat timing (a miss of the plan's share, within the skew limit) | tile whole run 12, `scripts/flat_timing` in the release run |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.26%; top VDD 1.61%, VSS 1.67% (at most 2%) | tile whole run 12, top whole run 12 |
| hold buffers | under 8% of cell area | tile 6.69% (2,969 cells), top 1.93% (811 hold buffers and 81 other delay cells) | `scripts/check_layout.tcl`, tile whole run 12, top 26 (ECO variant) |
| SLVT share | at most 32% of cells | tile 2.41%, top 0.33% | `scripts/check_layout.tcl`, tile whole run 12, top 26 (ECO variant) |
| tile-to-tile nets | facing pins, straight, at most channel + 2 um | all 2,748 facing on one layer and coordinate and routed straight on the pin layer, each drawn before global routing; longest 5.238 um across a 5.046 um channel and 5.334 um across 5.142 um | `scripts/check_layout.tcl`, top 26 (ECO variant; the same list of nets as tops 22, 23 and 25; run record *Tile-to-tile nets on the routed top*) |

## Status

Closed: RTL at full size for both levels (`CELLS_PER_TILE` 28, grid 16 by 14), the reference model and
generated cases, the self-checking testbench with twelve runs including the reset matrix (all pass on the
RTL of `8fc97a1`, in the sign-offs of tile whole run 12 and top whole run 12), line and branch coverage
above 90% at both levels, mutants at both levels, constraints by mode, the tile's pin order, floorplans,
clock trees and routing of both levels, the scan chains, the project's own checks, the tile's sign-off
(SIGNOFF PASS, tile whole runs 6 to 12, all from synthesis in a clean clone, runs 7 to 12 inside one
`make signoff`, with the same netlist each time), the top's sign-off on its ECO variant (SIGNOFF PASS,
top whole run 12 on top 26 in the release run and top whole run 11 on top 25, the same layout; before
them top whole runs 8 to 10 on tops 22 and 23, whose bus-bit order the flow no longer builds), with the
own checks and flat timing passing on it, and release 1.0 (`c8f3181`, the sixth one-command run, from
an empty `build/`). The scripted ECO stage runs inside `make signoff` (run record *Scripted ECO on the
routed tile*, The ECO on top 25). The hand-off (`make handoff`, `doc/integration.rst`) read HANDOFF
PASS on the databases of the release run, tile whole run 12 and top 26's ECO variant, in a clean tree
at `c8f3181` (run record *Hand-off run*, The hand-off at `c8f3181`).

Open:

- Thin margins on the signed-off layouts: the tile's setup margin is 0.7 ps (an input port path, set by
  the port's budget); the top's hold is 6.3 ps at FF; flat hold inside a tile is 2.7 ps at FF. The
  ring-pass inverter `u_ring_pass/_63_` that top 23 passed by 0.65 ps of slew is not near the limit in
  tops 25 and 26 (worst data slew 259.7 ps against 320), but the ECO's repair still sizes on a load without
  its wire (EST-0027; run record *Scripted ECO on the routed tile*, Why the ECO on top 22 left
  `u_ring_pass/_63_`).
- The tile clock pins spread by 29.5 ps at SS and 40.1 ps at FF in tops 25 and 26 (37.4 and 48.4 ps in top 23)
  against the plan's 25 ps share: the south pins are reached along the row channel with a slow edge. A
  south branch dropped over the north tile on M7 was probed at global routing and not taken (*Closing
  the top*, Tile clock tree). The skew over all core flops holds (83.0 ps at SS against 100).
- The tile's insertion delay is 217.6 ps at SS in flat timing (tops 25 and 26) against the plan's 170 ps share.
- The ring inputs on the east edge of the east column's tiles see slews of up to 1.93 ns at SS
  (`u_tile_c3_r0/e_ring_data[11]`; 21 of 136 tile ring inputs over 300 ps, all in the east column) at
  the far end of their long nets from the ring node near the strip's west end (`scripts/ring_input_slew.tcl`
  on top 26 with the release run's SS SPEF; top 22 read 1.73 ns). The driving pins meet the limit (at
  most 244 ps against 320 for the twenty worst). Neither the sign-off nor the flow judges a hardened block's input pin, whose Liberty
  view has no slew limit. The ring runs at 100 MHz and its timing is met; repeaters on those nets are
  the fix, and they need a new run.
- The register-clock-pin step of the top's tree acts on at most `CLOCK_PIN_MAX` (8) pins and stops the
  flow above it. It keeps a broken tree from going on to routing, but a placement that spreads the
  register tree as top 24's did would now stop the flow rather than be mended.
- `signoff/pending` is empty: no limit misstates the requirements, and no item is a fault of the
  `signoff` command.

Known weaknesses: the core reset register is clocked about 27 ps early at the estimate to keep its path
into the tiles, and the tile's slow view reads that path 81 ps more optimistic than flat timing, which
the flow's 110 ps of setup uncertainty at the tile clock pins stands in for; the tile's timing models
differ from its sign-off by up to 37.3 ps against a 40 ps tolerance; the SRAM timing rests on the kit's
typical-only Liberty and is an estimate; the top's abstract is a rectangle with the notch obstructed;
three surviving mutants cannot be observed at any port (run record *Mutant survivors*).

## How the results were built

The figures above come from the release run: `make signoff NUM_CORES=10`, one command, in a clean
clone of `c8f3181` with `build/` empty, then `make handoff NUM_CORES=10` in the same clone. The steps
that built the results of `runs/`, in order:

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
| `make signoff NUM_CORES=10`, one command, in a new clean clone with `build/` empty | `0422952` | the first one-command run: tile 11 and tile whole run 7 (PASS), top 15 and its sign-off, the own checks and flat timing |
| `make top_gds NUM_CORES=5` in a working clone on copies of tile whole run 6's results | `ebdfee7` | top 16 from synthesis to GDS |
| `signoff run signoff/rtf_top.toml --only` (the layout checks, without DRC and the simulations), the own checks, `make flat_timing` | `ebdfee7` | the sign-off checks, own checks and flat timing of top 16 |
| `make top_grt NUM_CORES=5` in the same clone | `64c7b03` | top 17: top 16's clock tree and global routing again, with the clock-pin slew guard |
| `make signoff NUM_CORES=10`, one command, in a new clean clone with `build/` empty | `917230c` | the second one-command run: tile 12 and tile whole run 8 (PASS), top 18 and top whole run 6 (FAIL on the port skew of one register), the own checks, flat timing (FAIL on the skew at FF) |
| `make handoff` in the same clone | `917230c` | the hand-off views of tile whole run 8 and top 18 (HANDOFF PASS) |
| `make top_grt NUM_CORES=10` in working clones on copies of top 18's build | `957b5e6` | tops 19 to 21: top 18's clock tree and global routing with the leaf-level driver for slow or late register clock pins and the later register tree |
| `make top_gds NUM_CORES=14` and `signoff run -j 4 signoff/rtf_top.toml --only` (every check but lock, bench, coverage, mutants and the record) in the clone of top 21 | `957b5e6` | top 21 routed and checked: 24 checks pass |
| `make signoff NUM_CORES=10`, one command, in a new clean clone with `build/` empty | `abb4492` | the third one-command run: tile 13 and tile whole run 9 (PASS), top 22 and top whole run 7 (FAIL on the slew of two ring-pass inverters), the own checks and flat timing (PASS) |
| `make top_eco NUM_CORES=10`, then `make signoff NUM_CORES=10`, in the same clone | `b1d7c2e` | the top's ECO on top 22, top whole run 8 (PASS), the own checks and flat timing on it (PASS); nothing else rebuilt |
| `make handoff` in the same clone | `b1d7c2e` | the hand-off views of tile whole run 9 and top 22's ECO variant |
| `make signoff NUM_CORES=10`, one command, in a new clean clone with `build/` empty | `6ea1bfa` | the fourth one-command run: tile 14 and tile whole run 10 (PASS), top 23, its ECO and top whole run 9 (PASS), `scan_inputs`, `layout_checks` and flat timing (PASS); `scan_shift` and `four_state` not run for want of a make rule, exit status 2 |
| `make handoff` in the same clone | `6ea1bfa` | the hand-off views of tile whole run 10 and top 23's ECO variant (HANDOFF PASS, clean tree) |
| `make signoff NUM_CORES=10` in the same clone | `98de358` | nothing rebuilt; top whole run 10 (PASS), all four own checks and flat timing (PASS), exit status 0 |
| `make signoff NUM_CORES=10`, one command, in a new clean clone with `build/` empty | `d2cac48` | the fifth one-command run: tile 15 and tile whole run 11 (PASS); top 24 with its west bus bits in another order, 250 register clock pins given drivers, hold given up at -182.3 ps after global routing; stopped in the top's detailed routing |
| `make build/rtf_top/results/asap7/rtf_top/base/5_1_grt.odb NUM_CORES=10` in two working clones on copies of the fifth run's build | `d2cac48` with the west pins in top 23's order; `d2cac48` with the floorplan of `98112c7` | the probe (top 23's placement and clock tree byte for byte) and top 25 to global routing |
| `make NUM_CORES=10 build/rtf_top/results/asap7/rtf_top/base/4_cts.odb` in the fifth run's clone, twice | `d2cac48` with the guard of `98112c7` | the clock-pin guard stops top 24's clock tree (250 pins, exit 2) |
| `make signoff NUM_CORES=10` in the clone of top 25 | `d2cac48` with the floorplan of `98112c7` | top 25 routed, its ECO, top whole run 11 (PASS), all four own checks and flat timing (PASS), exit status 0; the tile's sign-off not rerun |
| `make signoff NUM_CORES=10`, one command, in a new clean clone with `build/` empty | `c8f3181` | the sixth one-command run, release 1.0: tile 16 and tile whole run 12 (PASS), top 26 (top 25 byte for byte), its ECO and top whole run 12 (PASS), all four own checks and flat timing (PASS), exit status 0 |
| `make handoff NUM_CORES=10` in the same clone | `c8f3181` | the hand-off views of release 1.0, tile whole run 12 and top 26's ECO variant (HANDOFF PASS, clean tree) |

`make signoff` runs every step in one command. It was run so six times from clean checkouts with
`build/` empty (`0422952`, `917230c`, `abb4492`, `6ea1bfa`, `d2cac48`, the fifth stopped, and
`c8f3181`, the release run, the first to pass as a whole), once at `b1d7c2e` on the build of the third,
where it added the top's ECO, once at `98de358` on the build of the fourth, and once in the working
clone of top 25. Tops 16, 17, 19 to 21 and 25 were built in working clones, not clean ones.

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
| top | L-shaped: (0, 0), (374.058, 0), (374.058, 191.970), (224.694, 191.970), (224.694, 254.070), (0, 254.070) | L-shaped, 1.026 um in from the die on the west and east, 1.080 um on the south and north, inside edge at x = 223.668 and y = 190.890 |

The top's leg, which holds its logic and the eight SRAMs, is 222.642 x 62.100 um in the release run's
DEF (the flow sizes it from the synthesized area; the first tops read 223.506 um, and every top of a one-command run 222.642 um). The notch
left for the link block is 149.364 x 62.1 um. The tiles stand at a pitch of 92.256 x 92.352 um, with channels of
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
| `scripts/` | pin order generator, floorplan and layout checks, scan shift, scan-input proof, four-state run, flat timing and skew, the hand-off (`handoff`), the top's cell table (`top_cells.tcl`), the clock-slew and ring-input-slew probes and the layout pictures |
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

`make signoff` rebuilds both levels to GDS (tile, then its timing views, then the top, then the top's
ECO variant), runs `signoff run --record` on `rtf_tile` (skipped while nothing it reads has changed) and
then on the top's ECO variant beside the own checks that read only the layouts, and then flat timing:

| script | checks |
|---|---|
| `scripts/scan_shift` | shift through all ten chains of the final netlists in Icarus, chain lengths and inversions from a walk of the netlist |
| `scripts/scan_inputs.tcl` | the premise of the top's functional-mode false path to the tiles' scan inputs: each reaches only SI pins of flops whose SE comes from `scan_en` |
| `scripts/four_state` | a short four-state Icarus run on the final netlists: no control output unknown after reset |
| `scripts/flat_timing` | flat timing of the top with all eight tiles' netlists and SPEF, both modes, SS and FF, and the clock skew over all core flops (at most 100 ps) |
| `scripts/check_layout.tcl` | utilization of tile and leg, channel widths and contents, hold-buffer area, SLVT share, and the tile-to-tile nets |

`make self_tests` shows each of them failing on a damaged copy of its input. Other targets:
`make tile_place`, `make tile_gds`, `make tile_views`, `make top_gds`, `make tile_eco` and
`make top_eco` (the scripted ECO, `flow/lib/eco.tcl`, whose slew, capacitance and timing repair
changes nothing where nothing is missed; `make signoff` signs off the top's ECO variant and the tile's
main run, and `TOP_VARIANT=base` or `TILE_VARIANT=eco` chooses the other), `make handoff` (the views for chip integration, from the databases that
`make signoff` judged, each checked against what its sign-off run read), `make top_picture`,
`make route_pictures`, `make tile_paths`, `make top_paths`.
`python3 tests/gen_cases.py --check` checks the committed cases against the model.
