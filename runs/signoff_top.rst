Whole sign-off run of the top
=============================

Run 1 read the top as routed with two passes of detailed routing (run record *Routing the top*), with
the tile's views from the routed tile and the tile's whole run 2 beside it (signoff 1.6d, 9 cores).

Verdict SIGNOFF FAIL after 47 minutes. Most of the failed checks failed only on rows of
``signoff/pending`` that were written before routing and under which nothing failed. They have been
replaced by rows for the items below, so that the same layout now reads OPEN on them. The DRC deck ran
on 198 windows.

.. list-table:: Items that failed
   :header-rows: 1

   * - Check, item
     - Figure
     - Cause
   * - routing
     - 759 violations, 25 shorts between nets (VDD to VSS among them), 1 open (VDD)
     - detailed routing stopped after two passes, over 1,280 units of global-routing overflow
   * - lvs
     - the same 25 shorts and the VDD open
     - as above
   * - grid, ``connected/VDD``
     - 43 pins and shapes cut off
     - the channel trim removed whole M5 straps that also fed short row segments in the margins
   * - ir, ``drop/VDD``
     - not measured
     - VDD not in one piece
   * - electrical, slew
     - 14 pins over 0.32 ns at SS, worst ``wire5904/A`` 0.476 ns
     - repeater chains crossing the array
   * - electrical, ``port_buffers``
     - ``scan_out[8]`` with no buffer
     - the stitching moves the port onto the chain's last register
   * - slack, ``setup/func/SS``
     - -1.8 ps, 1 endpoint
     - two-pass routing
   * - slack, ``hold/*/FF``
     - -6.6 ps, 11 endpoints (SRAM ``wd_in``)
     - the fakeram's hold at every pin, not repaired after routing
   * - clocks, slew
     - 167.8 ps at TT against 60 ps, 10 register clock pins
     - leaves of the register tree at the west margin
   * - drc
     - 16 markers in 4 rules that stock blocks do not break (M4.S.2 4, V4.S 8, V5.S 2, V6.S 2)
     - at the routing violations
   * - levels, ``rtf_tile``
     - the tile's run says OPEN
     - the tile's unbuffered scan outputs
   * - structure
     - 16 unread stub flag bits and the constant ``trk_tdata[63]``
     - by the interface; listed under ``[[allow]]`` after this run

Passed: design, bench, coverage (99.8% of lines, 98.6% of branches), mutants, equivalence, gate-level
simulation, crossings, placement, macros, antenna, parasitics, corners, power, SDC, constraints and
exceptions.

Run 2: the top rebuilt in a clean checkout
------------------------------------------

The top was rebuilt in the same clean clone as the tile (tile whole runs 3 to 5), from synthesis to
GDS (``make top_gds``, 8 threads), with the corridors of run record *Routing the top*, the tile's new
views (mean insertion 178.4 ps for ``clk``, 124.6 ps for ``ring_clk``), a 10 ps hold margin with 25 ps
at the SRAM inputs (78 delay cells), and the functional-mode exception on the tiles' scan inputs.
Global routing left 23 units of overflow in the west margin; detailed routing took 21 passes (8,736,
846, 431 and 3 violations after the first four, then 2 to the end). ``signoff run --record`` (signoff
1.6d, 8 cores) then ran beside the own checks, for 49 minutes.

Verdict SIGNOFF FAIL: 24 checks passed, routing and LVS are open under their rows, and drc, clocks and
electrical failed. Passed among others: slack (setup +15.9 ps at SS, hold +2.4 ps, both modes and all
corners), grid, IR drop (VDD 1.60%, VSS 1.51%, at most 2%), levels (the tile's run 4 signed off),
crossings, equivalence, gate-level simulation, macros, power and the DRC deck (no marker beyond the
stock blocks' on the windows it ran).

.. list-table:: Items that failed or stayed open
   :header-rows: 1

   * - Check, item
     - Figure
     - Cause
   * - routing (open), lvs (open)
     - 1 short on M6, ``net4572`` to ``west_out[803]`` of ``u_tile_c0_r0`` at (5.10, 175.63) um
     - the west margin beside the north-west tile, where the result and ring nets climb to the leg,
       keeps the top's last 23 units of global-routing overflow; 21 passes did not clear it
   * - electrical, slew at SS (open)
     - 6 pins over 0.32 ns, worst ``u_config/u_node/_137_/Y`` at 0.420 ns
     - gates of the ring node driving long nets after routing
   * - electrical, ``port_buffers`` (failed, not listed before the run)
     - ``scan_in[8]`` meets logic with no buffer
     - the stitching moves the scan input onto the chain's first SI after port buffering; the scan
       outputs got buffers in this build, the inputs did not
   * - clocks, slew at TT (open)
     - 66.6 ps against 60 ps at ``gen_lane[0].u_lane/u_fill/word[10]/CLK``, 1 of 5,386 pins
     - a leaf of the top's register tree that reaches far registers
   * - clocks, ``port_skew`` for ``clk`` (failed, not listed before the run)
     - 72.8 ps at SS against 50 ps (69.9 at TT, 68.9 at FF), ``gen_receiver[1].u_receiver/credit``
       at 0.532 ns against a mean of 0.459 ns, 1 of 169 port registers
     - a late leaf of the register tree
   * - drc, pending (failed)
     - nothing failed under the row ``rtf_top:drc:*``
     - the row had been kept in the expectation of markers at the routing short; none came

The two unlisted items and the stale DRC row were then put right in ``signoff/pending``; the
corrected list has not been read by another whole run of the top (the run takes 49 minutes).

.. list-table:: Figures of run 2 (``build/signoff/rtf_top/report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func / shift
     - +15.9 ps / +767 ps
   * - Hold slack, worst (FF func and shift: +5.2 ps)
     - +2.4 ps
   * - Clock skew, latency (mean at SS)
     - 93.9 ps, 459 ps
   * - Port skew, clock slew at TT
     - 72.8 ps, 66.6 ps
   * - Cells synthesized, placed, standard-cell area
     - 30,185, 32,877, 4,587 um2
   * - Router violations, DRC markers beyond stock
     - 2 (one short), 0
   * - Static IR drop, VDD / VSS
     - 1.60% (11.2 mV) / 1.51% (10.6 mV)
   * - Power on the workload (tiles from their own runs), leakage
     - 126.1 mW, 1.07 mW
   * - Line and branch coverage
     - 99.8% and 98.6%

Run 4: the first one-command run (top 15)
-----------------------------------------

``make signoff NUM_CORES=10`` was run once, as one command, in a new clone of ``0422952`` with
``build/`` empty (started 20:18, ended 00:29 UTC). It built the tile (tile 11, tile whole run 7, SIGNOFF
PASS, run record *Whole sign-off runs of the tile*) and, beside the tile's sign-off, the top from
synthesis to GDS on the tile's views (top 15). Global routing left no overflow; detailed routing took
51 minutes on 10 threads, 7 passes (9,353, 727, 410, 5, 1, 1, 0). The top's sign-off (top whole run 4,
signoff 1.6d, ``--record``, about 50 minutes) then ran beside ``scan_shift``, ``scan_inputs``,
``four_state`` and ``layout_checks``, and ``make flat_timing`` came last. The command exited with status
2, on the two failures below.

::

    PASS  slack        39 of 39 items passed, 178 s
    PASS  bench        16 of 16 items passed, 428 s
    FAIL  clocks       16 of 17 items passed, 581 s
            fail pending/slew/*: nothing fails under the pending row rtf_top:clocks:slew/*: remove the row
    PASS  routing      6 of 6 items passed, 743 s
    PASS  lvs          7 of 7 items passed, 1151 s
    PASS  drc          3 of 3 items passed, 3025 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_event_interval_cycles=406 bench_stub_latency_cycles=13 synth_cells=29971 die_area_um2=95037 core_area_um2=93712 cell_area_um2=4523 wire_length_um=2.0244e+05 power_mw=124.88 period_ns=1 setup_slack_ns=0.02894 hold_slack_ns=0.005502 ...
    SIGNOFF FAIL rtf_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passed on its figures. The one failure is the row of ``signoff/pending`` at
``0422952`` that still listed the register clock slew of top whole run 3: the SRAM clock drivers took
the worst register clock pin to 31.8 ps at TT, and the sign-off fails a pending row that nothing
matches. Setup +28.9 ps at SS, hold +5.5 ps, port skew 21.4 ps, IR drop 1.64% (VDD) and 1.66% (VSS),
124.9 mW, line and branch coverage 99.8% and 98.65%, DRC with no marker beyond stock. The own checks
passed: ``scan_shift`` (39,263 scan flops on intact chains, 5,404 shift cycles), ``scan_inputs``,
``four_state`` and ``layout_checks`` (all 2,748 tile-to-tile nets straight). Flat timing met setup and
hold in every path class (worst setup +28.9 ps, worst hold +2.7 ps inside a tile at FF) and failed on
the skew::

    func slow    35711   386.8   543.5   496.0   156.7    36.1    30.8    73.1   217.6  FAIL
                earliest u_reset/core_rst_n$_DFF_P_/CLK
    func fast    35711   235.7   374.2   327.7   138.5    24.5    41.9    62.9   141.3  FAIL
                earliest u_reset/core_rst_n$_DFF_P_/CLK

The core reset register, clocked two tree levels early in the flow of ``0422952``, is the earliest core
flop by 71 ps at SS; without it the span is 85.6 ps at SS and 96.6 ps at FF. The flow of ``ebdfee7``
takes that register to at most 30 ps early, and top 16 read 92.2 and 90.1 ps (run record *Top clock
tree: register slew and skew*).

Run 5: top 15 against the emptied pending list
----------------------------------------------

The same layout was signed off again with ``signoff/pending`` emptied, as it is from ``4a7133b`` on
(``signoff run -j 14 signoff/rtf_top.toml -D variant=base --out build/signoff/rtf_top_pending_empty``
in the release clone, with its ``signoff/pending`` emptied by hand; 40 minutes)::

    PASS  slack        39 of 39 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 523 s
    PASS  lvs          7 of 7 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 2367 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is the first top layout that the sign-off passes. It is not signed off as the block: flat timing on
it fails the skew limit (156.7 ps, run 4 above), which the project's own check measures, and its flow
(``0422952``) is not that of this commit.

Run 6: the second one-command run (top 18)
------------------------------------------

``make signoff NUM_CORES=10`` was run again as one command, in a new clone of ``917230c`` with
``build/`` empty (started 01:46, ended 06:03 UTC, exit status 2). It built the tile (tile 12, tile whole
run 8, SIGNOFF PASS, the same netlist and views as tile whole run 7) and then the top on the tile's views
(top 18). Global routing left no overflow; detailed routing took 54.5 minutes on 10 threads, 5 passes
(8,721, 743, 374, 3, 0). The top's sign-off (top whole run 6, signoff 1.6d, ``--record``, 47 minutes)
ran beside the own checks, and ``make flat_timing`` came last::

    PASS  slack        39 of 39 items passed, 148 s
    PASS  bench        16 of 16 items passed, 475 s
    FAIL  clocks       13 of 16 items passed, 500 s
            fail port_skew/func/SS/clk: 0.074062 ns (at most 0.05), gen_lane[2].u_lane/u_fill/word[22]$_DFF_P_/CLK at 0.5453, mean 0.4713; 1 of 168 port registers over
            fail port_skew/func/TT/clk: 0.061695 ns (at most 0.05), gen_lane[2].u_lane/u_fill/word[22]$_DFF_P_/CLK at 0.4135, mean 0.3518; 1 of 168 port registers over
            fail port_skew/func/FF/clk: 0.053925 ns (at most 0.05), gen_lane[2].u_lane/u_fill/word[22]$_DFF_P_/CLK at 0.338, mean 0.284; 1 of 168 port registers over
    PASS  routing      6 of 6 items passed, 683 s
    PASS  lvs          7 of 7 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 2846 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=4493.4 wire_length_um=2.006e+05 power_mw=124.7 period_ns=1 setup_slack_ns=0.019377 hold_slack_ns=0.002309 ...
    SIGNOFF FAIL rtf_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +19.4 ps at SS (``trk_tready`` into the output register, a port path),
hold +2.3 ps at FF (``stub_data[5]`` into the fill register), worst register clock slew 30.9 ps at TT,
IR drop 1.62% (VDD) and 1.65% (VSS), 124.7 mW, DRC with no marker beyond stock, LVS clean, bench,
coverage (99.8% of lines, 98.65% of branches), mutants and gate-level simulation. The own checks
``scan_shift`` (39,263 scan flops on intact chains), ``scan_inputs``, ``four_state`` and
``layout_checks`` (2,748 of 2,748 tile-to-tile nets straight) passed. Flat timing met setup and hold in
every path class (worst setup +19.4 ps, worst hold +2.1 ps at FF on the same port path as the sign-off's)
and failed on the skew at FF::

    func slow    35711   449.8   545.3   494.3    95.5    36.1    36.6     6.0   217.7  pass
                earliest u_reset/core_rst_n$_DFF_P_/CLK
                latest   gen_lane[2].u_lane/u_fill/word[22]$_DFF_P_/CLK
    func fast    35711   271.5   376.1   327.0   104.6    24.5    45.6    25.1   141.3  FAIL
                earliest gen_column[2].u_column/gen_queue[1].u_queue/entry[0][0]$_DFFE_PP_/CLK
                latest   u_tile_c3_r1/g_row[1].g_column[2].u_cell/search_sum[3]$_SDFF_PP0_/CLK

Two causes, both in the top's clock tree (run record *Top clock tree: register slew and skew*, Top 18):

- The port register ``gen_lane[2].u_lane/u_fill/word[22]`` hung on a leaf 7 um further than the nearest
  one, with 82.8 ps of clock slew at the estimate, and the slew guard of ``64c7b03`` put a buffer beside
  it on the same long wire. Its edge was sharp (16.3 ps), but the buffer's delay came on top of the
  wire's: the register was clocked 74.1 ps after the mean of the port registers at SS.
- The tiles' flops spread 89.5 ps at SS and 79.5 ps at FF by themselves. The top's registers, aligned to
  the tiles at SS with an edge of 40 ps, sat at the early end of that span at SS and 25.1 ps before it at
  FF, since the top's tree shortens more from SS to FF than the tiles' insertion does.

The flow now answers both (a driver of its own at the leaf level for a slow or late register clock pin,
and one more delay buffer at the root of the register tree). On top 18's placement (tops 19 to 21)
the estimate at global routing put the skew near 90 ps at both corners, and top 21, routed in a working
clone, read port skew 23.6 ps and register clock slew 27.7 ps (``--only parasitics,clocks``, PASS) and
flat skew 88.0 ps at SS and 92.4 ps at FF (FLAT TIMING PASS). The one command has not been run on them.

Run 7: the third one-command run (top 22)
-----------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``abb4492`` with ``build/`` empty
(started 07:48, ended 11:44 UTC on 2026-12-26, exit status 2). It built the tile (tile 13, tile whole
run 9, SIGNOFF PASS, the netlist and views of tile 12) and then the top on the tile's views with the
clock tree of ``957b5e6`` (top 22). Global routing left no overflow; detailed routing took 54.3 minutes
on 10 threads, 5 passes (8,845, 732, 351, 12, 0). The top's sign-off (top whole run 7, signoff 1.6d,
``--record``, 38 minutes) ran beside the own checks, and ``make flat_timing`` came last::

    FAIL  electrical   11 of 13 items passed, 131 s
            fail slew/func/SS: 2 pins over; worst u_ring_pass/_55_/Y 0.3482 ns (at most 0.32), u_ring_pass/_59_/Y 0.3425 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst u_ring_pass/_55_/Y 0.3482 ns (at most 0.32), u_ring_pass/_59_/Y 0.3425 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 134 s
    PASS  clocks       16 of 16 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 939 s
    PASS  drc          3 of 3 items passed, 2254 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL rtf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +11.8 ps at SS (``trk_tready`` into the output register), hold +7.7
ps at FF, port skew 15.5 ps, register clock slew 29.0 ps at TT, IR drop 1.66%, 124.8 mW, DRC with no
marker beyond stock, LVS clean, bench, coverage (99.8% of lines, 98.65% of branches), mutants and
gate-level simulation. The own checks passed: ``scan_shift`` (39,263 scan flops on intact chains),
``scan_inputs``, ``four_state`` and ``layout_checks`` (2,748 of 2,748 tile-to-tile nets straight). Flat
timing passed, with the skew inside the limit at both corners for the first time in a one-command run::

    func slow    35711   508.1   599.3   547.7    91.2    36.1    37.4     0.0   219.4  pass
    func fast    35711   314.9   400.6   349.2    85.6    24.5    48.4     3.1   142.0  pass
    FLAT TIMING PASS in 219 s

Its worst setup is +11.8 ps (the same port path) and its worst hold +1.5 ps at FF inside a tile
(``u_tile_c0_r1``, a scan-input path); top 18 read +2.1 ps there.

The two inverters of the ring pass (``u_ring_pass``, at the strip's east end beside the notch) drive
``pass_data[14]`` and ``pass_data[10]`` down the east margin to the ring inputs of ``u_tile_c3_r1``. The
flow's own extraction of top 22 reads the same slews (348.2 and 342.5 ps at SS); top 21, the same flow on
top 18's placement routed at 14 threads, had them under the limit. The main run's repair sizes these
gates against the estimate at global routing, and the routed wires came out slower. That is the class
of miss that the scripted ECO stage exists for: the stage now runs ``repair_design`` against the
Liberty limits less 10% ahead of its timing repair, and ``make signoff`` signs off the top's ECO
variant (Run 8).

Run 8: the top's ECO variant (top 22), signed off
-------------------------------------------------

Commit ``b1d7c2e`` gave the ECO stage its slew repair and made ``make signoff`` sign off the top's ECO
variant. In the clone of Run 7, ``make top_eco NUM_CORES=10`` took the ECO on top 22 (12:01 to 12:30
UTC; run record *Scripted ECO on the routed tile*, The ECO on top 22), and ``make signoff
NUM_CORES=10`` followed (12:30 to 13:09 UTC, exit status 0). It rebuilt nothing, since no input of the
built stages had changed by content: the tile's sign-off (tile whole run 9) stood, and the top's
sign-off (top whole run 8, signoff 1.6d, ``--record``, 36 minutes) ran beside the own checks on the ECO
variant, with ``make flat_timing`` last::

    PASS  electrical   13 of 13 items passed, 103 s
    PASS  slack        39 of 39 items passed, 109 s
    PASS  clocks       16 of 16 items passed, 329 s
    PASS  lvs          7 of 7 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  drc          3 of 3 items passed, 2139 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=124.78 period_ns=1 setup_slack_ns=0.011236 hold_slack_ns=0.00771 ...
    SIGNOFF PASS rtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.2 ps at SS (``trk_tready`` into the output register), hold +7.7 ps at FF (inside
``u_counters``), port skew 15.4 ps at SS, register clock slew 29.0 ps at TT, IR drop 1.60% (VDD) and
1.66% (VSS), 124.8 mW, lines 99.8% and branches 98.65% covered. The worst slew of a driven pin is now
``u_ring_pass/_63_/Y`` at 319.3 ps at SS against 320 ps, a pass by 0.65 ps. The ECO's repair, which
reported 4 slew violations against its 10% margin and resized 3 cells, left that inverter as it was;
the repair sized from a load estimate without the wire (run record *Scripted ECO on the routed tile*,
Why the ECO on top 22 left ``u_ring_pass/_63_``).

The own checks on the ECO variant: ``scan_shift`` (SCAN PASS, 39,263 scan flops on intact chains, 5,404
shift cycles), ``scan_inputs`` (SCAN INPUTS PASS), ``four_state`` (FOUR-STATE PASS) and ``layout_checks``
(2,748 of 2,748 tile-to-tile nets straight, run record *Tile-to-tile nets on the routed top*). Flat
timing::

    func slow    35711   508.0   599.2   547.6    91.2    36.1    37.4     0.0   219.4  pass
    func fast    35711   315.0   400.5   349.2    85.5    24.5    48.4     3.1   142.0  pass
    FLAT TIMING PASS in 211 s

with worst setup +11.9 ps (the same port path) and worst hold +1.5 ps at FF inside a tile.

Both levels thus read SIGNOFF PASS with every own check passing. The two ``make signoff`` runs shared
one build: the first from an empty ``build/`` at ``abb4492``, the second at ``b1d7c2e``. One run from
an empty ``build/`` at ``b1d7c2e`` has not been made.

Run 9: the fourth one-command run (top 23)
------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``6ea1bfa`` with ``build/``
empty (started 13:30:53, ended 17:07:39 UTC on 2026-12-26, exit status 2). It built the tile (tile 14,
tile whole run 10, SIGNOFF PASS), the top on the tile's views (top 23), the top's ECO variant, and then
ran the top's sign-off on the ECO variant (top whole run 9, signoff 1.6d, ``--record``, 16:26 to 17:04
UTC) beside the own checks, with ``make flat_timing`` last. Global routing left no overflow and its log
is the third run's line for line; detailed routing took 40.5 minutes on 10 threads, 5 passes (8,845,
732, 351, 12, 0). The ECO stage found the same four slews over its target, resized the same three
cells, added none and rerouted 6 nets (16:01 to 16:23 UTC). The final netlists of the base and ECO
variants, the ECO variant's DEF and its SPEF (the date line aside) are those of top 22 and its ECO byte
for byte, so the layout judged here is the one that top whole run 8 judged::

    PASS  electrical   13 of 13 items passed, 143 s
    PASS  slack        39 of 39 items passed, 151 s
    PASS  clocks       16 of 16 items passed, 486 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  lvs          7 of 7 items passed, 865 s
    PASS  mutants      2 of 2 items passed, 960 s
    PASS  drc          3 of 3 items passed, 2212 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=124.78 period_ns=1 setup_slack_ns=0.011236 hold_slack_ns=0.00771 ...
    SIGNOFF PASS rtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures line is that of top whole run 8 item for item (setup +11.2 ps at SS, hold +7.7 ps at FF,
124.78 mW, 29,971 cells synthesized), and ``--record`` wrote the same rows to ``runs/signoff.csv``.
``scan_inputs`` (SCAN INPUTS PASS) and ``layout_checks`` (2,748 of 2,748 tile-to-tile nets straight on
the pin layer, utilization 52.9%) passed, and flat timing passed::

    func slow    35711   508.0   599.2   547.6    91.2    36.1    37.4     0.0   219.4  pass
    func fast    35711   315.0   400.5   349.2    85.5    24.5    48.4     3.1   142.0  pass
    FLAT TIMING PASS in 226 s

Two own checks did not run, and the command failed on them::

    make[1]: *** No rule to make target 'build/rtf_top/results/asap7/rtf_top/eco/6_final.v', needed by 'scan_shift'.
    make[1]: Target 'scan_shift' not remade because of errors.
    make[1]: Target 'four_state' not remade because of errors.
    make: *** [Makefile:365: signoff] Error 1

The recipe of ``make signoff`` built the top's ECO variant only as a prerequisite of the top's sign-off,
in the same ``make -j5`` as the own checks. ``scan_shift`` and ``four_state`` read the ECO variant's
netlist, which that make had no rule for and which did not exist yet. The runs before had never shown
it: in the third one-command run the ECO variant did not yet exist, and at ``b1d7c2e`` it had been
built before ``make signoff``. ``98de358`` builds the chosen variant in the recipe's first step, beside
the tile's sign-off, and declares each final netlist as written with its database. ``make -n signoff``
in a clone with ``build/`` empty reads the fault at ``6ea1bfa`` (exit 2, the same two lines) and none
at ``98de358`` (exit 0). ``make handoff`` followed the run at ``6ea1bfa`` and read HANDOFF PASS (run
record *Hand-off run*).

Run 10: the fixed recipe on the build of Run 9
----------------------------------------------

In the clone of Run 9, checked out at ``98de358``, ``make signoff NUM_CORES=10`` ran once more (17:15:00
to 17:55:15 UTC, exit status 0). No stage was rebuilt (``'build/rtf_top/results/asap7/rtf_top/eco/
6_final.gds' is up to date``), the tile's sign-off stood (tile whole run 10), and the top's sign-off
(top whole run 10, signoff 1.6d, ``--record``) ran on the same ECO variant beside all four own checks,
with flat timing last::

    PASS  electrical   13 of 13 items passed, 127 s
    PASS  slack        39 of 39 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 523 s
    PASS  drc          3 of 3 items passed, 2208 s
    figures: ... power_mw=124.78 period_ns=1 setup_slack_ns=0.011236 hold_slack_ns=0.00771 ...
    SIGNOFF PASS rtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    39263 scan flops in the design, 39263 on intact chains. 5404 shift cycles at 100 MHz, simulated in 973 s.
    SCAN PASS
    FOUR-STATE PASS
    SCAN INPUTS PASS: 4 scan inputs
    PASS tile-to-tile routes final: 2,748 of 2,748 straight on the pin layer within channel + 2.0 um, 0 faulty, 0 unrouted
    func slow    35711   508.0   599.2   547.6    91.2    36.1    37.4     0.0   219.4  pass
    func fast    35711   315.0   400.5   349.2    85.5    24.5    48.4     3.1   142.0  pass
    FLAT TIMING PASS in 195 s

Port skew 15.4 ps at SS, register clock slew 29.0 ps at TT, IR drop 1.66% on the worse rail, lines
99.8% and branches 98.65% covered, as in Runs 8 and 9. The two own checks that Run 9 could not start
pass on its layout. This is again a second ``make signoff`` on one build, as Run 8 was, and not the
one run from an empty ``build/`` that release 1.0 asks for.

The fifth one-command run (top 24): stopped on a pin order that changed
-----------------------------------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``d2cac48`` with ``build/`` empty
(started 18:14:05 UTC on 2026-12-26), as the run that release 1.0 asks for. The tile repeated tile 14
byte for byte and signed off (tile 15, tile whole run 11, SIGNOFF PASS; run record *Whole sign-off runs
of the tile*, Run 11). The top (top 24) did not repeat top 23. Its synthesis was the same, but its first
floorplan database differed, with a log that matched line for line; written out as DEF the two differed
only in the places of west-edge pins. The floorplan script sorted the port objects of each bus, and the
text of a port object is an address, so the bits came out in another order in this run than in the third
and fourth (which had matched each other by chance)::

    top 23  trk_tdata[41] trk_tdata[42] ... trk_tdata[35] ... ring_out_data[12] ring_out_data[1] ring_out_data[5] ...
    top 24  trk_tdata[0] trk_tdata[10] ... trk_tdata[6]   ... ring_out_data[9] ring_out_data[6] ring_out_data[1] ...

Global placement then differed from its first iteration, and so did the clock tree. The register tree of
``clk`` came out with its pins further spread, and the step that gives a late or slow register clock pin
a driver of its own (``post_cts.tcl``, SHARP CLOCK EDGES), which had acted on 0 or 1 pins in every top
before, acted on 250::

    clk: tile pins 343.9 ps, tile insertion 177.0 ps, registers 567.2 ps after 8 delay buffers
    gen_column[0].u_column/gen_queue[0].u_queue/_812_/CLK: clock slew 24.4 ps and arrival 608.7 ps at the estimate on clknet_leaf_292_clk; 19.4 ps and 584.1 ps with clock_pin_buf_0, a copy of clkbuf_leaf_291_clk fed as it (2.2 um away)
    ...
    Register clock pins given a driver of their own: 250

Each copy is fed from the input net of a leaf buffer, so every copy on one net made the next pin on it
later: with its driver, each of the 250 pins read between 546 and 819 ps against the tree's mean of
567 ps. Repair after the tree found 1,704 hold violations and inserted 5 buffers, and repair after
global routing met the rest on scan inputs and stopped::

    [INFO RSZ-0046] Found 519 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -192.101 | -15894.296 | gen_column[1].u_column/gen_queue[3].u_queue/_812_/SI
        final |       0 |       4 |            0 |    +0.1% | -182.294 | -3705.410 | gen_lane[1].u_lane/u_fill/held[1]$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4 hold buffers.

The clock-tree stage took 37 minutes against 6 in the fourth run. The run was stopped at 20:50 UTC in
the top's detailed routing, since a top with 182.3 ps of hold missing after global routing could not
be signed off, and its layout would not have been the one a later run builds.

Two probes settled the cause, each in a clone of ``d2cac48`` on copies of the fifth run's build (its
tile reused, the top built again from synthesis), at 10 threads:

- With the west pins written into the floorplan script in top 23's order, global placement, the resized
  and the detailed placement, and the clock-tree database were top 23's byte for byte (``3_3_place_gp``
  ``1cc94f5``, ``3_5_place_dp`` ``55194d2``, ``4_1_cts`` ``0441821``, the flow's own hashes), and the
  log read ``Register clock pins given a driver of their own: 0`` and 846 hold violations with 773
  buffers, as in top 23. The pin order was the only difference. The probe was stopped in global routing.
- With the pins sorted by name (each bus in bit order, bit 0 northmost), the flow built top 25 (below).

``98112c7`` sorts the names, and adds a guard to the clock-pin step: more than ``CLOCK_PIN_MAX`` (8)
pins over the thresholds stops the flow, since that is the register tree's spread and not a pin at the
end of a long wire. On the fifth run's placement, in its clone, the guarded stage stopped after 6
minutes::

    Error: cts.tcl, 90 250 register clock pins stand over 60 ps of slew or 35 ps after their clock's mean arrival, more than CLOCK_PIN_MAX (8): the register tree has spread, which drivers at its leaves do not mend. Latest: gen_lane[1].u_lane/u_fill/count[5]$_SDFFE_PP0P_/CLK 619.9 ps, ...
    make: *** [Makefile:266: build/rtf_top/results/asap7/rtf_top/base/4_cts.odb] Error 2

Run 11: top 25, the west pins in bit order
------------------------------------------

Top 25 is the flow of ``98112c7`` (the west pins sorted by name; the clock-pin guard, which did not
fire, added after the run) on the fifth one-command run's tile (tile 15, tile whole run 11). It was
built in a working clone of ``d2cac48`` holding the new floorplan script, on a copy of the fifth run's
build, by ``make build/rtf_top/results/asap7/rtf_top/base/5_1_grt.odb NUM_CORES=10`` (20:51 to 21:17
UTC, the top's synthesis repeated and the tile untouched) and then ``make signoff NUM_CORES=10`` (21:17
to 23:06 UTC, exit status 0), which skipped the tile's sign-off, routed the top, took its ECO and ran
the top's sign-off (top whole run 11, signoff 1.6d, ``--record``) beside the own checks, with flat
timing last. It is not a one-command run from an empty ``build/``.

The tree came out as in tops 22 and 23: no register clock pin needed a driver of its own, and repair
after it found 831 hold violations and inserted 757 buffers::

    clk: tile pins 331.1 ps, tile insertion 177.0 ps, registers 563.2 ps after 9 delay buffers
    ring_clk: tile pins 373.6 ps, tile insertion 124.4 ps, registers 491.3 ps after 13 delay buffers
    Register clock pins given a driver of their own: 0

Global routing left no overflow (wire 243,785 um against top 23's 242,769 um), and repair after it fixed
38 setup and 52 hold endpoints. Detailed routing took 43.5 minutes on 10 threads, 7 passes (9,082, 705,
334, 10, 3, 3, 0). The ECO found no slew, capacitance or setup violation, put hold buffers on 2
endpoints and rerouted 4 nets in 2 passes (9, then 0), 22 minutes. The sign-off::

    PASS  electrical   13 of 13 items passed, 96 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 355 s
    PASS  ir           2 of 2 items passed, 565 s
    PASS  lvs          7 of 7 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 763 s
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=124.81 period_ns=1 setup_slack_ns=0.018667 hold_slack_ns=0.006285 ...
    SIGNOFF PASS rtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    39263 scan flops in the design, 39263 on intact chains. 5404 shift cycles at 100 MHz, simulated in 848 s.
    SCAN PASS
    FOUR-STATE PASS
    SCAN INPUTS PASS: 4 scan inputs
    PASS tile-to-tile routes final: 2,748 of 2,748 straight on the pin layer within channel + 2.0 um, 0 faulty, 0 unrouted
    PASS utilization rtf_top final 52.8% (placed 50.9%), target 52%, accepted from 50.0 to 58.0%
    func slow    35711   445.9   528.8   488.6    83.0    36.1    29.5     0.0   217.6  pass
    func fast    35711   288.1   362.9   321.8    74.8    24.5    40.1     0.5   141.3  pass
    FLAT TIMING PASS in 195 s

Against top 23's ECO variant (Runs 9 and 10):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 23 ECO
     - Top 25 ECO
   * - setup at SS (sign-off)
     - +11.2 ps, ``trk_tready``
     - +18.7 ps, ``trk_tready`` to ``u_output/tdata[21]``
   * - hold at FF (sign-off)
     - +7.7 ps, inside ``u_counters``
     - +6.3 ps, ``gen_lane[1].u_lane/u_fill/ready`` to ``word_valid``
   * - worst data slew at SS
     - 319.3 ps (``u_ring_pass/_63_``) against 320
     - 259.7 ps (``gen_receiver[0].u_receiver/beat_data[52]``) against 320
   * - port skew at SS
     - 15.4 ps
     - 13.8 ps
   * - IR drop, worse rail
     - 1.66%
     - 1.67% (VSS; VDD 1.61%)
   * - power
     - 124.78 mW
     - 124.81 mW
   * - skew over core flops, SS / FF (flat)
     - 91.2 / 85.5 ps
     - 83.0 / 74.8 ps
   * - tile clock pins, SS / FF (flat)
     - 37.4 / 48.4 ps
     - 29.5 / 40.1 ps
   * - tile insertion at SS (flat)
     - 219.4 ps
     - 217.6 ps
   * - worst flat hold, FF
     - +1.5 ps inside a tile
     - +2.7 ps inside a tile
   * - worst flat setup, SS
     - +11.9 ps (top)
     - +16.5 ps (``u_reset/core_rst_n`` to ``u_tile_c1_r1``)
   * - cells after repair; hold buffers
     - 32,096; 2.01% of cell area
     - 32,072; 1.93% (811 hold buffers, 81 other delay cells)

The ring-pass inverter that top 23 passed by 0.65 ps is no longer the worst slew; every margin but the
top's hold (6.3 ps against 7.7) is wider. The layout is a different one from top 23's, with the bus bits
in order, so the hand-off of ``6ea1bfa`` (top 23) does not describe it and no hand-off was taken from
this clone, whose flow files were not those of one commit. Release 1.0 waits for one ``make signoff``
of ``98112c7`` or later from an empty ``build/``, which should build top 25 again.

Run 12: the sixth one-command run (top 26), release 1.0
-------------------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``c8f3181`` with ``build/``
empty (started 23:46:16 UTC on 2026-12-26, ended 03:38:43 UTC on 2026-12-27, exit status 0), and
``make handoff NUM_CORES=10`` followed in the same clone (to 03:40:29 UTC, exit status 0, HANDOFF PASS;
run record *Hand-off run*). The flow is that of ``98112c7`` (west pins by name, the clock-pin guard),
with only records committed since. The command built the tile (tile 16, tile whole run 12, SIGNOFF
PASS), the top on the tile's views (top 26), the top's ECO variant, and ran the top's sign-off on the
ECO variant (top whole run 12, signoff 1.6d, ``--record``, about 02:55 to 03:35 UTC) beside the own
checks, with flat timing last.

Top 26 is top 25 rebuilt. Each stage of the top, synthesis to global routing, wrote the database of
top 25's stage byte for byte (the stage table's hashes: ``1_synth`` d445ed5, ``2_1_floorplan``
41525e4, ``3_3_place_gp`` 7e0c2b7, ``3_5_place_dp`` 1e5047f, ``4_1_cts`` fb93657, ``5_1_grt``
d285de0), and so did detailed routing (``5_route.odb``) and the ECO (final DEF and netlist). The tree
needed no extra register drivers, so the guard stayed quiet::

    clk: tile pins 331.1 ps, tile insertion 177.0 ps, registers 563.2 ps after 9 delay buffers
    ring_clk: tile pins 373.6 ps, tile insertion 124.4 ps, registers 491.3 ps after 13 delay buffers
    Register clock pins given a driver of their own: 0

Global routing left no overflow. Detailed routing took 44.7 minutes on 10 threads, 7 passes (9,082, 705,
334, 10, 3, 3, 0), the counts of top 25. The ECO put hold buffers on 2 endpoints and rerouted 4 nets in
2 passes (9, then 0), to 02:52 UTC::

    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0920] ECO: 2 cells added (HB4xp67_ASAP7_75t_R 2), 4 nets rerouted.

The sign-off::

    PASS  electrical   13 of 13 items passed, 110 s
    PASS  slack        39 of 39 items passed, 113 s
    PASS  clocks       16 of 16 items passed, 483 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 863 s
    PASS  lvs          7 of 7 items passed, 871 s
    PASS  drc          3 of 3 items passed, 2363 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=124.81 period_ns=1 setup_slack_ns=0.018667 hold_slack_ns=0.006285 ...
    SIGNOFF PASS rtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of the report equals top whole run 11's but the bench's simulation time (45.8 s against
34.8 s), and ``--record`` left ``runs/signoff.csv`` unchanged. The own checks passed::

    39263 scan flops in the design, 39263 on intact chains. 5404 shift cycles at 100 MHz, simulated in 1004 s.
    SCAN PASS
    FOUR-STATE PASS
    SCAN INPUTS PASS: 4 scan inputs
    PASS tile-to-tile routes final: 2,748 of 2,748 straight on the pin layer within channel + 2.0 um, 0 faulty, 0 unrouted
    PASS utilization rtf_top final 52.8% (placed 50.9%), target 52%, accepted from 50.0 to 58.0%
    FLAT TIMING PASS in 213 s

Flat timing's summary is top 25's line for line but its run time: setup +16.5 ps at SS
(``u_reset/core_rst_n`` to ``u_tile_c1_r1``), hold +2.7 ps at FF inside ``u_tile_c3_r1``, skew over the
35,711 core flops of ``clk`` 83.0 ps at SS and 74.8 ps at FF.

This run is release 1.0: both levels read SIGNOFF PASS and every own check passes, from one command on
an empty ``build/``, with the hand-off taken from its databases. What stays open is listed in *Cobia-RTF
integration notes*, What is not signed off: the thin margins (tile setup +0.7 ps, top hold +6.3 ps, flat
hold inside a tile +2.7 ps), the tile's insertion and clock-pin spread against the plan's shares, the
east-column ring-input slews that no check judges, and the ECO's repair sizing without wire.

After the run, ``scripts/ring_input_slew.tcl`` (a probe, not a check, since replaced by
``scripts/tile_input_slew.tcl``, which reads every tile pin) read the slew at the 136 ring
inputs of the eight tiles on top 26's ECO variant, with the release run's SS SPEF from the hand-off and
the tile's slow view. No limit applies to these pins, since the tile's view carries none; the probe
counts them against 300 ps::

    tile ring inputs: 136, over 300.0 ps: 21
      slew ps  tile pin                            drv ps  driver
       1931.2  u_tile_c3_r0/e_ring_data[11]         111.5  u_config/u_node/_235_/Y
       1815.1  u_tile_c3_r0/e_ring_data[9]          109.9  u_config/u_node/_237_/Y
       1319.0  u_tile_c3_r0/e_ring_data[13]         109.9  u_config/u_node/_233_/Y
        449.3  u_tile_c3_r0/e_ring_valid            171.7  u_config/u_node/_137_/Y
        372.7  u_tile_c3_r1/e_ring_data[7]          241.7  u_ring_pass/_62_/Y

The worst driver stands at x = 83.9 um in the ring node and its one load on the east edge of the array,
about 290 um away, so the slew is that of the wire. The 21 pins are all inputs of the east column. The
ring's timing is met at 100 MHz, and the weakness stays listed (*Cobia-RTF integration notes*, What is
not signed off); the fix is a repeater on each of these nets, which needs a new run of the top.

Run 13: release 1.1's top (top 27), FAIL on unused exceptions
--------------------------------------------------------------

``make signoff NUM_CORES=10`` was run in a working clone of the release-1.1 flow, whose ``[frozen]``
table then listed exceptions and no goals, on a copy of the release run's ``build/``, from 07:46:32 UTC
on 2026-12-27. Nothing of release 1.0 was
rebuilt. The tile's sign-off ran again (tile whole run 13, PASS), the tile's views of release 1.1 were
written from it and passed the model check, and the tile-input ECO built top 27 from top 26's final
ECO variant in three rounds (run record *Repeaters on the tile inputs*), to 09:19 UTC. Finish and GDS
followed, and the sign-off of ``signoff/rtf_top_r11.toml`` (signoff 1.6d, ``--record``, 09:22 to 10:04
UTC) failed on one item::

    FAIL  frozen       7 of 8 items passed, 180 s
            fail listed: 2 frozen.except names that match no change: repeater_*, FILLER_*
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rtf_top_r11 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The ``[frozen]`` table had listed the repeaters and the fill cells as exceptions, but the check counts
neither: added buffers are allowed by ``logic``, and ``placement`` counts only moved or removed cells of
the start, with fill left out. Every kept item read 0 changes, with 96 cells added and 139 nets
rerouted. The exceptions were taken out, the ECO's scope was bound by goals (no cell removed, resized or
moved, at most 150 cells added and 200 nets rerouted), and the sign-off was run again (Run 14). The own
checks and flat timing passed on top 27 in this run.

Run 14: release 1.1's top (top 27), signed off in a working clone
-----------------------------------------------------------------

``make signoff NUM_CORES=10`` was run again in the same clone, with the flow of ``8a50201`` (the
``[frozen]`` table without exceptions, the ECO's goals added), from 10:08:42 to 10:52:18 UTC, exit
status 0. Nothing was rebuilt: the tile's run, the views and top 27 were all current. The sign-off of
``signoff/rtf_top_r11.toml`` (signoff 1.6d, ``--record``) read::

    PASS  electrical   13 of 13 items passed, 120 s
    PASS  slack        39 of 39 items passed, 128 s
    PASS  frozen       7 of 7 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 460 s
    PASS  ir           2 of 2 items passed, 686 s
    PASS  lvs          7 of 7 items passed, 847 s
    PASS  drc          3 of 3 items passed, 2325 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rtf_top_r11: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +18.7 ps at SS (``trk_tready``), hold +7.1 ps at FF (inside ``gen_lane[1].u_lane/u_fill``), port
skew 11.0 ps on ``clk`` and 13.8 ps on ``ring_clk``, IR drop 1.61% (VDD) and 1.67% (VSS), 124.82 mW.
The electrical check now reaches the tile pins: the worst slew is 266.9 ps at
``u_tile_c3_r1/e_ring_valid`` against 319.8 ps. ``[frozen]`` read 0 changes to ports, pins, pin order,
outline, clock tree, placement and logic, and the goals 96 cells added, 0 removed, resized or moved,
139 nets rerouted. The figures equal run 13's, and ``runs/signoff.csv`` holds them under
``rtf_top_r11``. The own checks passed again::

    39263 scan flops in the design, 39263 on intact chains. 5404 shift cycles at 100 MHz, simulated in 946 s.
    SCAN PASS
    FOUR-STATE PASS
    SCAN INPUTS PASS: 4 scan inputs
    PASS tile-to-tile routes final: 2,748 of 2,748 straight on the pin layer within channel + 2.0 um, 0 faulty, 0 unrouted
    PASS utilization rtf_top final 52.9% (placed 50.9%), target 52%, accepted from 50.0 to 58.0%
    FLAT TIMING PASS in 307 s

Flat timing: setup +18.7 ps at SS (``trk_tready``; the core reset into ``u_tile_c1_r1`` +20.1 ps), hold
+2.7 ps at FF inside ``u_tile_c3_r1``, skew 83.0 ps at SS and 77.8 ps at FF, no slew or capacitance
violation in either mode (worst slew 296.2 ps at FF inside ``u_tile_c0_r0``).

This is release 1.1's top, signed off, but not yet from one command on an empty ``build/`` (Run 15).

Run 15: release 1.1's one-command run (top 29)
----------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``65e4fe0`` with ``build/``
empty (started 11:50:09 UTC on 2026-12-27, ended 17:59:03 UTC, exit status 0), and ``make handoff
NUM_CORES=10`` followed in the same clone (to 18:03:47 UTC, exit status 0, HANDOFF PASS; run record
*Hand-off run*, The hand-off of release 1.1). The command built the tile (tile 17, tile whole run 14,
SIGNOFF PASS) and release 1.0's top on its views (top 28) with its ECO variant, wrote the tile's views
of release 1.1 and checked them, built release 1.1's top by the tile-input ECO (top 29), and ran the
sign-off of ``signoff/rtf_top_r11.toml`` beside the own checks, with flat timing last.

Top 28 is top 26 rebuilt. Each stage of the top, synthesis to global routing, wrote the database of
top 26's stage byte for byte (``1_synth`` d445ed5, ``2_1_floorplan`` 41525e4, ``3_3_place_gp``
7e0c2b7, ``3_5_place_dp`` 1e5047f, ``4_1_cts`` fb93657, ``5_1_grt`` d285de0), and so did detailed
routing (``5_route.odb``) and the ECO variant (final database, DEF and netlist). Detailed routing took
50.7 minutes on 10 threads, 7 passes (9,082, 705, 334, 10, 3, 3, 0), the counts of top 26. The ECO of
release 1.0 put hold buffers on 2 endpoints and rerouted 4 nets, to 15:38 UTC::

    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0920] ECO: 2 cells added (HB4xp67_ASAP7_75t_R 2), 4 nets rerouted.

The tile's views of release 1.1 had been written from tile whole run 14 by then (VIEWS PASS and MODEL
CHECK PASS, 14:03 UTC), equal byte for byte to those of the working clone.

The tile-input ECO on top 28's ECO variant took three rounds, from 15:41 to 17:06 UTC, and finish and
GDS followed to 17:10 UTC. Its rounds repeated those of top 27 line for line::

    [INFO FLW-0934] ECO round 1: 30 tile inputs over their limit less 10%.
    [INFO FLW-0932] ECO: 92 repeaters, placed at most 1.24 um from their corridor points.
    [INFO FLW-0933] ECO: 92 cells added, 122 nets rerouted.
    [INFO FLW-0934] ECO round 2: 3 tile inputs over their limit less 10%.
    [INFO FLW-0933] ECO: 3 cells added, 6 nets rerouted.
    [INFO FLW-0934] ECO round 3: 1 tile inputs over their limit less 10%.
    [INFO FLW-0933] ECO: 1 cells added, 2 nets rerouted.
    [INFO FLW-0935] ECO round 3: 0 tile inputs still over:

Top 29's final database, DEF and netlist are top 27's byte for byte. Its SPEF differs from top 27's
in the date line, and its GDS was not compared beyond its hash, which differs.

The sign-off (signoff 1.6d, ``--record``, about 43 minutes, to 17:54:09 UTC)::

    PASS  electrical   13 of 13 items passed, 161 s
    PASS  slack        39 of 39 items passed, 170 s
    PASS  frozen       7 of 7 items passed, 229 s
    PASS  clocks       16 of 16 items passed, 596 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  lvs          7 of 7 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 2616 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=124.82 period_ns=1 setup_slack_ns=0.018743 hold_slack_ns=0.007113 ...
    SIGNOFF PASS rtf_top_r11: 30 passed; not applicable: antenna, rebuilt, faults, record

Every item and figure of the report equals Run 14's but the run times, the bench's simulation time
(52.8 s against 40.4 s), the run folder in its paths and the hashes of the two GDS files: setup +18.7 ps at SS (``trk_tready``),
hold +7.1 ps at FF, port skew 11.0 ps on ``clk`` and 13.8 ps on ``ring_clk``, IR drop 1.61% (VDD) and
1.67% (VSS), 124.82 mW, the worst tile input 266.9 ps at ``u_tile_c3_r1/e_ring_valid`` against
319.8 ps. ``[frozen]`` read 0 changes to ports, pins, pin order, outline, clock tree, placement and
logic, and the goals 96 cells added, 0 removed, resized or moved, 139 nets rerouted.

The own checks passed::

    39263 scan flops in the design, 39263 on intact chains. 5404 shift cycles at 100 MHz, simulated in 1043 s.
    SCAN PASS
    FOUR-STATE PASS
    SCAN INPUTS PASS: 4 scan inputs
    PASS tile-to-tile routes final: 2,748 of 2,748 straight on the pin layer within channel + 2.0 um, 0 faulty, 0 unrouted
    PASS utilization rtf_top final 52.9% (placed 50.9%), target 52%, accepted from 50.0 to 58.0%
    FLAT TIMING PASS in 286 s

Flat timing's summary is Run 14's line for line but its run time: setup +18.7 ps at SS
(``trk_tready``), hold +2.7 ps at FF inside ``u_tile_c3_r1``, skew over the 35,711 core flops of
``clk`` 83.0 ps at SS and 77.8 ps at FF, and no slew or capacitance violation in either mode (worst slew
296.2 ps at FF inside ``u_tile_c0_r0/u_result_hop``).

This run is release 1.1: both levels read SIGNOFF PASS, the top's ``[frozen]`` check included, and every
own check passes, flat timing with its slew and capacitance check among them, from one command on an
empty ``build/``, with the hand-off taken from its databases. What stays open is listed in *Cobia-RTF
integration notes*, What is not signed off.
