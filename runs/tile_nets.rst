Tile-to-tile nets on the routed top
===================================

The requirements measure one result on the layout: every net between two tiles joins facing pins and
runs straight across its channel, on the pins' layer, no longer than the channel plus 2 um.
``scripts/check_layout.tcl`` (``make layout_checks``) reads it from the top's final database. The figures
below are from the final top: top 22, the top of the third one-command run at ``abb4492``, in the ECO
variant that ``make signoff`` at ``b1d7c2e`` signed off (``make signoff`` runs ``make layout_checks`` on
the databases that the sign-off judges; run record *Whole sign-off run of the top*, Run 8). Its
tile-to-tile nets were drawn straight before global routing (``flow/rtf_top/grt.tcl``), kept through
detailed routing, and untouched by the ECO. Top 18 (top whole run 6) and top whole run 3 (run record
*Closing the top*) gave the same figures. Top 23, the top of the fourth one-command run at ``6ea1bfa``,
in its ECO variant (top whole run 9), has the layout of top 22's ECO variant, and its
``make layout_checks`` wrote the same list of nets byte for byte. Top 25, with the top's west pins in
bit order (top whole run 11), wrote that list byte for byte again: the tile-to-tile nets are drawn by
the flow, not placed by the router, and the pin order of the top's own ports does not touch them. Top 26,
the top of release 1.0 (top whole run 12, ``make signoff`` at ``c8f3181`` from an empty ``build/``), is
top 25 byte for byte, and its ``make layout_checks`` passed with the same line::

    PASS tile-to-tile routes final: 2,748 of 2,748 straight on the pin layer within channel + 2.0 um, 0 faulty, 0 unrouted

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - nets between two tiles
     - 2,748: 1,884 east-west across the three column channels, 864 north-south across the row channel
   * - layers
     - east-west 942 on M4 and 942 on M6, north-south 864 on M5, each on its pins' layer
   * - facing check
     - 0 of 2,748 with pins off one layer and coordinate
   * - jogs or layer changes
     - 0 of 2,748 (top whole run 2: 6)
   * - nets through a repeater of the top
     - 0
   * - longest routed length
     - east-west 5.238 um against 5.046 + 2 um; north-south 5.334 um against 5.142 + 2 um

From the check's report on top 22's ECO variant::

    PASS tile-to-tile pins final: 2,748 nets (1,884 east-west, 864 north-south), 0 not facing on one layer and coordinate
         final: 0 tile links pass through repeaters at the top and are not tile-to-tile nets
    PASS tile-to-tile routes final: 2,748 of 2,748 straight on the pin layer within channel + 2.0 um, 0 faulty, 0 unrouted

and from its list of nets (``build/layout_check/rtf_top_final_tile_nets.txt``)::

    east_in\[226\] pins u_tile_c2_r1/e_bdr_i[0] u_tile_c3_r1/w_bdr_o[0] east_west M6 89.360 / M6 89.360 channel 5.046 routed 5.238 straight
    north_in\[0\] pins u_tile_c3_r1/n_bdr_i[0] u_tile_c3_r0/s_bdr_o[0] north_south M5 296.460 / M5 296.460 channel 5.142 routed 5.334 straight

The routed length runs from pin centre to pin centre, so it exceeds the channel by the pins' depth into
the tiles. The check was seen to fail on a damaged copy of its input (``make self_tests``, run record
*Own checks*); its self-test was not repeated on this layout.
