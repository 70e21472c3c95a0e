Scripted ECO on the routed tile
===============================

The ECO stage (``flow/lib/eco.tcl``, ``make tile_eco``) mends the last setup and hold misses on the
routed tile in a flow variant of its own. It times the routed database, runs ``repair_timing`` with
``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, legalises the new cells with every old cell locked,
takes the wires off the nets whose cells are new, moved or resized, and routes those nets again. Fill,
the final report and the GDS follow as in the main run, and ``TILE_VARIANT=eco`` makes the sign-off
read the result.

Until this change the stage had never produced a routed database. On tile 9 with a 15 ps hold margin
it added 110 hold buffers, took the wires off 571 nets, and its detailed routing stood at 529,751
violations 70% into the first pass, where the main run's own first pass, routing every net, had left
10,061.

Cause
-----

The script extracted parasitics on the routed database before anything else, and
``extract_parasitics`` rewrites the wires it measures (``odb::orderWires``, which also drops the
router's patches). We measured it on tile 9's ``5_route.odb`` in two fresh sessions:

.. list-table:: Tile 9, ``5_route.odb``
   :header-rows: 1

   * - Figure
     - As routed
     - After ``extract_parasitics``
   * - Entries in the nets' wires
     - 1,429,531
     - 263,743
   * - Markers of a bare ``drt::check_drc``
     - 386
     - 70,231 in the report, six rules of them cut off at 10,000

A bare check also marks the edges of its own tiles, and this route had passed the sign-off's routing
check. The router then read every net as routed on damaged wires. It also wrote its own output after a
second extraction, so even a clean route would have reached the GDS damaged.

The other questions about the router had plain answers:

- ``5_route.odb`` keeps the global-routing guides of all 33,444 routed nets (293,525 guides), so
  untouched nets need nothing, and ``global_route -end_incremental`` gives the rewired nets new
  ones.
- A net with wires is read as routed, and the router's first three passes, normally full rip-up
  passes, then route only the nets without wires. The command has no start-iteration option.
- For this kit the stock stage passes only ``-droute_end_iter 64``, ``-verbose 1`` and a report
  step. No seed or via-in-pin layers are set, and the layer range comes from ``set_routing_layers``
  in the database (``-bottom_routing_layer`` is refused).
- ``remove_fillers`` deletes the filler instances only, and ``filler_placement`` fills the gaps
  again. Neither touches a wire.

With the input timed from a SPEF (run 1 below) the first pass left 609 violations and the second
529, and the third stopped with DRT-1231 on the SE pin of
``g_row[2].g_column[1].u_cell/search_sum[7]$_SDFF_PP0_``, whose net the ECO had not touched. Run 2
showed what held the count: 525 of the 546 markers after its second pass were Metal Spacing at M1 and
M2 between clock nets and the rails or their neighbours. The tree's 206 nets carry rules of double
spacing from the clock-tree builder (36 nm on M2), which their wires, read back from the database,
break in places that the main run accepted. The first passes may not move those wires.

Fix
---

- The input is timed from ``6_final.spef``, which the main run's final report extracted from the same
  database after writing it. Make copies it as ``5_eco_in.spef``, and the ECO writes ``5_route.odb``
  before it extracts the result.
- The clock tree's rule is lifted for the detailed route and restored after it. The sign-off's
  routing check holds such nets to the LEF's spacing.
- The route is the stock ``detailed_route``, and the stage fails if nets stay unrouted or violations
  remain.
- ``ECO_SETUP_MARGIN`` now defaults to 5 ps (see *Sign-off check*).

Two further steps were tried in run 2 and dropped, because runs 3 and 4 showed that they made the
route worse. They were a one-site padding for the new cells while legalising, and rewiring every
signal net with a wire on M1 or M2 within one M2 pitch of a new cell (156 more nets). Runs 3 and 4 used ``-single_step_dr`` and ``drt::step_dr`` to
follow one incremental pass with the repair passes. That saved four minutes, but with the rule lifted
the stock schedule needs only four passes, so the plain command was kept.

Demonstration
-------------

``make tile_eco NUM_CORES=6 ECO_HOLD_MARGIN=14`` on tile 9, six threads. The flow itself repaired
hold with a 14 ps margin on estimated parasitics, and 62 endpoints read under 14 ps on the extracted
database. Timing below is the ECO's own (OpenRCX, SS for setup, FF for hold).

.. list-table:: Run 6, tile 9 before and after the ECO
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, SS
     - +4.79 ps
     - +6.12 ps
   * - Hold WNS, FF
     - +9.92 ps
     - +10.47 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold endpoints under 14 ps
     - 62
     - 8
   * - Cells
     -
     - 52 HB4xp67_ASAP7_75t_R added, ``hold6181`` changed to BUFx4_ASAP7_75t_SL
   * - Nets rewired by the ECO
     -
     - 106, of them 52 new
   * - Other nets whose wires changed
     -
     - 10 of 33,390
   * - Signal wire length
     - 144,565 um
     - 144,618 um
   * - Vias
     - 322,324
     - 322,584
   * - Router violations after each pass
     -
     - 76, 5, 5, 0
   * - Time on six threads
     -
     - 18 minutes for the ECO step (pin access 4.0, passes 6.1, 6.1, 0.2 and 0.2), 22.5 for
       ``make tile_eco`` with fill, final report and GDS

The tools' own lines for the demonstration:

.. code-block:: text

   [INFO FLW-0920] ECO: 52 cells added (HB4xp67_ASAP7_75t_R 52), 106 nets rerouted.
   [INFO DRT-0267] cpu time = 00:23:41, elapsed time = 00:03:58, memory = 1757.90 (MB), peak = 1757.91 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Took 1014 seconds: detailed_route -output_drc .../5_eco_drc.rpt -drc_report_iter_step 1 -verbose 1

Of the 33,444 nets that existed before, 33,380 keep exactly the shapes they had (compared shape by
shape), 54 lost their wires to the ECO and were routed again, and 10 were moved by the repair passes.
``repair_timing`` reported 22 hold buffers (RSZ-0032) for the 52 new cells, and could not lift the
worst endpoint, ``u_border/south_in[32]``, to the margin (RSZ-0064).

Sign-off check
--------------

We ran ``signoff run signoff/rtf_tile.toml -D variant=eco --only
placement,routing,antenna,drc,lvs,slack -j 4`` (signoff 1.6d) on runs 5 and 6, each with its own
output folder. On run 6 placement, routing, LVS, slack and DRC passed, and antenna does not apply to
this kit (SIGNOFF PARTIAL, 13 minutes).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Tile 9, whole sign-off run
     - Run 6
   * - Setup slack
     - +3.4 ps
     - +4.7 ps
   * - Hold slack
     - +9.9 ps
     - +11.6 ps
   * - Wire length
     - 144,566 um
     - 144,618 um
   * - DRC markers in the rules that stock blocks break too (not judged)
     - 12,897
     - 12,895

The routing check notes that it holds the clock nets to the LEF's spacing, not to their rule. The DRC
deck ran on 36 of the die's 81 windows.

On run 5 all but slack passed. Setup missed by 0.3 ps from ``e_res_data[46]``, an input hop where
``repair_timing`` had put a third hold buffer (``hold8424``). It timed that path at +4.2 ps, without
extracted wires for the nets it had just made, while the ECO's extraction read +1.1 ps and sign-off
-0.3 ps. A 2 ps margin let the same buffer in, and with 5 ps the repair instead swapped
``hold6181`` to a faster buffer and left the hop alone.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Nets rewired
     - Violations after each pass
     - Result
   * - tile ECO 2
     - extraction first, 15 ps hold margin
     - 571
     - 529,751 at 70% of pass 0
     - stopped
   * - 1
     - SPEF input, 14 ps
     - 108
     - 609, 529
     - DRT-1231 in pass 2, stopped in the retry
   * - 2
     - run 1 with padding and rewired neighbours
     - 264
     - 1,309, 546
     - DRT-1231 in pass 2, stopped
   * - 3
     - run 2 with the clock rule lifted, single steps
     - 264
     - 731, 270, 2, 2, 0
     - routed, 25 minutes, setup +1.1 ps
   * - 4
     - run 3 without padding and neighbours
     - 108
     - 77, 0
     - routed, 14 minutes, setup +2.4 ps
   * - 5
     - run 4 with the stock passes
     - 108
     - 77, 5, 5, 0
     - routed, 20 minutes, setup +1.1 ps, sign-off setup -0.3 ps
   * - 6
     - run 5 with 5 ps of setup margin (the demonstration)
     - 106
     - 76, 5, 5, 0
     - routed, 18 minutes, setup +6.1 ps, sign-off checks passed

Runs 1 to 4 ran the ECO step alone in scratch variants, and runs 5 and 6 ran ``make tile_eco``. Run 6
was repeated after the script's comments had been revised, with the same router counts, slack and
sign-off figures. A
first pass took 6 to 20 minutes, depending on what else ran on the machine, and pin access took 3.3
to 4.7 minutes before it.

The top
-------

The top's ECO runs the same script (``make top_eco``), and the Makefile copies its ``6_final.spef``
in the same way. It was not run, and it will differ in these points:

- The top's route of the clean rebuild ends with two router markers, a short on M6 in the west margin
  that stands in ``signoff/pending``. The ECO stops on any violation left, so it will stop on that
  short until the route is clean, and its repair passes will work on it meanwhile.
- Every incremental pass sweeps the whole die. The top's first pass took 17 minutes (130 minutes of
  CPU time), so a pass of its ECO will take over 20 minutes on six threads.
- Hold at the SRAM pins and across the tile edges is timed against the tiles' Liberty views. Flat
  timing read hold inside a tile 4 to 6 ps worse than alone, so ``scripts/flat_timing`` must follow.
- The SRAMs' pins all lie on one edge and need about 50 ps of hold at every corner, so hold cells
  gather there. Whether the router still reaches those pins after an ECO was not tried.
- ``$(TOP_ECO)/5_route.odb`` depends on ``flow/lib/eco.tcl`` only, so a new margin does not rerun it.

Not checked
-----------

- Why DRT-1231 struck an untouched pin in the third pass. It did not recur once the rule was lifted,
  and the stage has no retry for it.
- New wires beside the clock tree keep the LEF's spacing to it, not the tree's double spacing.
- The rest of the sign-off (function, logic, power, IR, clocks, electrical) was not run on the ECO
  variant.
- The top's ECO was not run at the time; it ran later on top 22 (section The ECO on top 22).

The ECO on top 22
-----------------

Top 22, the top of the third one-command run (``abb4492``), failed its sign-off on the slew of two
ring-pass inverters at SS (run record *Whole sign-off run of the top*, Run 7). The stage gained a slew
and capacitance repair for that (``b1d7c2e``): ``repair_design -slew_margin 10 -cap_margin 10`` ahead
of the timing repair, and ``make signoff`` now signs off the top's ECO variant. The stage was run on
top 22's routed database in the clone of the one-command run (``make top_eco NUM_CORES=10``, 12:01 to
12:30 UTC), from its log::

    ECO before
    worst slack max 16.0693
    worst slack min 6.9991
    repair_design -slew_margin 10 -cap_margin 10
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0039] Resized 3 instances.
    repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -repair_tns 100
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0920] ECO: 0 cells added (), 6 nets rerouted.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    ECO after
    worst slack max 16.0584
    worst slack min 6.9967

The three resized cells are ``u_ring_pass/_55_`` and ``u_ring_pass/_59_`` (INVx2 to INVx3) and the
delay cell ``hold5270`` (HB4xp67 to HB1xp67); no cell moved. Detailed routing took two passes (about 12
and 9 minutes: each pass sweeps the whole die). Every other net kept its wires. The flow's timing moved
by 0.01 ps. The note above that ``$(TOP_ECO)/5_route.odb`` depends on ``flow/lib/eco.tcl`` alone still
stands: ``ECO_SLEW_MARGIN`` on make's command line does not rerun it.

Why the ECO on top 22 left ``u_ring_pass/_63_``
------------------------------------------------

After the ECO, the worst slew of a driven pin at SS is ``u_ring_pass/_63_/Y`` at 319.3 ps against 320
ps. A probe in OpenROAD on the stage's input (``5_eco_in.odb`` of top 22 with its SPEF read at both
corners, the libraries of the stage's log, propagated clocks) traced why the repair left it. Every
output pin above the repair's target (320 ps less 10%, 288 ps) at SS on that input::

    u_ring_pass/_55_/Y INVx2_ASAP7_75t_R 348.154877
    u_ring_pass/_59_/Y INVx2_ASAP7_75t_R 342.472565
    u_ring_pass/_63_/Y INVx2_ASAP7_75t_R 319.349304
    hold5270/Y HB4xp67_ASAP7_75t_R 288.682434
    count 4

These are the four violations that the stage's ``repair_design`` reported (RSZ-0034). Run again with
``-verbose`` in the probe, it resized three of them and left ``_63_``::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0039] Resized 3 instances.
    u_ring_pass/_55_/Y after INVx3_ASAP7_75t_R 266.031250
    u_ring_pass/_59_/Y after INVx3_ASAP7_75t_R 246.938721
    u_ring_pass/_63_/Y after INVx2_ASAP7_75t_R 319.349304

The cause: the repair finds a violation from the timing that the SPEF annotates, but picks the new size
from its own estimate of the load, which with no estimated parasitics has no wire (EST-0027). The net
of ``_63_`` is one long wire to a single pin, ``u_tile_c3_r1/e_ring_data[6]``, so without its wire the
inverter's load is one pin and INVx2 already meets the target. The nets of ``_55_`` and ``_59_`` were
sized up all the same; the probe did not trace which estimate decided them. The same probe with
``replace_cell u_ring_pass/_63_ INVx3_ASAP7_75t_R`` on the SPEF gives::

    input driver u_ring_pass/place4541/Y BUFx3_ASAP7_75t_L slew 97.038155
    fanout of _63_/Y: 1
      load u_tile_c3_r1/e_ring_data[6] slew 404.610016
    after INVx3: _63_/Y 229.258087 driver 99.488831
      load u_tile_c3_r1/e_ring_data[6] slew 337.458344

so one size up clears the driver pin with 91 ps to spare, and the ring path stays met (setup slack 9.0
ns and hold slack 0.70 ns on ``ring_clk``). The far end of the net, the tile's ring input, reads 404.6
ps before and 337.5 ps after: the east column's ring inputs are the weakness listed in the README and
the integration notes, which no check of the sign-off judges. The fix for the stage, not made at
``6ea1bfa``: size each flagged driver by trial on the SPEF (``replace_cell``, keeping the smallest size
under the target), or give the repair estimated parasitics (``estimate_parasitics -global_routing``)
before it sizes. The probe was run by hand on the build of the third one-command run and is not part of
the flow.

The ECO on top 23
-----------------

The fourth one-command run (``6ea1bfa``, run record *Whole sign-off run of the top*, Run 9) took the
stage inside ``make signoff`` for the first time on a top built in the same command (16:01 to 16:23
UTC). Its log reads as on top 22: 4 slew violations found, 3 instances resized, no setup or hold
violation, ``ECO: 0 cells added (), 6 nets rerouted``, and two detailed-routing passes (6, then 0).
The resulting netlist, DEF and SPEF (its date line aside) are those of the ECO on top 22 byte for
byte, so ``u_ring_pass/_63_`` stands at 319.3 ps again, for the cause above.

The ECO on top 25
-----------------

On top 25 (run record *Whole sign-off run of the top*, Run 11) the stage ran inside ``make signoff``
(22:04 to 22:26 UTC). Its repair found no slew, capacitance or setup violation, two hold endpoints under
its 5 ps margin, and inserted a hold buffer on each: ``ECO: 2 cells added (HB4xp67_ASAP7_75t_R 2), 4
nets rerouted``, then two detailed-routing passes (9, then 0), 21.5 minutes of routing. Top 25 has no
pin near the slew limit (worst 259.7 ps against 320), so the sizing fault described above for
``u_ring_pass/_63_`` did not come into play; it stays in the stage.

The sixth one-command run (top 26, release 1.0, run record *Whole sign-off run of the top*, Run 12)
repeated it: the same two hold buffers, the same four nets, passes of 9 and then 0, and a final DEF and
netlist that are top 25's ECO byte for byte.
