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

What we changed, and what it gave:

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
south tiles' pins that does not cross a tile. We have not yet read why the router leaves the row
channel for these nets, and each change needs a new top floorplan and route.
