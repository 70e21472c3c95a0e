=======================
Cobia-RTF design review
=======================

The first version of the specification was reviewed once before design work began.
The review had only the requirements and that version, worked concrete cases through them, and kept only faults it could show with a failing case.
After the fixes, a second reading of the specification found four more cases, and writing the testbench one more.
Each row gives the case, its severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` name, and their results are kept with the run records.
A later change to the architecture is reviewed the same way.

Review
======

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The south row swaps two cycles after the north row.
       Tile (c, 1) then shows its new edge sums and bank bit while its corner sums still belong to the previous event,
       and tile (c, 0) judges its SW and SE corner cells against stale diagonals. A peak is lost, or two adjacent peaks appear.
     - serious
     - N/S bundles carry a second bank bit that came with the corner sums, and the search waits for both.
     - bench run ``corners``
   * - On the result chain the stall loop through two port registers each way takes four cycles,
       so a two-entry skid buffer loses beats. A lost beat misframes a peak, and a lost done marker holds back the swap token until the engine stops.
     - serious
     - Credit flow control with four credits per hop.
     - bench run ``stalls``
   * - The kit's SRAM model ORs a write into the old word, starts at X and drives X after an idle cycle.
       An event written over an older one reads a wrong layer, and the first event reads X.
     - serious
     - The project's own plain-write model of the macro for RTL and netlist simulation.
       The read data register loads only in the cycle after a read.
     - bench run ``banks``, and every run reuses both banks of every lane
   * - The apply rode the swap token at the end of the next event, which was then built with old constants and searched with the new threshold.
       A write sent after the commit returned reached the north row before the south row, so an apply could split the configuration.
     - serious
     - The apply marker follows the swap token ahead of the next event. The threshold is copied at the swap.
       A pending node refuses writes, the core acknowledges the copy, and pending is readable.
     - bench run ``commits``
   * - Staged registers and commit requests had no reset.
       Some nodes power up pending with random values, the first swap applies them in those tiles only, and the four-state simulation goes X.
     - serious
     - Cleared at power-on, when both resets are asserted, and kept across a ring reset alone.
     - bench run ``poweron``, four-state simulation
   * - A core reset while one lane is mid-event joins that lane's tail with the next event of the others for good,
       because the stub word has no event number. The track stream also dropped ``trk_tvalid`` before its transfer.
     - serious
     - ``rst_n`` is the interface reset of the lanes and the track stream, shared with the link senders and the fitter.
     - bench run ``core_reset``
   * - With the strip and margins counted, a 115 by 55 um leg gives 41% top utilization,
       and 52% would need a leg smaller than the SRAMs and their logic.
     - serious
     - Utilization is taken over the leg, which the flow sizes from the synthesized top (223.5 by 62.1 um).
       The strip and margins are route and repeater space, checked on their own.
     - ``scripts/check_floorplan`` on the placed top: 52.2% over the leg. Derivation in the specification.
   * - A column is about 95% busy at the event rate, so a stub can wait in the switch queues and reach accumulation later than 14 cycles.
     - serious
     - Not mended. The figure is the worst latency over the queues, 33 cycles, a listed miss (specification,
       Latency). A reader that moves the wait ahead of the SRAM read stays within 6 cycles per event of the
       design's rate on the bench's cases in a cycle model, and is not built.
     - bench runs ``workload`` (latency and worst wait) and ``limits`` (all stubs in one column)
   * - Lanes filled in increasing phi all load the same column at once, about 1,024 cycles per event against 450.
     - moderate
     - The lanes no longer read in address order. The rotated start first chosen was later replaced by bit-reversed order.
     - bench run ``sorted``
   * - Between tiles 65 ps of skew leaves about -7 ps of hold at SS and -40 ps at FF on a bare hop,
       and the port rule allowed no cells between register and pin.
     - moderate
     - Hold delay cells are allowed on tile inputs, and the tile's input minimum delays follow from the skew budget.
     - fast-corner hold on the hops in flat timing across the hierarchy
   * - ASAP7's scan flops have no reset, so the reset synchronizers cannot be scanned.
     - moderate
     - They are the only non-scan flops, and both resets are held inactive in ``shift``.
     - scan shift simulation, scan coverage listing them
   * - Without an insertion-delay budget between the levels the top cannot balance its flops to the tile flops within the skew split.
     - moderate
     - At most 170 ps from the tile's clock pin to its flops at SS, carried in the tile's timing model.
       As built the tile's insertion is 219.4 ps at SS, a miss of that share; the top's register tree is
       aligned to the tiles' flops instead (``TILE_INSERTION_EDGE``).
     - skew across all core flops in flat timing (``scripts/flat_timing``): 83.0 ps at SS and 74.8 ps
       at FF on top 25 (top whole run 11) and on top 26 of release 1.0 (top whole run 12), 91.2 and 85.5 ps on top 22 (top whole run 8); run record
       *Top clock tree: register slew and skew*
   * - The clock latency of the track stream's output registers was counted against the 550 ps budget.
     - not taken
     - Port budgets count from the mean clock arrival at the port registers, so the latency cancels.
       What remains is that those registers lie near the mean, which the skew budget keeps. The insertion budget above came out of this case.
     - port budgets and skew at port registers in sign-off

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - After a core reset the apply marker waited for a swap token,
       so the first commit took effect only after the first event and a host waiting for pending to clear waited for traffic.
     - serious
     - The apply marker is sent whenever a commit is ready between events, also right after reset.
     - bench run ``poweron``
   * - With the rotated start, lanes that each carry one phi quarter in increasing phi keep columns 1 and 2 contested while the others idle.
       An evenly spread event takes about 479 cycles against 450.
     - moderate
     - Bit-reversed read order over the smallest power of two that holds the bank, skipping addresses past its end.
     - bench run ``quarters``
   * - A ring reset during a commit leaves nodes pending, refusing every write, with no way out short of power-on.
     - serious
     - The top keeps its commit-returned flag across a ring reset and shows it in ``STATUS``.
       When the reset lost the frame, the top lets a repeated commit through, so the host recovers by committing again.
     - bench run ``ring_reset``
   * - The top's IR-drop analysis had no load for the eight tiles.
     - moderate
     - No design change. The sign-off command loads each instance of a hardened block with the power of
       that block's own whole run unless the configuration names another figure, so every tile draws its
       measured power in the top's analysis. It needs the tile's whole run to exist first.
     - top IR-drop check at sign-off: VDD 1.60%, VSS 1.51% with each tile at its own run's power (top whole run 2)
   * - A second commit passes the top while its own commit is pending.
       It sets requests in tiles whose own handshake has already closed. No apply marker follows for these requests,
       so those tiles stay pending and refuse writes. Found by working the case through while writing the testbench.
     - serious
     - The top refuses a commit while its own is pending, sets bit 15 and clears the opcode, so no tile sees it.
       The host repeats it after pending clears. When a ring reset has lost the frame of the pending commit, a repeated commit is let through and completes the same handshake.
     - bench runs ``commits`` and ``ring_reset``

Reset matrix
============

Writing the reset matrix into the testbench (every reset alone in mid-traffic, at its minimum length, from
a random start, and in each cycle of the transfers between the clocks) found two faults in the frozen RTL.
Both were fixed in the RTL of both levels, which reopened the freeze, so both layouts must be built again
from it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A ring frame whose header enters at the second ``ring_clk`` edge after ``ring_rst_n`` rises is lost,
       as it may be, but its data word is then taken as a header, so the frames behind it come back shifted
       by one word. The interface handles frames from the third edge on.
     - serious
     - The top's ring input follows the frame phase through the reset, pairing the words that enter in
       order, and drops the data word of a header lost at the last reset edge (``rtf_top_config``). The
       ring node itself is unchanged.
     - bench run ``resets``
   * - A core reset within a few cycles of an apply that a stalled track stream held back leaves requests
       pending on some tiles, or the two tile rows on different configurations, where a pending commit
       must be applied right after the reset.
     - serious
     - The acknowledge of the commit handshake (``rtf_commit_sync``) and the apply-marker registers of the
       switch columns, feeders and tiles have no core reset, so an apply once sent completes in every
       node. One that lands during the reset leaves the reset configuration, and the host's commit after
       every core reset brings the staged values in.
     - bench run ``resets``

Integration review of release 1.0
=================================

Reading release 1.0's hand-off as a chip integrator would found two faults in the hardened tile's views.
Neither changes the RTL or the tile's layout.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The tile's Liberty views carry no limit on their pins, so neither the top's flow nor its sign-off
       judges the edge at a tile input. The east column's ring and scan inputs see up to 1.93 ns at SS,
       six times the limit of the first cell behind the pin.
     - serious
     - Every pin of the views gets a limit derived from the tile's sign-off (``scripts/tile_views``), the
       flat timing checks slew and capacitance at every pin, and a scripted ECO on release 1.0's final
       top puts repeaters on the nets over the limit (``flow/rtf_top/eco_slew.tcl``).
     - ``scripts/flat_timing``, the top's electrical check, top whole run 14
   * - The tile's timing models are up to 37 ps optimistic at its inputs, because they carry neither the
       derates inside the tile nor each port register's own clock arrival, and only 12 ports were
       compared with the sign-off.
     - serious
     - The views are written from the sign-off's own timing with its derates and arrivals, and compared
       at every port, setup and hold, at SS, TT and FF (at most 5 ps optimistic). Under an edge slower
       than the sign-off's drive they stay optimistic (63.6 ps on the core reset path), which the top's
       flow keeps covering with its uncertainty at the tile clock pins.
     - ``scripts/model_check``, ``make handoff``

Port review of release 1.2
==========================

Driving release 1.2 at its ports with orders, resets and frames that the interface allows found four
faults in the RTL of the top and a sign-off figure that did not measure the requirement. The tile's RTL is
unchanged, and the top was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Lanes that send their stubs in pairs of increasing phi, in runs of 16 in increasing phi, alternating
       lower and upper halves, or in bit-reversed rank, give 492 to 989 cycles per event against 450,
       because a fixed read order of the SRAM addresses lines up with them.
     - serious
     - The lanes keep one list per bin of 1,024 phi in the SRAM words and visit the bin-sorted positions
       in bit-reversed order, so the column loads no longer depend on the arrival order (specification,
       Read order).
     - bench runs ``sorted`` and ``quarters``
   * - After a ring reset has lost a commit frame, commits sent behind the repeated one pass the pending
       top and leave tiles pending for good.
     - serious
     - The top lets only the first commit through after the loss and refuses the rest again.
     - bench run ``ring_reset``
   * - A core reset and a ring reset that follow each other within about two ring cycles clear the staged
       registers, since the synchronizers stretch the first into an overlap.
     - serious
     - The configuration clear needs both resets at three ring edges running. The overlaps and gaps at
       the ports that stay forbidden are given in *Cobia-RTF specification*, section Minimum lengths.
     - bench run ``resets``
   * - ``ring_out_valid`` stays 1 from the assertion of ``ring_rst_n`` to the next ring edge, so the host can
       take a word during the reset.
     - moderate
     - The output valid is gated by the ring reset synchronizer's output, which asserts asynchronously.
     - bench run ``ring_reset`` and a check at every ring edge of every run
   * - The latency figure of the sign-off was the uncontended one, so a stub that waits in a switch queue
       was not judged against the 14 cycles.
     - serious
     - The figure is the worst latency measured, which misses the requirement. It is listed as open.
     - bench run ``workload``

The fixes were reviewed in the same way, by working cases through the changed specification and the
RTL of the lanes, the reset tree and the top's configuration in small simulations of their own.

.. list-table::
   :header-rows: 1
   :widths: 34 10 34 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With the bins read in plain turns, an evenly spread event whose lanes each hold 16 stubs of each
       of bins 0 to 11 and all 64 of one of bins 12 to 15 takes 570 cycles, because the small bins run
       out first and each lane's large bin is then read alone for column 3.
     - serious
     - The reader visits the positions of the bin-sorted bank in bit-reversed order, which reads every
       bin in proportion to its size (399 cycles in the switch model on this event). A search over the
       lane-by-bin counts in the model found nothing above 437 drain cycles.
     - switch model (``tests/gen_cases.py --drain``), bench runs ``sorted`` and ``quarters``
   * - With the clear after four edges, a power-on at its minimum of 4 ring cycles, while a returned
       commit waits for an event boundary, lets the core leave reset before the requests clear, so the
       old staged values are applied.
     - serious
     - The clear follows three edges, which lands inside the minimum power-on in every phase simulated
       (100 phases at 36 to 40 ns).
     - bench run ``poweron``
   * - The rise of ``stub_ready`` after a drain was stated one cycle early.
     - minor
     - The interface counts it from the cycle in which the last word is accepted (n + 4).
     - not tested
