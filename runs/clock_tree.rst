Clock trees
===========

Tile
----

The tile keeps the stock tree (sink clustering, BUFx12/BUFx8/BUFx4 in LVT, clock wires estimated on
M5). Its 71 clock gates form a macro tree of their own, and the builder pads the ungated register tree
with three delay buffers to meet the gated branches. ``-balance_levels`` and a larger sink
cluster, tried at placement, both gave the identical tree. ``-no_insertion_delay`` spread the registers
over 123 ps, so it was dropped.

Post-tree repair first stalled at -36 ps on SE pins. Those paths start at ``scan_en``, which the
flow's single SDC timed at 1 GHz although it changes only between shift and capture. The flow SDC
(``constraints/rtf_tile_flow.sdc``) now takes it out of setup repair, as the top's already did, and
repair then closed setup at +27.8 ps. Hold repair inserted 2,793 cells (6.3% of cell area), nearly
all on the inputs, which the -65 ps input budget (specification, *Tile port budgets*) asks the tile to
pad.

.. list-table:: Tile clock ``clk``, slow corner
   :header-rows: 1

   * - Figure
     - Placement estimate (``4_cts``)
     - Sign-off, routed (whole run 1)
   * - Register arrival, min to max
     - 193 to 241 ps
     - 
   * - Mean arrival (``clock_latency_ns``)
     - 
     - 269 ps
   * - Skew at the registers (``clock_skew_ns``)
     - 48 ps
     - 53 ps
   * - Port register skew (``port_skew_ns``)
     - 
     - 28 ps
   * - Clock slew, typical (``clock_slew_ps``)
     - 
     - 29 ps
   * - Insertion in the slow view, min and max (rise)
     - 
     - 189 and 253 ps

The specification (*Clock tree and skew*) splits the 100 ps of skew as 40 ps inside a tile, 25 ps
between tile clock pins and 35 ps between the top's flops and the tiles', and asks for at most 170 ps
of insertion. The stock tree
misses both inside the tile (53 ps, about 250 ps). It was kept for that build, because a new tree means a new detailed
route of the tile (79 minutes here), and the whole-die figure is measured by ``scripts/flat_timing``.

Top
---

With the stock builder the eight tile clock pins sat on one macro tree with the delay it pads in for
their insertion. The north tiles were clocked at 207 to 247 ps and the south ones at 330 to 368 ps, and
the top's registers spread from 206 to 605 ps (placement estimate, 4_cts tile views). The cause is
the floorplan. The south tiles' clock pins lie in the row channel, at least 92 um of wire from the
nearest row, while the north tiles' pins face the strip.

The top flow (``flow/rtf_top/cts.tcl`` and ``post_cts.tcl``) now works as follows.

- The SRAM and tile clock pins leave the clock nets before the tree, and the builder clocks the top's
  registers alone.
- Each clock gets a tile tree drawn by hand: a root beside the port, a trunk along the strip to the
  middle of the array, one buffer above each of the c0|c1 and c2|c3 channels, and a BUFx16f for each
  tile pin. North pins get one buffer more than south pins, for the longer south wires. The tile tree
  nets carry a rule of double width and spacing on M4 to M7.
- Each register tree is then delayed at its root, one BUFx12 at a time, until its mean arrival meets
  the tile pins' mean arrival plus the mean insertion in the tile's slow view.
- Each SRAM clock pin joins the nearest leaf of the register tree of its clock.

.. list-table:: Top clock trees at placement estimate (``4_cts``, routed-tile views)
   :header-rows: 1

   * - Clock
     - Tile pins, mean
     - Tile insertion, mean
     - Registers, mean
     - Delay buffers
   * - ``clk``
     - 345.7 ps
     - 221.2 ps
     - 572.9 ps
     - 6
   * - ``ring_clk``
     - 375.2 ps
     - 160.6 ps
     - 534.1 ps
     - 7

A first version routed every top clock net on M6 and M7 to lower the resistance of the south branches.
Global routing then overflowed and kept disabling the clock rules, so the clock nets went back to
M4 and above.

The specification has each south tile's pin reached by an M7 drop over the north tile, straight down
from the strip. The hand-drawn tree places the south drivers above the column channels instead, so
each south branch also runs 46 um along the row channel. Moving those drivers over the pins' own x is
the next change to this tree, and it needs a new top route.

Tile tree in SLVT
-----------------

The tile's tree missed its share of the plan (53 ps inside the tile against 40, about 250 ps of
insertion against 170). Probes on the placed tile (``3_place.odb``), each building the tree with
``clock_tree_synthesis`` and timing it with placement parasitics, compared buffer sets, clock gates and
clustering. Arrivals are at SS and include the 35 ps of the clock port's own input transition.

.. list-table:: Tree probes on the placed tile (``clk``: 3,900 registers; ``ring_clk``: 335)
   :header-rows: 1

   * - Probe
     - ``clk`` mean / spread (ps)
     - ``ring_clk`` mean / spread (ps)
     - Tree buffers
   * - A: BUFx12/8/4 LVT, ICGx1 RVT (the flow before)
     - 312.0 / 60.2
     - 249.7 / 15.5
     - 990
   * - B: the same buffers in SLVT
     - 270.8 / 49.0
     - 223.6 / 17.9
     - 978
   * - C: B, clock gates swapped to ICGx1 SLVT
     - 254.3 / 51.4
     - 212.7 / 10.5
     - 978
   * - D: B, clock gates ICGx2 SLVT, clusters of 30 registers over 60 um
     - 245.8 / 37.4
     - 208.0 / 22.7
     - 596
   * - E: BUFx16f/12/8 SLVT, ICGx2 SLVT, clusters of 40 over 80 um
     - 231.9 / 47.5
     - 200.4 / 10.5
     - 569
   * - F: D with ``-balance_levels``
     - 245.8 / 37.4
     - 208.0 / 22.7
     - 596

D went into the flow (``CTS_BUF_LIST``, ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER`` and
``CTS_CLOCK_GATE``, applied by ``flow/lib/cts.tcl``); E was faster but spread further. The deepest
branch is still seven stages (two root buffers, a delay buffer to match the gated branches, a leaf,
the gate, two levels under it), so the insertion stays above 170 ps. The tile rebuilt with it (clean
checkout, 10 threads) carried 178.4 ps of mean insertion for ``clk`` and 124.6 ps for ``ring_clk`` in
its slow view, against 221.2 and 160.6 before; the top's register trees are delayed to match those.
