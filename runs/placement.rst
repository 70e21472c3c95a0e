Placement of both levels
========================

Tile
----

At ``CELLS_PER_TILE`` 32 the tile placed on a 90.72 um square with WNS +13.4 ps. After the change
to 28 the outline was derived again (specification, Tile outline) and came to 87.21 um square.

The first run at 28 failed ``scripts/check_floorplan``: the placer kept the grid's columns but put
row 0 of every column south of row 1, so the stub spine and the border registers no longer lined
up with the grid. The seed script had assumed an even row count, which was fixed, and of the placer
settings tried, only a higher initial density penalty (``-init_density_penalty 0.01``) kept the
grid order, at 1% more wire length. The check passes with it.

Worst paths after placement and repair (``make tile_paths``)::

    worst slack max -1.27
    tns max -1.27
    worst slack min -73.03
          -1.3  27  stub_layer[2]$_DFF_P_/QN -> u_row_stage/base[15]$_DFF_P_/D
          11.0  27  stub_layer[2]$_DFF_P_/QN -> u_row_stage/base[14]$_DFF_P_/D
          61.8  21  u_row_stage/tile_offset[2]$_DFF_P_/QN -> u_row_stage/g_column[3].offset[15]$_DFF_P_/D

The worst path is the layer stage (the 8:1 layer multiplexer and the row base add), 27 levels.
It is within 2 ps of the period, so no RTL change was made; it is the first candidate for another
pipeline cut if routing costs more. The hold figure is the input budget of -65 ps on every port
register, which hold repair after the clock tree pads.

Top
---

The first top placement put about 4,300 cells in the tile channels and 45 in the notch, because
rows were left under the channels and a soft blockage does not stop global placement. The macro
script now removes the rows under every channel and places a hard blockage there and over the notch.

Worst paths after placement and repair (``make top_paths``)::

    worst slack max 22.58
    tns max 0.00
    worst slack min -2.66
          22.6  19  u_interpolator/used[0]$_SDFFE_PN0P_/QN -> u_interpolator/middle_1[16]$_DFF_P_/D
          27.2  18  u_interpolator/used[0]$_SDFFE_PN0P_/QN -> u_interpolator/east_1[13]$_DFF_P_/D

The tile views come from the placed tile, whose clock pin still has the unbuffered clock net
(1,024 fF and an 862 ps clock-tree path at SS in the Liberty). The top credits that to every path
through a tile's clock, so hold at the tile hops and setup out of the tiles are not judged at the top
until the views come from a tile with a clock tree. With that path zeroed in a copy of the views,
setup into the tiles was at least +225 ps, out of them at least +156 ps, and hold into them at least
+32.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (28)
     - Top
   * - outline
     - 87.21 um square
     - L of 374.1 by 254.1 um, notch 148.5 by 62.1 um
   * - utilization
     - 56.6% (target 58%, check tolerance 2.5)
     - 52.2% over the leg (target 52%)
   * - placed WNS / TNS at SS
     - -1.3 / -1.3 ps
     - +22.6 / 0 ps
   * - hold at FF, before the tree
     - -73.0 ps (port budget)
     - -2.7 ps (SRAM address pins)
   * - scan chains
     - 1,300, 1,300, 1,300 core and 335 ring flops
     - 5,029 core and 351 ring flops at the top, plus the tile chains
   * - channels
     - 
     - 5.046 um across, 5.142 um down, no cells

Not run: clock trees, hold repair, routing, and the top's timing with real tile clock latency.
