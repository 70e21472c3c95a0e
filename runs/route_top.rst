Routing the top
===============

Global routing of the top did not clear its overflow. A scratch run on the clock-tree database
(``global_route -allow_congestion -congestion_iterations 2``) left 3,450 units of overflow in 3,427
gcells, nearly all of them gcells with no capacity at all.

.. list-table:: Overflow by kind (scratch run on ``4_cts``)
   :header-rows: 1

   * - Kind
     - Gcells
     - Where
   * - vertical, capacity 0
     - 2,736
     - full-height columns over the tiles (x = 126.0, 162.4, 217.2, 241.1 um and others)
   * - horizontal, capacity 0
     - 632
     - one row over the south tiles at y = 34.8 um, taken by ``pass_valid``
   * - with capacity left
     - 59
     - the row channel and the strip

The nets that carry it are few: ``pass_valid`` (611 gcells), ``tile_ring_rst_n`` (305) and a dozen
buffered nets of the same kind (about 150 each), with a few result and receiver nets. Over a tile only
M7 is free, and it runs north-south, so a net that crosses a tile east-west has no track at all, and
one that drops north-south in a column under an M7 strap has none either. These nets reach pins that
the floorplan puts out of the way: the ring leaves the north row at its west end and enters the south
row at its east end (``ring_valid_in[3][1] = pass_valid``), so ``pass_valid`` and ``pass_data`` cross
the whole array, and the south tiles' broadcast pins (``rst_n``, ``ring_rst_n``, ``cfg_clear_n``,
``scan_en``) lie in the row channel.

What changed, and what it gave:

- The core grid's M5 and M6 stubs and their vias were removed from the channels
  (``flow/rtf_top/post_pdn.tcl``, 462 shapes). A scratch route of the tile-to-tile nets alone had
  shown 56 of 63 misses next to those shapes.
- The clock nets first went on M6 and M7 only, and the tile tree carried a rule of double width and
  spacing. Global routing then kept disabling the rules net by net, each round another ten passes, so
  the clock nets went back to M4 and above and the tile tree lost its rule.
- Global routing now runs with ``-allow_congestion`` and ten passes (``flow/rtf_top/grt.tcl`` lets the
  stock stage's incremental passes allow it too). Its antenna repair is skipped, because with the
  overflow kept it left the stage without routes (EST-0005). The flow run ended with 1,280 units of
  overflow (M3 1,071, M5 152, M6 12), setup +0.2 ps and hold met with a 10 ps margin at global route.
- Detailed routing left 12,423 violations after its first pass (18 minutes on 10 threads), and the
  second pass had not ended after 16 minutes. The top is therefore taken to GDS after two passes
  (``DETAILED_ROUTE_END_ITERATION = 1``, the index of the last pass), so that the sign-off can be run
  whole on it, dirty.

The cure belongs to the floorplan, not to the router: a corridor east-west under the array (the
margin is 4 um) wide enough for the ring's return and the buffered broadcast nets, and a path to the
south tiles' pins that does not cross a tile.

Corridors
---------

Reading the pins of the overflowing nets on the routed database (``5_1_grt.odb``) showed why the
router left the corridors alone:

- ``pass_valid`` ran from ``u_ring_pass/_39_`` at x = 3.6 um (the placer put the gate beside its
  register in the west margin) to the south row's ring input at x = 368.8 um, y = 46.6 um. Both ends lie
  at the height of the south tiles, so the straight segment between them crosses four tiles; its
  ``pass_data`` siblings had their gates in the east margin and routed clean.
- The tie cells of the south tiles' ``tile_row`` and ``tile_col`` pins, which sit in the row channel,
  had been legalised into the south margin under each tile (the channel has no rows), so each tie net
  ran straight up through the tile, 88 um.
- The broadcast nets to the south tiles (``rst_n``, ``ring_rst_n``, ``cfg_clear_n``, ``scan_en``) had
  their repeaters in the strip or, after placement repair, in the south margin under the pin; again the
  segments ran straight across a tile.

Global routing mends an overflowing segment only near its straight line, so none of these found the
margins or the row channel, tens of microns away. Two scratch runs on the clock-tree database moved
the cells by script and routed again:

.. list-table:: Scratch global routes on the old ``4_cts.odb`` (old tile views)
   :header-rows: 1

   * - Change
     - Overflow
     - Left
   * - none (flow run 5)
     - 1,280
     - ring, ties, broadcast nets
   * - A: ring pass cells at the south-west and east margins, ties at the row channel's mouths
     - 2,010
     - one reset net of the ring pass across the south tiles, two broadcast nets whose placement
       buffers stayed in the south margin
   * - B: A, plus one buffer per side at the mouths for the south tiles' broadcast pins
     - 1,291
     - the same ring net and two broadcast nets; the result nets in the west margin

So the flow now places those cells itself (``flow/rtf_top/corridors.tcl``, before global placement,
held fixed through it and released for legalisation after it):

- the ring pass registers together at the strip's west end, and the 17 gates that drive the south
  row's ring input at the strip's east end, so that the ring runs up the west margin, along the strip
  and down the east margin. A first version put the output registers at the east end; the top's
  ``ring_clk`` tree then had a branch to that corner with long-wire repeaters, some registers were
  clocked 250 ps after others, and hold repair after the tree stalled at -92.8 ps on a scan input
  (``u_config/staged_high[2]/SI``);
- the 12 tie cells of the south tiles' row-channel pins at the row channel's mouths in the west and
  east margins;
- a new BUFx4 per side (8 in all) at the mouths, driving the south tiles' ``rst_n``, ``ring_rst_n``,
  ``cfg_clear_n`` and ``scan_en`` along the row channel. Timing-driven placement first strips every
  buffer (``remove_buffers``), so these are made right after that step.

With the old tile views (flow run 13) global routing then left 23 units of overflow in 11 gcells,
all on the result and ring nets that climb the west margin beside the north-west tile, against 1,280.
Setup at global route read -81 ps on the south row's scan inputs (``u_tile_c3_r1/e_scan_in[1]``):
the route from the ``scan_in`` ports on the leg's west edge to the south-east tile is now 555 um
through the corridors. In functional mode those pins reach only SI pins inside the tile, whose SE is
held at 0, so the functional and flow SDCs carry a setup-only false path to ``u_tile_*/e_scan_in*``,
and ``scripts/scan_inputs.tcl`` proves the premise on the tile's final netlist (shift mode still times
them, at 10 ns).

A detailed-routing trial on that database (5 threads, stopped after the second pass had run half
way to free the cores) left 8,987 violations after the first pass (28 minutes; mostly end-of-line
keep-outs, rechecks and shorts on M2 in the leg) and 4,488 half way through the second, against 12,423
and 1,070 after two passes before the corridors.

The channel trim of the core grid (``post_pdn.tcl``) now keeps the pieces of a strap that lie outside
the array (12 pieces: M5 straps along the column channels into the strip and the south margin, M6
straps along the row channel into the west and east margins), instead of deleting the whole strap,
which had cut 43 VDD pins in the margins off the grid.
