Own checks
==========

The project's own scripts cover what ``signoff`` does not measure. Each has a self-test that damages a
copy of its input and must fail on it.

Self-tests
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Damaged input
     - Result
   * - ``scripts/scan_shift --self-test``
     - one SI pin left open in tile chain 1, and the SE of a clock gate on chain 0 tied low (in the
       tile netlist, so every tile has both)
     - walk fails on chains 1 and 5, simulation on chains 0 and 4, as expected (placed netlists, 15 min)
   * - ``scripts/four_state --self-test``
     - ``u_output/tvalid`` fed its own value instead of its reset
     - fails with ``trk_tvalid`` unknown (3.5 min)
   * - ``scripts/scan_inputs.tcl`` with ``SCAN_INPUTS_SELF_TEST=1``
     - ``e_scan_in[0]`` of the final tile also joined to the D pin of the flop it feeds
     - fails on ``e_scan_in[0]`` (``u_border/n_bdr_o[95]/D``), passes the other three; exit 1 (final
       tile of the clean rebuild, under a minute)
   * - ``scripts/flat_timing --self-test``
     - half period; one tile's clock cells derated three times; a missing tile SPEF
     - setup WNS -850.3 ps; skew 662.4 ps; stops on the missing file (clock-tree databases, 4.3 min)
   * - ``scripts/check_layout.tcl`` with ``CHECK_SELF_TEST=1``
     - 15 damaged copies of the placed top and 6 of the placed tile (utilization off target, hold-named
       and HB cells, an SLVT swap, an unclassified cell, a tap in a channel, a wider channel, swapped
       tile pins, a jog, a layer change, a long route, an unrouted net)
     - every damaged copy failed its check, at both levels

Results on the clean rebuild
----------------------------

Both levels as rebuilt in one clean clone (tile whole run 4, top run 12 of the run table), run by
``make`` beside the top's whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - ``scripts/four_state``
     - PASS
     - every control output known from clk cycle 50, before the release at 60, and never unknown after
       it; one track word and two ring words returned; ``trk_tdata`` unknown in 77 idle samples (data,
       not control). The tiles' chains now end on registers with a reset (93 s)
   * - ``scripts/scan_shift``
     - PASS
     - all 39,260 scan flops on intact chains: chains 0 to 2 and 4 to 6 of 5,200 flops (4 tiles of
       1,300), 3 and 7 of 1,340 (ring domain), 8 of 5,029 and 9 of 351 at the top; 5,400 shift cycles at
       100 MHz, no mismatch (954 s of simulation)
   * - ``scripts/scan_inputs.tcl``
     - PASS
     - each of the tile's four scan inputs reaches one SI pin, of ``u_border/n_bdr_o[95]``,
       ``u_border/east_in[47]``, ``u_border/e_bdr_o[56]`` and ``u_config/u_node/reg_wdata[15]``, whose
       SE comes from ``scan_en``
   * - ``scripts/flat_timing`` (after both whole runs, their netlists and SS parasitics)
     - FAIL
     - func SS setup -533.1 ps, FF -114.4 ps, on ``scan_in[6]`` to the first scan flop of
       ``u_tile_c3_r1``: the top's false path to ``u_tile_*/e_scan_in*`` names tile pins, which the
       flat analysis does not honour; the other classes meet setup at SS (top +2.9, inside tiles
       +45.8, tile to top +145.7, tile to tile +370.9 ps); FF hold -4.4 ps from
       ``u_ring_return/out_data[12]`` to the port ``ring_out_data[12]`` (func and shift); 305 s
   * - skew (inside ``flat_timing``)
     - FAIL
     - 35,711 flops of ``clk``: 106.6 ps at SS (inside a tile 35.4, between tile clock pins 28.8, top
       beyond the tiles 24.8, tile insertion 218.1) and 107.9 ps at FF
   * - ``scripts/check_layout.tcl``, tile
     - PASS
     - utilization 56.2% placed and 62.3% final; hold cells 6.87% of cell area (3,044); SLVT 2.50% of
       33,015 cells
   * - ``scripts/check_layout.tcl``, top
     - FAIL
     - utilization of the leg 50.9% placed and 53.3% final; channels 5.046 to 5.142 um with no cell;
       hold cells 2.73% (1,223 hold buffers and the 78 SRAM delay cells); SLVT 0.28%; 2,748
       tile-to-tile nets all facing on one layer and coordinate, 2,742 routed straight and 6 with a jog
       and a layer change (``east_out[400]``, ``[626]``, ``[852]``, all at y = 126.54 um on M4,
       ``north_in[221]``, ``[439]``, ``north_out[439]`` on M5), none longer than the channel plus 2 um
       (longest 5.664 um over 5.142 um)

Results on the layout of the previous build
-------------------------------------------

The tile is the routed one (``base/6_final``, signed off to OPEN) and the top the one routed with two
passes of detailed routing (``base/6_final``). Flat timing read the flow's own SPEF of each level
(``6_final.spef``), because the top's sign-off run had not written its parasitics yet.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - ``scripts/four_state``
     - FAIL
     - ``scan_out[3]`` and ``[7]`` stay unknown until clk cycles 99 and 199 after the release at 60.
       Each is the end of a tile's ring-domain chain, which stops on ``u_config/u_node/out_data[15]``,
       a register without reset. Every other control output is known throughout, and the returned
       track word, ring header and status are right. The top's own chains (``scan_out[8]``, ``[9]``)
       now end on reset registers and pass.
   * - ``scripts/flat_timing``
     - FAIL
     - func SS setup -27.9 ps (``trk_tready`` to ``u_output/tdata``, a top input path), top to tile
       -19.4 ps; FF hold -6.6 ps (``u_fill/word`` to an SRAM's ``wd_in``), -0.5 ps inside a tile
       (4 to 6 ps worse flat than alone, as expected); shift SS passes, shift FF fails on the same
       hold path
   * - skew (``scripts/skew.tcl``, inside ``flat_timing``)
     - FAIL at SS, pass at FF
     - 35,711 flops of ``clk``: 116.4 ps at SS (inside a tile 53.1, between tile clock pins 25.6, top
       beyond the tiles 13.4, tile insertion 279.0) and 93.6 ps at FF
   * - ``scripts/check_layout.tcl``, tile
     - PASS
     - utilization 56.1% placed and 62.8% final; hold cells 6.31% of cell area (2,835); SLVT 0.70%
   * - ``scripts/check_layout.tcl``, top
     - FAIL
     - utilization of the leg 51.0% placed and 53.3% final; channels 5.046 to 5.142 um with no cell;
       hold cells 2.06% (941); SLVT 0.31%; 2,748 tile-to-tile nets all facing on one layer and
       coordinate, 2,743 routed straight and 5 with a jog and a layer change (``east_out[400]``,
       ``[626]``, ``[852]``, ``north_in[221]``, ``[439]``), none longer than the channel plus 2 um
       (longest 5.760 um over 5.142 um)
   * - ``scripts/scan_shift``
     - PASS
     - all 39,260 scan flops on intact chains: chains 0 to 2 and 4 to 6 of 5,200 flops (4 tiles of
       1,300), 3 and 7 of 1,340 (ring domain), 8 of 5,029 and 9 of 351 at the top; 5,400 shift cycles
       at 100 MHz, no mismatch (1,004 s of simulation)

