Closing the top
===============

Top whole run 2 ended in SIGNOFF FAIL with five classes open: one routing short and its LVS in the west
margin, the register tree's clock slew and port skew, six ring-node pins over the slew limit, a scan
input without a port buffer, and six tile-to-tile nets with a jog. Top run 3 takes each class at its
cause. This record gives the causes found, the probes that decided each change, and the run's figures.

West margin
-----------

Top run 2 kept 23 units of global-routing overflow, all in the west margin beside the north-west tile
(``congestion.rpt`` of run 2, 34 gcells between x = 2.3 and 6.3 um, y = 157 to 184 um). Counting the
cells of the placed top by band showed why: the placer had stretched the south row's result receiver
along the whole climb from the south-west tile to the leg.

.. list-table:: Cells in the west margin, placed top (run 2, ``3_place.odb``)
   :header-rows: 1

   * - Band
     - ``gen_receiver[1]``
     - tie cells
     - other
   * - beside the south-west tile
     - 220
     - 113
     - 37
   * - row channel mouth
     - 44
     - 6
     - 15
   * - beside the north-west tile
     - 567
     - 113
     - 8

The 88 nets that climb from the south-west tile (64 result bits, valid, done, credit, 17 ring bits and
4 scan outputs) share that margin with the north-west tile's own 88 and with the receiver's wiring.
The margin is 4 um wide, and nothing else can carry them, since the tiles block M1 to M6.

The fix keeps the top's logic out of the margins during global placement (``corridors.tcl``, MARGINS):
blockages at 5% density over the west margin and the south margin, removed again once global placement
is done, because legalization treats them as hard and refused the held tie cells any place (449 cells,
DPL-0034, in the first probe). The tie cells of the tiles' edge pins are held 2 um outside their edge,
level with their pin, so that the blockages do not push them away. A global-placement probe with the
blockages put the receiver in the strip and the leg, with none of its cells left in the margins.

Global routing of run 3 then ended with no overflow on any layer, without ``-allow_congestion`` taking
effect, and the antenna repair after it ran again (0 net and 0 pin violations).

.. list-table:: Global-routing overflow
   :header-rows: 1

   * - Layer
     - Run 2
     - Run 3
   * - M3
     - 8
     - 0
   * - M5
     - 12
     - 0
   * - M6
     - 1
     - 0
   * - M7
     - 2
     - 0
   * - Total
     - 23
     - 0

Tile-to-tile nets
-----------------

The six jogs of run 2 sat at the same y (126.54 um) in all three column channels and at two x positions
in the row channel. The routed DEF showed no other shape at those places, so the router's choice of
access point, not a blockage, made the jog. The nets are now drawn before global routing, each as one
straight wire on its pins' layer between the two pin centres (``grt.tcl``, 2,748 nets, none left out
as not facing). Global routing leaves them alone. The detailed-routing step refused the database until
each had a guide (``grt::have_routes`` reads false while any signal net lacks one), so ``drt.tcl``
adds one guide a net over its pins.

Tile clock tree
---------------

A tree with both leaves of a column above its pins was tried first: the north leaf drops onto the north
tile's pin, the south leaf drops over the north tile to the south tile's pin in the row channel. At the
placement estimate (M5 resistance) the south pins saw 112 ps of slew against 200 ps with the tree of
run 2, and the arrivals spread by 37.6 ps. Global routing, however, laid every south drop on M5 across
the north tile, where M5 has no capacity (1,218 units of overflow, all on those 16 nets), rather than
on M7. Routed alone with the layers limited to M6 and M7 the same nets took M7 with no overflow, but
the full route assigned them to M5 again, and so did a probe with the clock layers limited to M6 and M7
(``MIN_CLK_ROUTING_LAYER = M6``, again 1,218 units on the same 16 nets), since global routing does not
count these hand-made nets among its clock nets. The tree of run 2 was kept for run 3, so the south pins keep
their slow edge (200.7 ps at SS at the clock-tree estimate, spread 31.7 ps between the eight pins).

Register tree and electrical
----------------------------

- Repair now keeps 30% of slew and 20% of load in hand (``SLEW_MARGIN``, ``CAP_MARGIN``). The ring
  node's 16 output inverters (INVx3) drove the ring into the north-east tile unbuffered, over 340 to
  354 um; routing made them 30% longer than placement had estimated.
- The register tree is built with clusters of 20 registers over at most 40 um
  (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``).
- Scan inputs are buffered after the stitching (``scan.tcl``), as the scan outputs were: both
  ``scan_in[8]`` and ``scan_in[9]`` got a buffer.

Run 3
-----

Top run 3 was built from commit ``3699e57`` (placement to global routing) and ``0826e6e`` (detailed
routing on, with the guides) by ``make top_gds NUM_CORES=8`` and ``NUM_CORES=10``, on the RTL of the
freeze (``564908e``) and the tile views of tile whole run 4. Global routing took 6 minutes and left no
overflow. Detailed routing took 57.5 minutes on 10 threads, beside other jobs, and ended after five
passes with no violation (9,077, 700, 328, 17, 0). The sign-off then ran with
``make -j5 top_signoff scan_shift scan_inputs four_state layout_checks`` and ``make flat_timing``
(top whole run 3, signoff 1.6d, 80 minutes, DRC 46 of them).

::

    PASS  routing      6 of 7 items passed      fail pending/*: nothing fails under the pending row rtf_top:routing:*
    PASS  drc          3 of 3 items passed
    FAIL  lvs          7 of 8 items passed      fail pending/*: nothing fails under the pending row rtf_top:lvs:*
    FAIL  electrical   13 of 15 items passed    fail pending/slew/*: nothing fails under the pending row
    FAIL  clocks       14 of 17 items passed    fail slew/func/TT: 74.129 ps (at most 60), ...; 53 of 5386 pins over
    PASS  ir           drop/VDD 1.6937 % (at most 2), drop/VSS 1.533 %
    SIGNOFF FAIL rtf_top (not signed off): 21 passed; failed: coverage, mutants, gatesim, routing, lvs, clocks, electrical; open: bench

The routing, LVS and electrical failures are rows of ``signoff/pending`` that nothing matches any more,
and they were removed. Coverage, mutants and gatesim need every bench run to pass, and the reset matrix
run, added to the bench before this run, failed on two faults of the frozen RTL (*Test cases*, section
Reset matrix, and *Cobia-RTF design review*, section Reset matrix). Those faults are fixed in the RTL since (``8fc97a1``), so
this layout no longer matches the RTL of the repository, and both levels must be built again.

.. list-table:: Before and after, by class
   :header-rows: 1

   * - Class
     - Run 2
     - Run 3
   * - global-routing overflow
     - 23 (west margin)
     - 0
   * - router violations, last pass
     - 2 (1 short, 21 passes)
     - 0 (5 passes)
   * - LVS
     - 1 short
     - clean
   * - ring-node slew, SS
     - 6 pins, worst 0.420 ns
     - none over 0.32 ns
   * - scan inputs without a port buffer
     - ``scan_in[8]``
     - none
   * - port skew, SS
     - 72.8 ps (``credit``)
     - 20.7 ps
   * - register clock slew, TT
     - 1 pin, 66.6 ps
     - 53 pins, worst 74.1 ps (larger clusters, see below)
   * - tile-to-tile nets with a jog
     - 6 of 2,748
     - 0 of 2,748 (``check_layout.tcl``)
   * - setup, SS / hold
     - +15.9 / +2.4 ps
     - +22.8 / +1.9 ps
   * - flat timing, worst setup / hold
     - -533.1 ps (scan exception not applied) / -4.4 ps
     - +5.6 / +1.9 ps
   * - skew over all core flops, SS / FF
     - 106.6 / 107.9 ps
     - 113.1 / 111.2 ps
   * - power (TT, workload)
     - 126.1 mW
     - 123.4 mW
   * - hold cells, top
     - 2.73% of cell area
     - 2.09% (854 hold buffers, 110 SRAM delay cells)

The register tree got worse. Clusters of 20 registers over at most 40 um gave 252 leaf buffers, where the
tree builder's own clustering had given 447 in run 2, and 53 register clock pins then exceeded 60 ps of
slew at TT. The settings were taken out again for the next run.

Skew also got worse. The spread between the tile clock pins is 36.7 ps at SS and 46.5 ps at FF (run 2:
28.8 and 39.4), with the north pins at 407 to 412 ps and the south ones at 434 to 439 ps at the
clock-tree estimate, the south ones with 200 ps of slew. The south branches still run 140 um along
the column and row channels. Their arrival does not track the north branches' across corners, which
the tile tree must be redesigned for, with the drop over the north tile on M7 held there by the
router. The tile's own insertion (218 ps at SS against the 170 ps share) is the other half of the
budget, and the tile must be rebuilt anyway with the RTL fix.

Not run or not checked: the own checks' self-tests (``make self_tests``) on this layout; the ECO stage,
since no violation was left for it; ``make signoff`` as one command from a clean checkout.
