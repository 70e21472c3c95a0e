# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![release 1.1 top](runs/top_r11.png)

*Release 1.1's top, top 29: release 1.0's final layout with the 96 repeaters of the tile-input ECO
marked in red, along the strip and down the east margin (`make r11_picture` on
`build/rtf_top/results/asap7/rtf_top/r11/6_final.odb` of top 27, whose database top 29's equals byte for
byte; fill cells not drawn).*

**Release 1.1 is commit `65e4fe0`**, signed off at both levels in its one-command run (tile whole run
14, top whole run 15). Release 1.0 is commit `c8f3181`. Release 1.1 keeps release 1.0's layouts and adds
what an integrator needs to trust them:

- Every pin of the tile's Liberty views carries a limit (input `max_transition` 307.6 to 319.9 ps,
  output `max_capacitance` 87.5 to 92.1 fF and `max_transition` 320 ps), and the timing models, written
  from the tile's sign-off with its derates and each port register's clock arrival, lie within 5 ps of
  that sign-off at every port (at most +2.95 ps optimistic at SS; release 1.0's read up to 37.4 ps).
- `scripts/flat_timing` now also checks slew and capacitance over the whole flat design. It fails on
  release 1.0, with 26 slew violations at SS behind the east tiles' ring and scan inputs (worst 1.93 ns).
- A scripted ECO on release 1.0's final top (`flow/rtf_top/eco_slew.tcl`, `make top_r11`) puts repeaters
  on the 30 nets whose edge at a tile input broke the new limit, routes only the changed nets, and is
  signed off by its own configuration (`signoff/rtf_top_r11.toml`) with a `[frozen]` table that starts
  from release 1.0's final database.

`make signoff NUM_CORES=10` was run as one command in a new clone of `65e4fe0` with `build/` empty
(11:50:09 to 17:59:03 UTC on 2026-12-27, exit status 0). It rebuilt release 1.0, whose top's stages wrote
the databases of top whole run 12 byte for byte, signed off the tile (tile whole run 14, **SIGNOFF
PASS**), wrote the tile's views of release 1.1 and checked them, built top 29 by the tile-input ECO,
and signed it off (top whole run 15, **SIGNOFF PASS**, its `[frozen]` check included), with every own
check and flat timing passing. `make handoff NUM_CORES=10` followed in the same clone (HANDOFF PASS, to
18:03:47 UTC). The flow had first been run in a working clone on a copy of release 1.0's build (tile
whole run 13, top whole runs 13 and 14; `runs/history.rst`), with the same figures.

## Targets and measured results

Figures come from release 1.1's one-command run: tile whole run 14 (the tile of release 1.0,
unchanged), top 29 and its sign-off, top whole run 15, and the own checks and flat timing on them
(run records *Whole sign-off runs of the tile*, Run 14, *Whole sign-off run of the top*, Run 15, and
*Repeaters on the tile inputs*), signoff 1.6d, unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| event interval, evenly spread 1,024 stubs | at most 450 cycles | 406 cycles (400 sorted by phi, 394 one phi quarter per lane) | bench runs `workload`, `sorted`, `quarters`, tile whole run 14, top whole run 15 |
| stub latency, SRAM read to accumulation | at most 14 cycles | 13 uncontended, plus a queue wait of up to 22 cycles (23 with every stub in one column); the 14 cycles are read as the pipeline latency (*Cobia-RTF specification*, Latency) | bench runs `workload`, `limits` |
| core clock, tile | 1.0 GHz at SS | setup +0.7 ps at SS, hold +9.2 ps at FF, both modes, extracted; SIGNOFF PASS | tile whole runs 6 to 14 |
| core clock, top | 1.0 GHz at SS | setup +18.7 ps at SS (`trk_tready`, a port path), hold +7.1 ps at FF, both modes, extracted, the tiles timed through release 1.1's models; flat across both levels every path class meets setup and hold at SS and FF (worst hold +2.7 ps at FF inside a tile) | top whole run 15, `scripts/flat_timing` on it |
| slew and load at the tile pins | within the limits of the tile's views (input `max_transition` 307.6 to 319.9 ps) | worst tile input 266.9 ps at SS (`u_tile_c3_r1/e_ring_valid`, limit 319.8 ps); release 1.0 had 26 inputs over, up to 1.93 ns | top whole run 15 (electrical), `scripts/tile_input_slew.tcl` |
| slew and capacitance, flat | Liberty limits at every pin | 0 violations in both modes at SS and FF; worst slew 289.8 ps at SS and 296.2 ps at FF (inside `u_tile_c0_r0/u_result_hop`, limit 320 ps), worst load 14.9 fF (limit 23.0 fF) | `scripts/flat_timing` on top whole run 15 |
| tile models against the tile's sign-off | (hand-off) | every port, setup and hold, SS, TT, FF, functional and shift mode: at most +2.95 ps optimistic and -3.20 ps pessimistic (bound +5 ps) | `scripts/model_check` (`--mode shift` after the run) on tile whole run 14 |
| cells per tile | about 28,000 | 29,651 synthesized, 33,009 placed after the tree, hold and timing repair | tile whole runs 6 to 14 |
| cells at the top | about 15,000 (corrected to 30,185 in *Cobia-RTF specification*, Top cells by unit) | 29,971 synthesized with the tile as a black box, 32,072 after the tree, hold and timing repair, 32,168 with the 96 repeaters | top 29 |
| tile utilization | 58% | 56.3% placed, 62.2% routed | `scripts/check_layout.tcl`, tile 17 |
| top utilization over the leg | 52% | 50.9% placed, 52.9% final, with the SRAMs (leg 222.6 x 62.1 um, die L of 374.1 x 254.1 um) | `scripts/check_layout.tcl`, top 29 |
| die area at the freeze | tile at most 7,610 um2, top at most 95,040 um2 | tile 7,605.6 um2 (87.21 um square), top 95,037 um2 (the L's box) | sign-off goals, tile whole run 14, top whole run 15 |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | `scripts/check_layout.tcl`, top 29 |
| skew across core flops | at most 100 ps | 83.0 ps at SS and 77.8 ps at FF (36.1 / 24.5 ps inside a tile, 29.6 / 40.1 ps between tile clock pins); release 1.0 read 83.0 and 74.8 ps | `scripts/flat_timing` on top whole run 15 |
| port skew | at most 50 ps over the top's port registers of `clk` (500 ps on `ring_clk`) | 11.0 ps at SS on `clk`, 13.8 ps on `ring_clk` | top whole run 15 |
| tile clock | 40 ps inside a tile, insertion at most 170 ps at SS | 36.1 ps inside the tile; insertion 217.6 ps mean at SS in flat timing (a miss of the plan's share, within the skew limit) | tile whole run 14, `scripts/flat_timing` on top whole run 15 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.26%; top VDD 1.61%, VSS 1.67% (at most 2%) | tile whole run 14, top whole run 15 |
| hold buffers | under 8% of cell area | tile 6.69% (2,969 cells), top 1.93% (811 hold buffers and 81 other delay cells) | `scripts/check_layout.tcl`, tile 17, top 29 |
| SLVT share | at most 32% of cells | tile 2.41%, top 0.33% | `scripts/check_layout.tcl`, tile 17, top 29 |
| tile-to-tile nets | facing pins, straight, at most channel + 2 um | all 2,748 facing on one layer and coordinate and routed straight on the pin layer | `scripts/check_layout.tcl`, top 29 (run record *Tile-to-tile nets on the routed top*) |
| the ECO's reach | only added cells (goals of `signoff/rtf_top_r11.toml`) | 96 cells added, 0 removed, resized or moved, 139 nets rerouted; ports, pins, pin order, outline, clock tree, placement and logic unchanged (`[frozen]`) | top whole run 15 |

## Status

Closed in release 1.0 (`c8f3181`): RTL at full size for both levels, the reference model and generated
cases, the self-checking testbench with twelve runs including the reset matrix, coverage and mutants at
both levels, constraints by mode, floorplans, clock trees and routing of both levels, the scan chains,
the own checks, both sign-offs, the scripted ECO of the top and the hand-off (`doc/integration.rst`).

Closed in release 1.1 (`65e4fe0`): limits at every tile pin and models within 5 ps of the
tile's sign-off at every port (`scripts/tile_views`, `scripts/model_check`), the flat slew and
capacitance check (it fails on release 1.0, run record *Repeaters on the tile inputs*), the tile-input
ECO with its own sign-off configuration, goals and `[frozen]` table, all tile inputs within their limits.
After the release, `scripts/model_check --mode shift` (`d702c07`) compared the release run's views with
the tile's shift-mode sign-off at every port, within the same figures.

Open:

- Thin margins: tile setup +0.7 ps at SS (an input port path, set by its budget), top hold +7.1 ps at
  FF, flat hold inside a tile +2.7 ps at FF.
- The models' input constraints hold at the sign-off's drive. Under the 234 ps edge of the top's long
  reset net the core reset path reads 63.6 ps more optimistic through them than flat, so release 1.0's
  flow keeps its 110 ps of setup uncertainty at the tile clock pins (*Cobia-RTF integration notes*,
  What the tile's timing models carry).
- The tile-input ECO needed all three of its rounds, since its rerouting pushed neighbours without
  repeaters over the limit less its margin.
- The tile clock pins spread by 29.6 ps at SS and 40.1 ps at FF against the plan's 25 ps share, and the
  tile's insertion is 217.6 ps at SS against 170 ps; the skew over all core flops holds.
- The register-clock-pin step of the top's tree acts on at most `CLOCK_PIN_MAX` (8) pins and stops the
  flow above it, and release 1.0's ECO sizes on a load without its wire (EST-0027).
- `signoff/pending` is empty: no limit misstates the requirements, and no item is a fault of the
  `signoff` command.

Known weaknesses: the SRAM timing rests on the kit's typical-only Liberty and is an estimate; the top's
abstract is a rectangle with the notch obstructed; three surviving mutants cannot be observed at any
port (run record *Mutant survivors*).

## Build and test

The project's sign-off is the machine's installed `signoff` command, and only SIGNOFF PASS from
`signoff run` counts as one. The project also needs Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout and
Python 3.

    make test NUM_CORES=8       # what CI runs on every landing
    make signoff NUM_CORES=10   # both levels to GDS, their sign-off, the own checks, flat timing
    make handoff NUM_CORES=10   # views for chip integration from the signed-off databases
    make self_tests             # each own check failing on a damaged input

*Cobia-RTF build and test* describes each target and check, and *Cobia-RTF repository layout* the
folders. *How the results were built* lists every step behind `runs/` with its commit, and the RTL
freeze. *Runs* gives the run table with a record for each run.
