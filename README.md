# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![release 1.2 top](runs/top_r11.png)

*Release 1.2's top (top 33), release 1.1's unchanged: release 1.0's final layout with the 96 repeaters of
the tile-input ECO marked in red (`make r11_picture` on top 27, whose final database tops 29, 32 and 33
equal byte for byte; fill cells not drawn).*

**Release 1.2 is commit `79def46`**, signed off at both levels in its one-command run (tile whole run 15,
top whole run 17; `make signoff NUM_CORES=10` in a new clone with `build/` empty, exit status 0) and
handed off from it (`make handoff`, HANDOFF PASS). It keeps release 1.1's layouts and replaces the tile's
timing views by tables over the edges and loads that the pin limits allow. They are at most 2.74 ps
optimistic against the tile's own timing at every port over that range, and 2.41 ps against flat timing
at every tile pin of the top (run record *Tile timing views over the pin edges*). The run is Run 17 of
run record *Whole sign-off run of the top*. Release 1.1 is commit `65e4fe0` (tile whole run 14, top
whole run 15), release 1.0 commit `c8f3181`.

## Targets and measured results

Figures come from release 1.2's one-command run (signoff 1.6d) unless the row says otherwise. The run
records give the detail.

| target | specification | measured | run |
|---|---|---|---|
| event interval, 1,024 stubs spread evenly | at most 450 cycles | 406 cycles | bench run `workload` |
| stub latency, SRAM read to accumulation | at most 14 cycles | 13 uncontended, plus a queue wait of up to 22 | bench runs `workload`, `limits` |
| core clock, tile | 1.0 GHz at SS | setup +0.7 ps, hold +9.2 ps | tile whole runs 6 to 15 |
| core clock, top | 1.0 GHz at SS | setup +18.7 ps, hold +7.1 ps, flat hold +2.7 ps | top whole run 17, flat timing |
| slew at the tile pins | limits of the tile's views | worst 266.9 ps (limit 319.8 ps) | top whole run 17 |
| slew and capacitance, flat | Liberty limits | 0 violations | flat timing |
| tile models against the tile's sign-off | at most +5 ps optimistic | +2.74 ps, -2.76 ps over the index (release 1.1 +2.95 ps at one edge) | `scripts/model_check` on tile whole run 15 |
| tile models against flat at the top | at most +5 ps optimistic | +2.41 ps at every tile pin (release 1.1 +71.0 ps) | `scripts/model_flat` on top whole run 17 (15) |
| cells per tile | about 28,000 | 29,651 synthesized, 33,009 placed | tile whole runs 6 to 15 |
| cells at the top | about 15,000 (30,185 in the specification) | 32,168 with the repeaters | top 33 |
| tile utilization | 58% | 56.3% placed, 62.2% routed | tile 18 |
| top utilization over the leg | 52% | 50.9% placed, 52.9% final | top 33 |
| die area | at most 7,610 um2 (tile), 95,040 um2 (top) | 7,605.6 um2, 95,037 um2 | tile whole run 15, top whole run 17 |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | top 33 |
| skew across core flops | at most 100 ps | 83.0 ps at SS, 77.8 ps at FF | flat timing |
| port skew | at most 50 ps on `clk`, 500 ps on `ring_clk` | 11.0 ps, 13.8 ps | top whole run 17 |
| tile clock | 40 ps inside, insertion at most 170 ps | 36.1 ps, 217.6 ps (a miss) | tile whole run 15, flat timing |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.26%, top 1.61% and 1.67% | tile whole run 15, top whole run 17 |
| hold buffers | under 8% of cell area | tile 6.69% (2,969 cells), top 1.93% | tile 18, top 33 |
| SLVT share | at most 32% of cells | tile 2.41%, top 0.33% | tile 18, top 33 |
| tile-to-tile nets | facing pins, straight, at most channel + 2 um | 2,748 of 2,748 facing and straight | top 33 |
| the ECO's reach | only added cells | release 1.1's ECO 96 added, 139 nets rerouted; release 1.2 no change | top whole runs 15 and 17 |

Flat timing is `scripts/flat_timing` on top whole run 17, and the tile and top layout figures come
from `scripts/check_layout.tcl`.

## Status

Closed in release 1.0 (`c8f3181`, tile whole run 12, top whole run 12): RTL at full size for both
levels, the reference model and generated cases, the self-checking testbench with twelve runs including
the reset matrix, coverage and mutants at both levels, constraints by mode, floorplans, clock trees and
routing of both levels, the scan chains, the own checks, both sign-offs, the scripted ECO of the top and
the hand-off.

Closed in release 1.1 (`65e4fe0`, tile whole run 14, top whole run 15): a limit at every pin of the
tile's views, models within 5 ps of the tile's sign-off at every port, the flat slew and capacitance
check (it fails on release 1.0), and the tile-input ECO with its own sign-off configuration, goals and
`[frozen]` table, which brings every tile input within its limit (run record *Repeaters on the tile
inputs*).

Closed in release 1.2 (`79def46`, tile whole run 15, top whole run 17): tile views whose checks and
clock-to-output arcs are tables over the edges and loads that the pin limits allow, their model check
over that range in both modes, the check of the models against flat timing at every tile pin of the top
(both fail on release 1.1's views, in `make self_tests`), and release 1.1's top signed off through the
new views under its own configuration, whose `[frozen]` table and goals allow no change.

Open at `79def46` (tile whole run 15, top whole run 17 and flat timing on it):

- Thin margins: tile setup +0.7 ps at SS, top hold +7.1 ps at FF, flat hold +2.7 ps at FF.
- The tile-input ECO needed all three of its rounds.
- The tile clock pins spread by 29.6 ps at SS and 40.1 ps at FF against a 25 ps share, and the tile's
  insertion is 217.6 ps against 170 ps. The skew over all core flops holds.
- The top's clock-pin step stops the flow above `CLOCK_PIN_MAX` (8) pins, and release 1.0's ECO sizes
  on a load without its wire (EST-0027).

`signoff/pending` is empty. *Cobia-RTF integration notes*, What is not signed off, gives each open item
with its cause.

Known weaknesses: the SRAM timing rests on the kit's typical-only Liberty and is an estimate, the top's
abstract is a rectangle with the notch obstructed, and three surviving mutants cannot be observed at any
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
