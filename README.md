# Cobia-RTF

Cobia-RTF is the retina track-finder engine of one detector region of a Level-1 track-trigger chip.
Stubs arrive from the link block on four lanes, are stored per event in eight 256x32 SRAMs, and are
distributed by phi to eight identical tiles (`rtf_tile`, four columns by two rows) that accumulate a
16 by 14 grid of reference tracks. The top (`rtf_top`) finds the local maxima, interpolates each peak
and sends 64-bit track words on AXI4-Stream to the track fitter. Configuration comes over a register
ring on its own clock. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![top 39](runs/top_r11.png)

*Top 39, the top of the one-command run at `1f5fbd8` on the RTL of `06bb87c`: the wider leg holds the
lanes' bin lists, and the 45 cells of the tile-input ECO are marked in red (the commands of
`make r11_picture` on top 38, whose final files top 39 copies; fill cells not drawn).*

**State.** The port review of release 1.2 changed the top's RTL: the lanes keep one list per
bin of 1,024 phi and read the bin-sorted bank in bit-reversed order, so the event rate no longer depends
on the order in which the link sends the stubs; only the first commit after a lost commit frame passes
the pending top; the configuration clear needs both resets at three ring edges; and `ring_out_valid` is
0 from the assertion of `ring_rst_n` (run record *Lane read order and the faults at the ports*). The tile
is unchanged and was rebuilt byte for byte. One `make signoff` from an empty `build/` at `1f5fbd8` built
both levels (tile 20, tops 37 to 39) in 2 h 58 min: the tile reads SIGNOFF PASS (tile whole run 18) and
the top SIGNOFF OPEN (top whole run 20), with every check passing but the goal of the stub latency, which
misses its requirement and stands in `signoff/pending`, so the design is not signed off. Every own check,
flat timing and the models against flat timing pass, and `make handoff` wrote the views from these runs
(HANDOFF PASS, `runs/handoff_manifest_top39.txt`). A cycle model shows a lane reader that would meet the
latency without losing the event rate (run record *Read admission in the cycle model*). It is not built.

Release 1.2 is commit `79def46` (tile whole run 15, top whole run 17), release 1.1 commit `65e4fe0`,
release 1.0 commit `c8f3181`. Their tops have the old lane reader.

## Targets and measured results

Figures come from the runs named in the last column (signoff 1.6d). The run records give the detail.

| target | specification | measured | run |
|---|---|---|---|
| event interval, 1,024 stubs spread evenly | at most 450 cycles, any lane order | 400 cycles; 394 to 400 over seven lane orders | bench runs `workload`, `sorted`, `quarters` |
| stub latency, SRAM read to accumulation | at most 14 cycles | 33 (a miss: 13 uncontended, then the switch queues) | bench run `workload` |
| core clock, top | 1.0 GHz at SS | setup +16.6 ps, hold +6.1 ps, flat hold +3.2 ps | top whole run 20, flat timing |
| slew at the tile pins | limits of the tile's views | worst 260.7 ps, none over its limit | top 38, `scripts/model_flat` |
| slew and capacitance, flat | Liberty limits | 0 violations | flat timing |
| tile models against flat at the top | at most +5 ps optimistic | +1.93 ps at every tile pin | `scripts/model_flat` on top whole run 20 |
| skew across core flops | at most 100 ps | 74.8 ps at SS, 69.8 ps at FF | flat timing |
| top utilization over the leg | 52% | 50.6% placed, 52.7% final | top 39 |
| channels between tiles | at most 10 um, no cells | 5.05 um across, 5.14 um down, no cells | top 39 |
| tile-to-tile nets | facing pins, straight, at most channel + 2 um | 2,748 of 2,748 facing and straight | top 39 |
| static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.25%, top 1.64% | tile whole run 18, top whole run 20 |
| core clock, tile | 1.0 GHz at SS | setup +0.7 ps, hold +9.2 ps | tile whole run 18 |
| cells per tile | about 28,000 | 29,651 synthesized, 33,009 placed | tile whole run 18 |
| cells at the top | about 15,000 | 42,913 synthesized | top 37 |
| die area | at most 7,610 um2 (tile), 95,040 um2 (top) | 7,605.6 um2, 95,037 um2 (notch 91.854 by 62.100 um) | tile whole run 18, top 37 |
| tile clock | 40 ps inside, insertion at most 170 ps | 36.1 ps, 216.6 ps (a miss) | flat timing on top whole run 20 |

The top's leg is 57.5 um wider than in release 1.2, because the bin lists add 1,620 um2 of cells, and the
notch left for the link block is 91.854 um wide where it was 149.364 (*Cobia-RTF integration notes*,
Outline).

## Status

Closed in release 1.0 (`c8f3181`), 1.1 (`65e4fe0`) and 1.2 (`79def46`): RTL at full size for both
levels, the reference model and cases, the self-checking testbench, coverage and mutants, constraints by
mode, floorplans, clock trees and routing, scan, the own checks, both sign-offs, the ECOs, the tile's
views with limits and edge tables, and the hand-off.

Closed since release 1.2: the four port faults of release 1.2 with a test for each that fails on `bfc6b96`, the
latency figure measured over the queues, the interface and specification statements of the review, the
one-command run, hand-off and self-tests on the new layouts, and the statements of when the latency probe
misses an event and how far apart the two resets must be.

Open:

- Stub latency 33 cycles against 14 (`signoff/pending`, specification section Latency). The read
  admission of the cycle model is the proposed fix, and its timing and area are not known.
- Thin hold at the top: +6.1 ps at FF in sign-off and +3.2 ps in flat timing inside a tile.
- The top's global placement did not repeat between the working build (top 34) and the one-command run
  (top 37), and the cause was not found. Every figure above is top 37 to 39's, which `make signoff`
  rebuilds.
- The tile-input ECO needs a buffer beside the row channel for the south row's reset pins, which timing
  repair leaves on a long net (two rounds in top 38, three in top 35).
- Tile clock pins 24.1 ps at SS and 35.5 ps at FF against a 25 ps share, and tile insertion 216.6 ps
  against 170 ps (flat timing; *Cobia-RTF integration notes*, What is not signed off).

Known weaknesses: the SRAM timing rests on the kit's typical-only Liberty and is an estimate, the top's
abstract is a rectangle with the notch obstructed, and surviving mutants that cannot be observed at any
port are listed in run record *Mutant survivors*.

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
