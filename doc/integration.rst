===========================
Cobia-RTF integration notes
===========================

Cobia-RTF reaches the chip as one hard block, ``rtf_top``, an L of 374.058 by 254.070 um on ASAP7.
It holds eight hardened ``rtf_tile`` instances and eight ``fakeram7_256x32`` SRAMs, runs its core at
1.0 GHz (``clk``) and its configuration ring at 100 MHz (``ring_clk``), and has one supply pair.
The link block sits in the notch at the upper right and feeds the four stub lanes on the leg's east edge.
Everything else, the track stream to the fitter included, leaves on the west edge.

The top was laid out again on the RTL of ``06bb87c``, which mends four faults of release 1.2 at the
ports and reads the lanes in an order that no longer depends on the link's. The layouts to integrate
are those of the one-command run at ``1f5fbd8``: tile 20 (tile whole run 18, SIGNOFF PASS) and top 39
(top whole run 20, SIGNOFF OPEN on the latency goal), handed off by ``make handoff`` (manifest in
``runs/handoff_manifest_top39.txt``). The top's notch is smaller (`Outline`_), and the tile's views are
release 1.2's byte for byte. Figures in this document that name no run of this layout are release
1.2's and were not measured again.

Release 1.2 is commit ``79def46``, signed off at both levels in its one-command run (tile whole run 15
on tile 18, top whole run 17 on top 33) and handed off from it. Release 1.1 is commit ``65e4fe0`` (tile
whole run 14, top whole run 15 on top 29), and release 1.0 commit ``c8f3181`` (tile whole run 12, top
whole run 12 on top 26's ECO variant). Release 1.1 kept release 1.0's layouts, gave every pin of the
tile's views a limit and models that agree with the tile's sign-off within 5 ps at every port, and
mended the nets that broke the new limits at the tile inputs by a scripted ECO on release 1.0's final
top. Release 1.2 keeps release 1.1's layouts and replaces the tile's timing views by ones whose checks
and clock-to-output arcs are tables over the edges and loads that the tile's pin limits allow (`What
the tile's timing models carry`_). Its top is release 1.1's final top, unchanged, signed off through
those views by ``signoff/rtf_top_r12.toml`` with its ``[frozen]`` check, and every own check, flat
timing and the models against flat timing passed on it. Figures below name the run that made them.
Where the text names no other run, they come from top whole run 17 and tile whole run 15 and from the
own checks and flat timing on them. Top whole runs 15 and 17 judged the same final database, DEF and
netlist byte for byte, and so did tile whole runs 14 and 15.
The function and the budgets behind these figures are derived in *Cobia-RTF specification*, and the
ports and registers are specified in *Cobia-RTF interface*.

Views
=====

``make handoff`` collects the views in ``build/handoff`` from the databases that ``make signoff`` judged.
It fails if a view differs from the file its sign-off run read, or if a view does not load.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``gds/rtf_top.gds``, ``gds/rtf_tile.gds``
     - layouts, the tile's merged into the top's
   * - ``lef/rtf_top.lef``, ``lef/rtf_tile.lef``
     - abstracts
   * - ``lib/rtf_tile_{slow,typical,fast}.lib``
     - timing models of the tile, written from its sign-off's timing, with a limit on every pin (see
       `Limits at the tile's pins`_)
   * - ``verilog/rtf_top.v``, ``verilog/rtf_tile.v``
     - final netlists, equal to those the sign-off's equivalence check proved against the RTL
   * - ``verilog/*.pg.v``
     - the same netlists with supply pins
   * - ``spef/rtf_{top,tile}_{SS,TT,FF}.spef``
     - parasitics from the sign-off's extraction. The kit has one set of RC rules, and the three
       corners' files are equal.
   * - ``sdc/rtf_{top,tile}_{func,shift}.sdc``
     - constraints by mode, each with the shared file it sources taken in
   * - ``rtf_tile_pin_order.cfg``
     - the tile's pin order
   * - ``rtf_tile_model_check.txt``
     - the tile's timing models against its sign-off at every port, setup and hold, SS, TT and FF
   * - ``rtf_tile_model_check_{func,shift}.txt``
     - the same over the models' index, at three data edges and loads and two clock-pin edges (release 1.2)
   * - ``rtf_tile_models_against_flat.txt``
     - every tile data pin of the top through the models against flat timing (release 1.2)
   * - ``MANIFEST``, ``SHA256SUMS``
     - each file with its sha256, the commit, and the sign-off run behind it

The SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which sets each port delay against
the mean clock arrival at the port registers. A tool without that file must add the arrivals of
`Clocks`_ to the delays of `Port budgets`_.

The SRAM cells in the top's GDS are empty, because the kit has no layout for ``fakeram7_256x32``.
The chip's GDS must supply the SRAM layout.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value (um)
   * - die
     - L with corners (0, 0), (374.058, 0), (374.058, 191.970), (282.204, 191.970), (282.204, 254.070), (0, 254.070)
   * - notch
     - 91.854 by 62.100, from (282.204, 191.970) to (374.058, 254.070)
   * - core
     - 1.026 in from the die on the west and east, 1.080 on the south and north, inside corner at (281.178, 190.890)
   * - leg
     - 280.152 by 62.100 above the tile array, with the SRAMs in one row along its north edge
   * - tiles
     - 87.210 square, all R0, origins at x = 5.040, 97.296, 189.552, 281.808 and y = 97.536 (north row), 5.184 (south row)
   * - channels
     - 5.046 between columns, 5.142 between rows, no cells

The die's size, the tile origins and the channels are those of RTL freeze (*How the results were
built*, RTL freeze). The leg's width follows the top's synthesized area (``flow/rtf_top/outline.tcl``).
The lanes' bin lists made the top 1,620 um2 larger in synthesis, so the leg is 57.510 um wider than in
release 1.2 and the notch starts at x = 282.204, where it started at x = 224.694. The link block must fit
the smaller notch. The figures are read from the floorplan's log of top 34 (``FLW-0910``, ``FLW-0912``).

The kit's technology LEF defines no overlap layer, so the abstract cannot state the L.
``rtf_top.lef`` is a rectangle of 374.058 by 254.070 um, and the notch carries an obstruction on every
layer, as it does in the top's database.
The chip floorplan must therefore let the link block overlap the block's rectangle in the notch.
Every layer from M1 to M9 is obstructed over the L, and no chip route can cross the block.
Inside it, signals use M1 to M7, and M8 and M9 carry only the supply mesh.

Pins
====

Top
---

Pins are 0.192 um deep, 0.024 um wide on M4 and 0.032 um on M6, and alternate between M4 and M6 from
the north. Each bus runs in bit order, bit 0 northmost, from the floorplan of ``98112c7`` on (tops 25
and 26); tops 22 and 23 had the bits of each bus in an order that came from object addresses and that
the flow cannot build again (run record *Whole sign-off run of the top*, The fifth one-command run).
The spans below are the pin centres, read from the final database of top 26.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 20 24

   * - Ports, north to south
     - Edge
     - Layer
     - y (um)
     - Notes
   * - ``trk_tdata[63:0]``, ``trk_tlast``, ``trk_tvalid``, ``trk_tready``
     - west, x = 0
     - M4, M6
     - 253.068 to 221.340
     - track stream
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - west
     - M4, M6
     - 220.880 to 213.136
     - ring input
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - west
     - M4, M6
     - 212.700 to 204.972
     - ring output
   * - ``clk``, ``ring_clk``
     - west
     - M6, M4
     - 204.496, 204.012
     -
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``
     - west
     - M6, M4, M6
     - 203.536 to 202.576
     -
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - west
     - M4, M6
     - 202.092 to 192.976
     -
   * - lane 0: ``stub_valid[0]``, ``stub_ready[0]``, ``stub_data[23:0]``
     - leg east, x = 282.204
     - M4, M6
     - 253.068 to 238.480
     - faces the notch
   * - lanes 1, 2 and 3, in the same order
     - leg east
     - M4, M6
     - 237.900 to 192.976
     - 15.168 um a lane
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     -
     - see `Supply`_

Tile
----

The tile's pins matter to the chip only for a hierarchical analysis. Facing pins share their offset and
layer on opposite edges, and a tile-to-tile net crosses its channel straight. The handed
``rtf_tile_pin_order.cfg`` (from ``flow/rtf_tile/pin_order.cfg``) gives one pin per line as edge, layer,
offset in um from the tile's west corner on the north and south edges or from its south corner on the
east and west edges, and port.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Ports
     - Edge
     - Layer
     - Offset (um)
   * - ``n_bdr_i``, ``n_bdr_o`` (98 each), interleaved
     - north
     - M5
     - 3.036 to 84.204
   * - ``n_stub_*`` (20)
     - north
     - M5
     - 40.716 to 48.348
   * - ``clk``, ``ring_clk``
     - north
     - M5
     - 44.364, 44.940
   * - ``rst_n``, ``ring_rst_n``, ``cfg_clear_n``, ``scan_en``, ``tile_col``, ``tile_row``
     - north
     - M5
     - 39.564 to 49.404
   * - ``s_bdr_*``, ``s_stub_*``
     - south
     - M5
     - as their north partners
   * - ``e_bdr_i`` / ``e_bdr_o`` (113 each)
     - east
     - M6 / M4
     - 3.344 to 84.176 / 3.084 to 83.916
   * - ``e_scan_in``, ``e_ring_*``, ``e_res_*``
     - east
     - M4, M6
     - 36.252 to 58.768
   * - ``w_*``
     - west
     - as their east partners
     - as their east partners
   * - ``VDD``, ``VSS``
     - over the tile
     - M6
     - straps at a 5.4 um pitch

Supply
======

The block has one supply pair, and its pins are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the top's own rows
   * - M5, M6
     - 0.120, 0.288
     - 5.4
     - straps over the top's rows, and the tile's own straps in each tile, whose M6 holds its supply pins
   * - M7
     - 0.544
     - 10.8
     - over the whole L, down onto the tiles' M6 pins
   * - M8, M9
     - 1.6
     - 20.0
     - mesh over the whole L with VDD and VSS 0.4 um apart, M9 vertical and carrying the block pins

The SRAMs' M4 supply pins are joined by M5 straps at a 2.16 um pitch, which meet the core grid's M6.

The sign-off feeds each net along the whole length of its M9 pins. On that basis the static drop on
the workload is 1.61% on VDD (11.2 mV) and 1.67% on VSS (11.7 mV) in the top (top whole run 12), and
0.26% (1.8 mV) in the tile (tile whole run 12), against shares of 2% and 1% of the 3% per rail.
The top draws 124.8 mW on the workload at the typical corner (top whole run 12), with each SRAM taken at 3 mW.
The plan feeds M9 from bumps at a 40 um pitch. The drop from the bumps to the straps is not in these
figures, and it must fit in what the chip leaves of the 3%.

Clocks
======

``clk`` is the core clock, 1.0 ns in ``func``. ``ring_clk`` is the ring clock, 10 ns and asynchronous
to ``clk``. In ``shift`` both run at 10 ns. Both enter on the west edge, and every crossing between
them is inside the block.

The port budgets count from the mean clock arrival at the block's port registers. The chip sees the
block's clock pins with these insertion delays.

.. list-table:: Mean clock arrival at the port registers, from the clock pin (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, top
     - 498.0
     - 371.9
     - 300.5
     - top whole run 12
   * - ``ring_clk``, top
     - 446.1
     - 329.0
     - 263.6
     - top whole run 12
   * - ``clk``, tile
     - 213.7
     - 161.4
     - 132.5
     - tile whole run 12
   * - ``ring_clk``, tile
     - 167.8
     - 125.0
     - 101.7
     - tile whole run 12

The registers that talk to the block's ports (link block, fitter, ring host) must be clocked at the
same arrival, or the difference comes out of the port budgets.

- Uncertainty of 30 ps for setup and 8 ps for hold is assumed on both clocks in both modes, with 5%
  early and late derates on cells and nets. The chip's jitter and its own skew to the block must fit
  in that.
- The top's port registers of ``clk`` are limited to 50 ps about their mean. Top whole run 14 read
  11.0 ps at SS (11.1 ps in top whole run 12), and 13.8 ps on ``ring_clk``, whose limit is 500 ps. Top whole run 6 (top 18) had
  missed with 74.1 ps, on one register behind a buffer on a long leaf wire; the flow now gives such a
  register a driver of its own.
- Over all 35,711 core flops the skew is limited to 100 ps. Top 27 reads 83.0 ps at SS and 77.8 ps at
  FF (``scripts/flat_timing`` on top whole run 14). Its clock tree keeps top 26's cells and sinks, and
  the 3 ps more at FF, with the top's registers now 3.5 ps past the tiles' span, were not traced. Top 26's ECO variant read 83.0 ps at SS and 74.8 ps at FF, with 36.1 ps (SS) and 24.5 ps (FF) inside a tile and 29.5 ps and 40.1 ps between tile
  clock pins (``scripts/flat_timing`` on top whole run 12); top 18 had missed at FF with 104.6 ps.
- The top's register tree of ``clk`` is aligned to the tiles' flops, and each SRAM clock pin has a
  driver of its own. A slow or late register clock pin gets one as well, though top 26 had none. The
  core reset register, which drives every tile's reset input, is clocked about 27 ps early at the
  estimate (run record *Top clock tree: register slew and skew*).
- Every clock pin is timed as driven by ``BUFx2_ASAP7_75t_R``.

Port budgets
============

These are the delays the block assumes outside it, counted from the mean arrivals of `Clocks`_.
Inputs are timed as driven by ``BUFx2_ASAP7_75t_R``, and the block met them in both modes. In top whole
run 14 the worst setup slack is +18.7 ps at SS (on ``trk_tready``), the worst hold slack +7.1 ps at FF
(inside the top), and the worst hold slack on an output +39.6 ps at FF (``ring_out_data[5]``).

.. list-table::
   :header-rows: 1
   :widths: 32 10 14 14 10 20

   * - Ports
     - Dir
     - Clock
     - Max delay
     - Min delay
     - Load
   * - ``stub_valid``, ``stub_data``
     - in
     - ``clk``
     - 400 ps
     - 0 ps
     -
   * - ``stub_ready``
     - out
     - ``clk``
     - 400 ps
     - 0 ps
     - 4 fF
   * - ``trk_tready``
     - in
     - ``clk``
     - 550 ps
     - 0 ps
     -
   * - ``trk_tvalid``, ``trk_tdata``, ``trk_tlast``
     - out
     - ``clk``
     - 550 ps
     - 0 ps
     - 10 fF
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 4.5 ns
     - 0 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 4.5 ns
     - 0 ns
     - 4 fF
   * - ``scan_in[k]``
     - in
     - ``ring_clk`` for k = 3, 7, 9, else ``clk``
     - 100 ps
     - 0 ps
     -
   * - ``scan_out[k]``
     - out
     - as ``scan_in[k]``
     - 500 ps, 5 ns in ``shift``
     - 0 ps
     - 4 fF
   * - ``scan_en``
     - in
     - ``clk``
     - 500 ps, 5 ns in ``shift``
     - 0 ps
     -

The link block, in the notch, thus has 400 ps from its clock to the block's pins and 400 ps from
``stub_ready`` to its own registers. The fitter, across the die, has 550 ps each way.
A min delay of 0 ps means that no input may change before the edge reaches the port registers.
In ``shift`` the stub, track and ring ports keep these delays against the 10 ns clocks.

Resets
======

``rst_n`` resets the core and is the interface reset of the stub lanes and the track stream, so the
link block's lane senders and the fitter's receiver must reset with it. ``ring_rst_n`` resets the ring.
Both are active low, asserted asynchronously and released through synchronizers inside the block.
Each port is timed with a maximum delay of 1,000 ps to its synchronizers and no hold check, and
``shift`` holds both inactive.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Reset
     - Asserted for at least
     - After the release
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 4 ``ring_clk`` cycles
     - ``stub_ready`` rises within 8 ``clk`` cycles
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - a frame is taken from the third rising edge of ``ring_clk``
   * - both (power-on)
     - both together for 4 ``ring_clk`` cycles, and each for its own minimum
     - the staged configuration is cleared, and the host writes and commits it before the first event

A core reset alone keeps the staged configuration, and a commit frame alone restores it afterwards. A ring
reset alone can lose a commit in flight, and *Cobia-RTF interface*, section Recovery after a ring
reset, gives the host's steps. Resets that follow each other at the ports 2 ns apart or more keep the
staged values, in either order. Closer resets and shorter overlaps are forbidden, and the minimum
lengths and the 2 ns are derived in *Cobia-RTF specification*, section Minimum lengths.

Scan
====

``scan_en`` is 1 for the whole of ``shift`` and 0 in ``func``, and it is also the test enable of
every clock gate. In ``shift`` both clocks run at 10 ns and both resets are held high. Every flop is
a scan flop except the two-flop reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 12 50 14 24

   * - Chain
     - Route
     - Clock
     - Flops
   * - 0, 1, 2
     - tile chain k through the north row, east to west
     - ``clk``
     - 5,204, 5,196, 5,200
   * - 3
     - tile chain 3 through the north row
     - ``ring_clk``
     - 1,340
   * - 4, 5, 6
     - tile chain k - 4 through the south row
     - ``clk``
     - 5,204, 5,196, 5,200
   * - 7
     - tile chain 3 through the south row
     - ``ring_clk``
     - 1,340
   * - 8
     - top flops
     - ``clk``
     - 5,029
   * - 9
     - top flops
     - ``ring_clk``
     - 354

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. A full load takes 5,204 shift cycles.
The lengths come from ``scripts/scan_shift`` in the sixth one-command run, on the final netlists of
tile whole run 12 and top 26's ECO variant. It shifted 5,404 cycles at 100 MHz through all 39,263 scan
flops on intact chains without a mismatch.
Each scan input and output has a port buffer, and top whole run 12 found no port that meets logic
without one.

Configuration ring
==================

The host talks to the block over ``ring_in_valid`` and ``ring_in_data[15:0]`` and hears back on
``ring_out_valid`` and ``ring_out_data[15:0]``, all on ``ring_clk`` at the west edge.
A frame is two words in consecutive cycles, and the formats, responses and register maps are in
*Cobia-RTF interface*, section Configuration ring.
Inside, the ring runs through the top's node, the north row from tile (3, 0) west, back through the
top, the south row from tile (3, 1) west, and back to ``ring_out``. Each node takes two ring cycles.
Frames leave in the order in which they entered, and a host may send them back to back.

What rests on the SRAM's typical-only model
===========================================

The kit gives ``fakeram7_256x32`` a Liberty file at the typical corner only. The SDCs derate its
delays by 10% either way, and the sign-off times it with that file at every corner. These figures are
therefore estimates:

- setup and hold on every path into and out of the SRAMs at SS and FF, and the top's slacks where
  those paths are the worst
- the 25 ps hold margin at the SRAM inputs and the 81 delay cells it took (top 26)
- the SRAMs' share of the power and of the drop, at 3 mW each as the specification takes them

The SRAM has no layout in the kit either (see `Views`_), and DRC and LVS do not see inside it.

Limits at the tile's pins
=========================

Each pin of the tile's Liberty carries a limit, so that the top's flow and sign-off judge the edge at a
tile input and the load on a tile output as they judge a cell's. The limits follow from what the tile
was signed off with:

- An input may reach the lowest limit of the pins that it drives inside the tile, less the slew that
  the tile's own wire adds on the way to them.
- An output may drive its driving cell's ``max_capacitance`` less the wire and pins of its net inside
  the tile. Its ``max_transition`` is the lowest limit among the driver and the other pins on that net,
  each less the amount by which its slew exceeds the port's.

.. list-table:: Limits in the tile's views (``scripts/tile_views``, from tile whole run 13)
   :header-rows: 1

   * - Limit
     - SS
     - TT
     - FF
   * - input ``max_transition`` (ps)
     - 308.4 (``ring_clk``) to 319.9
     - 308.1 to 319.9
     - 307.6 to 319.9
   * - output ``max_capacitance`` (fF)
     - 87.5 (``w_ring_data[5]``) to 92.1
     - 87.5 to 92.1
     - 87.5 to 92.1
   * - output ``max_transition`` (ps)
     - 320.0
     - 320.0
     - 320.0

The tile's sign-off drives each input with ``BUFx2_ASAP7_75t_R`` and loads each output with 2 fF.
Release 1.2's timing models hold over the whole range that the limits allow (see `What the tile's
timing models carry`_). The tile was not signed off again at another input transition, and at its own
input limits it misses some of its port budgets (``rst_n`` -49.8 ps and ``e_res_data[23]`` -87.0 ps at
SS). Those budgets are the tile sign-off's. At the top the models carry the real figures, so the top's
own timing judges such a path. Both limits of an output apply: at its ``max_capacitance`` the edge at an
output exceeds its ``max_transition`` (620 ps at ``w_ring_data[5]`` at SS under 87.5 fF).

What the tile's timing models carry
===================================

The models of release 1.2 are written by ``scripts/tile_views`` from the tile's sign-off run (tile whole
run 15; views run 3 wrote the same files from tile whole run 14), one session of one thread for each corner and index point set, with the sign-off's netlist,
parasitics, constraints and derates, and with every port an ideal source whose edge is the index point.

- Each input's setup and hold constraint against each clock is a table by the edge at the clock pin
  (10 to 310 ps) and at the input (1 to 330 ps). It carries the derates inside the tile and the clock
  arrival at each register that the input reaches.
- Each output's clock-to-output delay and transition is a table by the edge at the clock pin and the
  load (1.44 to 92.16 fF), with the late delays on one arc and the early ones on a second arc qualified
  by its clock. The load is what the top adds, and the output pin carries no capacitance of its own.
- The clock pins carry the insertion to the earliest and latest register by their edge.
- Each input carries the capacitance range of the pins behind it with the wire, because the first pin
  is mostly a hold buffer whose range (0.39 to 0.68 fF) the early analysis reads at its low end.
- The limits are release 1.1's (see `Limits at the tile's pins`_). ``VDD`` and ``VSS`` are supply pins,
  as in the abstract.
- A tool that keeps the clocks ideal subtracts the insertion range from every arc. The models are to
  be read with propagated clocks.

The top's tree brings edges of 29.3 to 220.4 ps to the tile clock pins at SS (25.0 to 217.6 ps at FF).
The row-1 tiles read 166 to 208 ps, because the wire from their last clock buffer to the pin of the
mirrored tile is long. Release 1.1's models were taken at the sign-off's drive and missed that range.

Two checks judge the models, and ``make signoff`` fails if either does:

- ``scripts/model_check`` times the signed-off tile and a wrapper around its model with the same port
  conditions at every port, setup and hold, SS, TT and FF, in both modes, at the sign-off's own SDC and
  at three data conditions (the sign-off's drive and load, halfway, and every pin at its limit) at
  clock-pin edges of 25 and 220 ps. In the release run no check is more than +2.74 ps optimistic or
  -2.76 ps pessimistic (the figures of views run 3). Release 1.1's views fail it at the limits by up to +110.8 ps.
- ``scripts/model_flat`` compares, for every data pin of the eight tiles (8,536 pins), the worst setup and
  hold slack through it in the top's own timing with the models against flat timing through the tiles'
  netlists and SPEF, from the same top netlist, SPEF and constraints, in both modes at SS and FF. It fails
  where the models are more than 5 ps optimistic.

.. list-table:: Models against flat timing at every tile pin of the top
   :header-rows: 1

   * - Views
     - Failing rows at SS
     - Worst optimism (ps)
     - Worst pessimism (ps)
     - Run
   * - release 1.1
     - 1,966 (functional)
     - +71.0 (``u_tile_c3_r0/rst_n`` setup)
     - -65.9 (``u_tile_c3_r0/rst_n`` hold)
     - top whole run 15
   * - release 1.2
     - 0
     - +2.41 (``u_tile_c0_r0/w_ring_data[5]`` hold)
     - -6.63 (``u_tile_c3_r1/e_scan_in[1]`` setup, shift mode)
     - top whole run 17 (16)

The core reset path into ``u_tile_c1_r1`` shows the change. The top's sign-off read it at +83.7 ps of
setup slack through release 1.1's models and flat timing at +20.1 ps, because its 234 ps edge lay far from
the sign-off's drive. Through release 1.2's models it reads +19.8 ps against +20.1 ps flat.

Release 1.0's flow sets 110 ps of setup uncertainty at the tile clock pins (``constraints/rtf_top_flow.sdc``),
80 ps over sign-off's, as room for that optimism of the old models. With release 1.2's models at most
2.41 ps optimistic against flat timing at every tile pin, it stands for nothing that the models leave
out. It stays in release 1.0's flow only because that layout was built with it, and it never reached
sign-off, which reads 30 ps. An integrator can time the chip through release 1.2's models with the
figures above as their error, within the edges and loads of their tables, and needs no further room on
paths into a tile.

What is not signed off
======================

The tile reads SIGNOFF PASS on the port review's bench (tile whole run 18). The top reads SIGNOFF OPEN
in top whole run 20: every check passes but the goal of the stub latency, 33 cycles against 14, which
stands in ``signoff/pending`` with its cause (*Cobia-RTF specification*, Latency). The design is
therefore not signed off. Every own check, flat timing and the models against flat timing pass on top
39. Open on these layouts:

- the stub latency above, for which a cycle model gives a lane reader that would meet it (run record
  *Read admission in the cycle model*), not built;
- thin hold at the top, +6.1 ps at FF in sign-off and +3.2 ps in flat timing inside a tile;
- the tile-input ECO, which needs a buffer beside the row channel for the south row's reset pins (run
  record *Whole sign-off run of the top*, Runs 18 and 20);
- the tile clock pins, 24.1 ps at SS and 35.5 ps at FF against the plan's 25 ps share, and the tile's
  insertion, 216.6 ps at SS against 170 ps, in flat timing on top whole run 20.

Release 1.2's open items, measured on its layouts:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - Figure
     - Run
   * - thin margins
     - tile setup +0.7 ps at SS, on an input port path (``e_bdr_i[83]``); top hold +7.1 ps at FF (+6.3 ps
       in release 1.0); flat hold +2.7 ps at FF inside a tile
     - tile whole runs 13 to 15, top whole runs 14 to 17, ``scripts/flat_timing`` on them
   * - ECO convergence
     - the tile-input ECO took all three of its rounds, because each round's rerouting pushed one to three
       ring inputs of ``u_tile_c3_r1`` that had no repeater over the limit less 10%
     - tops 27, 29 and 32
   * - ring-pass slew
     - ``u_ring_pass/_63_`` at 319.3 ps at SS against 320 ps in tops 22 and 23; the ECO's repair sized
       it on a load without its wire (EST-0027), and INVx3 reads 229.3 ps on the same SPEF. Top 26's worst
       data slew is 259.7 ps, but the ECO's repair in the release run again warned EST-0027
     - top whole runs 8, 9 and 12
   * - tile insertion
     - 217.6 ps at SS in flat timing (219.4 ps in tops 22 and 23) against the plan's 170 ps share
     - ``scripts/flat_timing`` on top whole run 14
   * - tile clock pins
     - 29.6 ps at SS and 40.1 ps at FF (37.4 and 48.4 ps in tops 22 and 23) against the plan's 25 ps
       share; the skew over all core flops holds (83.0 and 77.8 ps against 100)
     - ``scripts/flat_timing`` on top whole run 14
   * - clock-pin guard
     - the top's register-clock-pin step gives a driver to at most ``CLOCK_PIN_MAX`` (8) pins and stops
       the flow above it, so a register tree that spreads stops the flow rather than being mended; top 26
       needed no such driver
     - the sixth one-command run

The east column's tile inputs, which release 1.0 left with edges of up to 1.93 ns, are within their
limits in release 1.1: the worst is 266.9 ps at ``u_tile_c3_r1/e_ring_valid`` against 319.8 ps (run
record *Repeaters on the tile inputs*).

The top's ECO of release 1.0 (``flow/lib/eco.tcl``, ``make top_eco``) resized two ring-pass inverters and
one delay cell of top 22, and the same three on top 23, and rerouted six nets. On tops 25 and 26 it added
two hold buffers and rerouted four nets. Release 1.1's ECO (``flow/rtf_top/eco_slew.tcl``,
``make top_r11``) added 96 repeaters to top 26's ECO variant and rerouted 139 nets (top 27), and the
same to top 28's in the release run (top 29). No ECO has been
taken on the tile.
