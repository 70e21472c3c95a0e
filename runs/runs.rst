Runs
====

Every run that decided something, in order. Timing is at SS (0.63 V, 100 C) with scan flops, clock
gates, 5% derates and 30 ps setup uncertainty, on ideal clocks before the clock tree and propagated
after it. Hold is at FF. Figures marked "sign-off" come from ``signoff run`` on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, size
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile 1
     - tile, 32
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 4,426
     - *Tile size from the first synthesis*
   * - tile 2
     - tile, 32
     - placement and setup repair
     - +13.4
     - 0
     - not timed
     - none
     - none
     - 4,149 (synthesis)
     - *Placement of both levels*
   * - tile 3
     - tile, 28
     - global placement (grid order check failed: row 0 south of row 1)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 3,769 (synthesis)
     - *Placement of both levels*
   * - tile 4
     - tile, 28
     - placement and setup repair
     - -1.3
     - -1.3
     - -73.0
     - none
     - none
     - 3,769 (synthesis)
     - *Placement of both levels*
   * - top 1
     - top, 28
     - global placement (cells in the channels)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not recorded
     - *Placement of both levels*
   * - top 2
     - top, 28
     - placement and setup repair
     - +22.6
     - 0
     - -2.7
     - none
     - none
     - 4,433 (placed, taps included)
     - *Placement of both levels*
   * - tile 5
     - tile, 28
     - clock tree, repair stalled on SE pins, stopped
     - -36.4
     - -10,251
     - not reached
     - none
     - none
     - 4,294
     - *Clock trees*
   * - tile 6
     - tile, 28
     - clock tree and repair (flow SDC without scan_en setup)
     - +27.8
     - 0
     - +2.7
     - none
     - none
     - not recorded
     - *Clock trees*
   * - tile 7
     - tile, 28
     - global route and repair
     - +0.1
     - 0
     - +10.1
     - 0
     - none
     - 4,584
     - *Clock trees*
   * - tile 8
     - tile, 28
     - detailed route (79 min), fill, GDS; sign-off runs 1 and 2
     - +4.0 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 4,551
     - *Whole sign-off runs of the tile*
   * - tile ECO
     - tile, 28
     - ECO detailed route stopped (DRT-1231)
     - 
     - 
     - 
     - 
     - 543 after two passes
     - 
     - *Whole sign-off runs of the tile*
   * - top 3
     - top, 28
     - clock tree with the stock builder (4_cts tile views)
     - +1.6
     - 0
     - +9.9
     - 
     - 
     - 
     - *Clock trees*
   * - top 4
     - top, 28
     - hand-drawn tile tree, clock nets on M6 and M7; global route kept disabling rules, stopped
     - +1.9
     - 0
     - +10.0
     - not cleared
     - 
     - 
     - *Clock trees*, *Routing the top*
   * - top 5
     - top, 28
     - clock nets back on M4 to M7, global route with overflow allowed
     - +0.2
     - 0
     - +10.1
     - 1,280
     - 
     - 
     - *Routing the top*
   * - top 6
     - top, 28
     - two passes of detailed routing, final report, GDS; sign-off run 1
     - -1.8 (sign-off)
     - -1.8
     - -6.6 (sign-off)
     - 1,280 (global route)
     - 759 router violations, 25 shorts
     - 4,583 (standard cells, without fill and taps)
     - *Whole sign-off run of the top*
   * - tile 9
     - tile, 28
     - clean rebuild: SLVT tree, buffered scan outputs, 14 ps hold margin; detailed route 51 min on
       10 threads, 7 passes; sign-off runs 3, 4 and 5 (PASS from run 4)
     - +3.4 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 4,510
     - *Whole sign-off runs of the tile*
   * - tile ECO 2
     - tile, 28
     - ``flow/lib/eco.tcl`` on tile 9 with a 15 ps hold margin: 110 hold buffers, 571 nets rewired;
       detailed routing at 529,751 violations 70% into its first pass, stopped
     - +4.8 (before)
     - 0
     - +9.9 (before)
     -
     - not reached
     -
     - *Whole sign-off runs of the tile*
   * - top 7
     - top, 28
     - scratch global routes on top 5's ``4_cts`` with cells moved into corridors (A, B)
     -
     -
     -
     - 2,010 (A), 1,291 (B)
     -
     -
     - *Routing the top*
   * - top 8
     - top, 28
     - corridors, ring output registers at the strip's east end; hold repair after the tree stalled
       at -92.8 ps (``ring_clk`` branch to the far corner), stopped
     -
     -
     - -158 before repair
     -
     -
     -
     - *Routing the top*
   * - top 9
     - top, 28
     - corridors, ring registers at the west end (old tile views): global route; detailed-routing
       trial stopped half way through its second pass
     - -81 (``e_scan_in``, before the exception)
     - -81
     - +10
     - 23
     - 8,987 after pass 1
     -
     - *Routing the top*
   * - top 10
     - top, 28
     - clean rebuild with the new tile views, 20 ps hold margin: 4,119 hold buffers after the tree,
       stopped
     -
     -
     - +20 (flow)
     -
     -
     -
     - *Routing the top*
   * - top 11
     - top, 28
     - clean rebuild, 10 ps hold margin and 25 ps at the SRAM inputs (78 delay cells): global route
       stopped on EST-0005 in the antenna repair after it
     - +0.8 (flow)
     - 0
     - +10.0 (flow)
     - 23
     -
     -
     - *Routing the top*
   * - top 12
     - top, 28
     - top 11 resumed at global routing without the antenna repair after it: 21 passes of detailed
       routing, fill, GDS; sign-off run 2 (FAIL)
     - +15.9 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 23 (global route)
     - 2 router markers (1 short), 0 DRC beyond stock
     - 4,587 (standard cells)
     - *Whole sign-off run of the top*
   * - top 13
     - top, 28
     - top 12's synthesis, then floorplan to GDS with the margins kept free of logic during global placement, the
       tile-to-tile nets drawn straight and antenna repair after global routing; 5 passes of detailed
       routing; sign-off run 3 (FAIL: register clock slew and the bench's reset faults)
     - +22.8 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0 (global route)
     - 0 router markers, 0 DRC beyond stock
     - 4,452 (standard cells)
     - *Closing the top*
   * - tile ECO 3
     - tile, 28
     - ``flow/lib/eco.tcl`` on tile 9 with a 14 ps hold margin: 52 hold cells, 106 nets rerouted, 33,380
       untouched nets with identical shapes; 4 passes (76, 5, 5, 0); partial sign-off
       (placement, routing, drc, lvs, slack) PASS
     - +4.7 (sign-off)
     - 0
     - +11.6 (sign-off)
     -
     - 0
     -
     - *Scripted ECO on the routed tile*
   * - tile 10
     - tile, 28
     - the RTL of the reset fixes, clean clone, synthesis to GDS (``ef20ddb``); detailed route 63 min on
       10 threads, 7 passes; sign-off run 6 (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*
   * - top 14
     - top, 28
     - SRAM clock drivers, register tree on the tiles' flops, reset register two levels early
       (``0422952``); clock tree and global route on tile 10's results, flat estimate at global route
     - +1.3
     - 0
     - +10.0
     - 0
     -
     -
     - *Top clock tree: register slew and skew*
   * - tile 11
     - tile, 28
     - the first one-command run's tile: ``make signoff`` at ``0422952`` in a clean clone; netlist identical to
       tile 10; detailed route 78 min on 10 threads, 7 passes; sign-off run 7 (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*
   * - top 15
     - top, 28
     - the first one-command run's top (``0422952``, as top 14) on tile 11; detailed route 51 min on 10 threads, 7 passes;
       top whole run 4: every check passes, FAIL on a stale pending row; run 5 with the row removed: PASS;
       flat skew 156.7 ps (reset register)
     - +28.9 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 4,523
     - *Whole sign-off run of the top*, *Top clock tree: register slew and skew*
   * - top 16
     - top, 28
     - ``ebdfee7``: reset register at most 30 ps early, 110 ps of flow uncertainty at the tile clock
       pins; synthesis to GDS on tile 10's results, ``NUM_CORES=5``, detailed route 97 min; sign-off of the
       layout checks (one register clock pin at 116.8 ps), own checks and flat timing PASS (skew 92.2 ps)
     - +29.2 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0 router violations (5 passes); DRC not run
     - 4,518
     - *Top clock tree: register slew and skew*
   * - top 17
     - top, 28
     - ``64c7b03``: the clock-pin slew guard, clock tree and global route on top 16's placement,
       ``NUM_CORES=5``; worst register clock pin 28.3 ps at TT at the estimate
     - +0.7 (global route)
     - 0
     - +10.0
     - 0
     -
     -
     - *Top clock tree: register slew and skew*
   * - tile 12
     - tile, 28
     - the second one-command run: ``make signoff`` at ``917230c`` in a clean clone; netlist and views
       identical to tile 11; detailed route 82 min on 10 threads, 7 passes; sign-off run 8 (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*
   * - top 18
     - top, 28
     - the second one-command run's top (``917230c``) on tile 12; detailed route 54.5 min on 10 threads,
       5 passes; top whole run 6: FAIL on the port skew of one register (74.1 ps, the slew guard's buffer);
       flat skew 95.5 ps at SS and 104.6 ps at FF (FAIL); every other check and own check passes
     - +19.4 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 0
     - 0
     - 4,493
     - *Whole sign-off run of the top*, *Top clock tree: register slew and skew*
   * - top 19
     - top, 28
     - a slow or late register clock pin gets a copy of the nearest leaf buffer as its own driver; clock
       tree and global route on top 18's placement, ``NUM_CORES=10``; latest register 27.4 ps after the
       mean at the estimate (top 18: 86.1 ps)
     - +0.2 (global route)
     - 0
     - +10.0
     - 0
     -
     -
     - *Top clock tree: register slew and skew*
   * - top 20
     - top, 28
     - ``TILE_INSERTION_EDGE`` 70 ps on top 18's placement: two more delay buffers at the register tree's
       root (583.8 ps against 536.9 at the estimate); stopped after the clock tree, not taken
     -
     -
     -
     -
     -
     -
     - *Top clock tree: register slew and skew*
   * - top 21
     - top, 28
     - both changes as committed (edge 55 ps, one more delay buffer), clock tree and global route on top
       18's placement at 10 threads, detailed route at 14 (42.9 min, 7 passes); sign-off ``--only
       parasitics,clocks`` PASS (port skew 23.6 ps, slew 27.7 ps); flat timing PASS, skew 88.0 ps at SS and
       92.4 ps at FF, worst setup +14.7 ps, hold +2.6 ps; then every check but lock, bench, coverage,
       mutants, rebuilt, faults and record (``-j 4``, 94 min): 24 pass, goals errors only on the two bench
       figures that the left-out bench measures
     - +0.1 (global route); +15.3 (sign-off); +14.7 (flat)
     - 0
     - +10.0; +4.9 (sign-off); +2.6 (flat)
     - 0
     - 0 router violations (7 passes); 0 DRC markers beyond stock
     - 4,496
     - *Top clock tree: register slew and skew*
   * - tile 13
     - tile, 28
     - the third one-command run: ``make signoff`` at ``abb4492`` in a clean clone; netlist and views
       identical to tile 12; detailed route 74 min on 10 threads, 7 passes; sign-off run 9 (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*
   * - top 22
     - top, 28
     - the third one-command run's top (``abb4492``) on tile 13; detailed route 54.3 min on 10 threads,
       5 passes; top whole run 7: FAIL on the slew of two ring-pass inverters at SS (348.2 and 342.5 ps
       against 320); every other check and own check passes, flat skew 91.2 ps at SS and 85.6 ps at FF
     - +11.8 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 4,502
     - *Whole sign-off run of the top*, Run 7
   * - top 22 ECO
     - top, 28
     - the ECO stage of ``b1d7c2e`` on top 22 (two inverters and a delay cell resized, 6 nets rerouted,
       2 detailed-routing passes); ``make signoff`` in the same clone: top whole run 8 SIGNOFF PASS, own
       checks and flat timing pass
     - +11.8 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 4,502
     - *Whole sign-off run of the top*, Run 8; *Scripted ECO on the routed tile*
   * - tile 14
     - tile, 28
     - the fourth one-command run: ``make signoff`` at ``6ea1bfa`` in a clean clone; netlist, DEF, SPEF
       and views identical to tile 13; detailed route 56 min on 10 threads, 7 passes; sign-off run 10
       (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*, Run 10
   * - top 23
     - top, 28
     - the fourth one-command run's top (``6ea1bfa``) on tile 14; global-routing log as top 22's,
       detailed route 40.5 min on 10 threads, 5 passes; netlist identical to top 22's
     - +16.1 (flow, extracted)
     - 0
     - +7.0 (flow, extracted)
     - 0
     - 0
     - 4,502
     - *Whole sign-off run of the top*, Run 9
   * - top 23 ECO
     - top, 28
     - the ECO stage on top 23 inside the same ``make signoff`` (the same three cells resized and 6 nets
       rerouted as on top 22; netlist, DEF and SPEF identical to top 22 ECO); top whole run 9 SIGNOFF
       PASS; ``scan_inputs``, ``layout_checks`` and flat timing pass; ``scan_shift`` and ``four_state``
       not run (no make rule for the ECO netlist, fixed in ``98de358``), command exit 2
     - +11.2 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 4,502
     - *Whole sign-off run of the top*, Run 9
   * - top 23 ECO, again
     - top, 28
     - ``make signoff`` at ``98de358`` on the build of the fourth run: nothing rebuilt; top whole run 10
       SIGNOFF PASS; all four own checks and flat timing pass; exit 0
     - +11.2 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 4,502
     - *Whole sign-off run of the top*, Run 10
   * - tile 15
     - tile, 28
     - the fifth one-command run: ``make signoff`` at ``d2cac48`` in a clean clone; netlist, DEF and views
       identical to tiles 13 and 14; detailed route 51 min on 10 threads, 7 passes; sign-off run 11 (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*, Run 11
   * - top 24
     - top, 28
     - the fifth one-command run's top on tile 15: west pins in another bus-bit order than top 23 (port
       objects sorted by address), so placement and tree differed; 250 register clock pins got a driver;
       stopped in detailed routing
     - not timed
     - not timed
     - -182.3 (flow, after global routing, hold repair given up)
     - 0
     - not routed
     - not measured
     - *Whole sign-off run of the top*, The fifth one-command run
   * - probe
     - top, 28
     - top 24's flow with the west pins written in top 23's order, on tile 15: global placement, detailed
       placement and clock tree byte for byte top 23's; stopped in global routing
     - as top 23
     - as top 23
     - as top 23
     - not run
     - not routed
     - as top 23
     - *Whole sign-off run of the top*, The fifth one-command run
   * - top 25
     - top, 28
     - the flow of ``98112c7`` (west pins sorted by name, bus bits in order) on tile 15, in a working clone
       on a copy of the fifth run's build; no register clock pin needed its own driver; global routing 0
       overflow; detailed route 43.5 min on 10 threads, 7 passes
     - not extracted
     - 0
     - not extracted
     - 0
     - 0
     - not measured
     - *Whole sign-off run of the top*, Run 11
   * - top 25 ECO
     - top, 28
     - the ECO stage inside ``make signoff`` (2 hold buffers, 4 nets rerouted, 2 passes); top whole run 11
       SIGNOFF PASS; all four own checks and flat timing pass (skew 83.0 ps SS, 74.8 ps FF); exit 0
     - +18.7 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 4,498
     - *Whole sign-off run of the top*, Run 11
   * - tile 16
     - tile, 28
     - the sixth one-command run (release 1.0): ``make signoff`` at ``c8f3181`` in a clean clone; netlist,
       DEF and views identical to tiles 13 to 15; detailed route 57 min on 10 threads, 7 passes; sign-off
       run 12 (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*, Run 12
   * - top 26
     - top, 28
     - the sixth one-command run's top on tile 16: every stage's database top 25's byte for byte; no
       register clock pin needed its own driver; global routing 0 overflow; detailed route 44.7 min on 10
       threads, 7 passes
     - not extracted
     - 0
     - not extracted
     - 0
     - 0
     - not measured
     - *Whole sign-off run of the top*, Run 12
   * - top 26 ECO
     - top, 28
     - the ECO stage inside ``make signoff`` (2 hold buffers, 4 nets rerouted, 2 passes; DEF and netlist
       top 25 ECO's); top whole run 12 SIGNOFF PASS; all four own checks and flat timing pass; exit 0;
       ``make handoff`` HANDOFF PASS; release 1.0
     - +18.7 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 4,498
     - *Whole sign-off run of the top*, Run 12
   * - top 27
     - top, 28
     - release 1.1: top 26's ECO variant with 96 repeaters on 30 tile-input nets in three ECO rounds
       (139 nets rerouted), in a working clone on the release run's build; top whole run 13 FAIL on unused
       ``[frozen]`` exceptions, top whole run 14 SIGNOFF PASS; all own checks and flat timing, with its
       slew and capacitance check, pass
     - +18.7 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 4,508
     - *Repeaters on the tile inputs*; *Whole sign-off run of the top*, Runs 13 and 14
   * - tile 17
     - tile, 28
     - release 1.1's one-command run: ``make signoff`` at ``65e4fe0`` in a clean clone; netlist, DEF and
       both releases' views identical to tile 16; detailed route 76.8 min on 10 threads (a CI run beside
       it), 7 passes; sign-off run 14 (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*, Run 14
   * - top 28
     - top, 28
     - release 1.1's one-command run, release 1.0's top on tile 17: every stage's database, the routed one
       and the ECO variant's final database top 26's byte for byte; detailed route 50.7 min on 10 threads,
       7 passes
     - +18.7 (sign-off of top 26)
     - 0
     - +6.3 (sign-off of top 26)
     - 0
     - 0
     - 4,498
     - *Whole sign-off run of the top*, Run 15
   * - top 29
     - top, 28
     - release 1.1: the tile-input ECO on top 28's ECO variant inside ``make signoff`` (three rounds, 96 repeaters, 139 nets rerouted, top 27 byte for byte); top
       whole run 15 SIGNOFF PASS; all own checks and flat timing pass; exit 0; ``make handoff`` HANDOFF PASS
     - +18.7 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 4,508
     - *Whole sign-off run of the top*, Run 15
   * - top 30
     - top, 28
     - release 1.2 in a working clone: top 29's final files copied (``make top_r12``), timed through the
       tile's views of release 1.2 (views run 3); top whole run 16 SIGNOFF PASS with ``[frozen]`` and goals
       of no change; ``scripts/model_flat`` PASS
     - +18.7 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 4,508
     - *Tile timing views over the pin edges*; *Whole sign-off run of the top*, Run 16
   * - tile 18
     - tile, 28
     - release 1.2's one-command run: ``make signoff`` at ``79def46`` in a clean clone; netlist, DEF and
       the views of releases 1.0, 1.1 and 1.2 identical to tile 17's and views run 3's; detailed route
       68.5 min on 10 threads, 7 passes; sign-off run 15 (PASS)
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*, Run 15
   * - top 31
     - top, 28
     - release 1.2's one-command run, release 1.0's top on tile 18: every stage's database, the routed one
       and the ECO variant's final database top 26's byte for byte; detailed route 41.6 min on 10 threads,
       7 passes
     - +18.7 (sign-off of top 26)
     - 0
     - +6.3 (sign-off of top 26)
     - 0
     - 0
     - 4,498
     - *Whole sign-off run of the top*, Run 17
   * - top 32
     - top, 28
     - release 1.1's top again: the tile-input ECO on top 31's ECO variant inside ``make signoff`` (three
       rounds, 96 repeaters, 139 nets rerouted); final database top 27's byte for byte; not signed off in
       this run, since ``make signoff`` signs off the newest configuration
     - +18.7 (sign-off of top 29)
     - 0
     - +7.1 (sign-off of top 29)
     - 0
     - 0
     - 4,508
     - *Whole sign-off run of the top*, Run 17
   * - top 33
     - top, 28
     - release 1.2: top 32's final files copied (``make top_r12``), timed through the tile's views of
       release 1.2; top whole run 17 SIGNOFF PASS with ``[frozen]`` and goals of no change; all own checks,
       flat timing and ``scripts/model_flat`` pass; exit 0; ``make handoff`` HANDOFF PASS
     - +18.7 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 4,508
     - *Whole sign-off run of the top*, Run 17
   * - tile 19
     - tile, 28
     - the tile rebuilt on a new machine from unchanged sources (``make tile_gds tile_views``, 10 threads);
       netlist and abstract release 1.2's byte for byte; tile whole runs 16 and 17 SIGNOFF PASS on
       the port review's bench
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*, Runs 16 and 17
   * - top 34
     - top, 28
     - the port review's RTL (``06bb87c``): synthesis 42,913 cells, leg 280.152 um; global routing 0
       overflow at -10.3 ps; detailed route 30.5 min on 10 threads, 5 passes; ECO variant 1 hold buffer,
       2 nets rerouted
     - +14.3 (final report)
     - 0
     - 0 violations (final report)
     - 0
     - 0
     - not measured
     - *Whole sign-off run of the top*, Run 18
   * - top 35
     - top, 28
     - the tile-input ECO on top 34's ECO variant, with the row-channel buffer (three rounds, 47 cells
       added, 66 nets rerouted)
     - +12.0 (the ECO's timing)
     - 0
     - +4.9 (the ECO's timing)
     - 0
     - 0
     - not measured
     - *Whole sign-off run of the top*, Run 18
   * - top 36
     - top, 28
     - top 35's final files copied (``make top_r12``); top whole run 18 SIGNOFF FAIL on ``levels`` only (the tile's
       run was being rewritten), top whole run 19 SIGNOFF OPEN (the stub latency goal); all own checks,
       flat timing and ``scripts/model_flat`` pass
     - +18.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 6,372
     - *Whole sign-off run of the top*, Run 18
   * - tile 20
     - tile, 28
     - the one-command run at ``1f5fbd8``: tile 19 byte for byte in netlists, DEF, abstract and views;
       tile whole run 18 SIGNOFF PASS
     - +0.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 4,506
     - *Whole sign-off runs of the tile*, Run 18
   * - top 37
     - top, 28
     - the one-command run at ``1f5fbd8``: top 34's synthesis and floorplan byte for byte, placement
       parting at the first timing-driven step; detailed route 26.7 min on 10 threads, 7 passes; ECO
       variant 3 hold buffers, 6 nets rerouted
     - +16.6 (final report)
     - 0
     - 0 violations (final report)
     - 0
     - 0
     - not measured
     - *Whole sign-off run of the top*, Run 20
   * - top 38
     - top, 28
     - the tile-input ECO on top 37's ECO variant (two rounds, 45 cells added, 62 nets rerouted)
     - +16.6 (the ECO's timing)
     - 0
     - +5.4 (the ECO's timing)
     - 0
     - 0
     - not measured
     - *Whole sign-off run of the top*, Run 20
   * - top 39
     - top, 28
     - top 38's final files copied; top whole run 20 SIGNOFF OPEN (the stub latency goal); all own checks,
       flat timing (hold +3.2 ps) and ``scripts/model_flat`` pass; HANDOFF PASS
     - +16.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 6,353
     - *Whole sign-off run of the top*, Run 20
   * - latency study
     - top, cycle model
     - ``tests/latency_study.py`` at ``cbd12f9``: a read admitted only when the switch takes its stub at
       once holds every stub to 13 cycles, at most 405 cycles per event against the design's 402
     - 
     - 
     - 
     - 
     - 
     - 
     - *Read admission in the cycle model*
   * - bench
     - top RTL, 28
     - ``signoff --only bench``, 11 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - *Commit refused while the top is pending*

Bench figures at 28 on the bin-sorted lane reader: event interval 400 cycles (``workload``), 400
(``sorted``), 394 (``quarters``), 396 in each of the four ``spread`` orders, ``LATENCY_MAX`` 33 cycles in
``workload`` and 35 in ``limits`` (run record *Lane read order and the faults at the ports*).
