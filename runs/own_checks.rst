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
     - fails on ``e_scan_in[0]`` (``u_border/n_bdr_o[95]/D``), passes the other three, exit 1, and
       writes no list of proven pins (final tile of the clean rebuild and its sign-off layout, under a
       minute each)
   * - ``scripts/flat_timing --self-test``
     - half period; one tile's clock cells derated three times; a missing tile SPEF; a list of proven
       scan pins that names the D pin of the first flop of chain 0 instead of its SI pin
     - setup WNS -538.5 ps; skew 511.2 ps; stops on the missing file; stops because the scan inputs
       disagree with the proof, in all eight tiles (sign-off netlists of the clean rebuild, commit
       4662d23, 5.0 min)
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
   * - ``scripts/flat_timing`` (after both whole runs, their netlists and SS parasitics, commit 4662d23)
     - FAIL
     - func SS setup -38.5 ps from ``u_reset/core_rst_n`` to ``u_tile_c2_r1/core_rst_n`` (D), which
       the top's sign-off meets by +43.1 ps at the tile pin; every other class meets setup and hold at
       both corners and in both modes (worst hold +2.5 ps at SS, +3.8 ps at FF); 309 s. The next
       section gives the figures and the fixes that led to them.
   * - skew (inside ``flat_timing``)
     - FAIL
     - 35,711 flops of ``clk``: 106.6 ps at SS (inside a tile 35.4, between tile clock pins 28.8, top
       beyond the tiles 24.8, tile insertion 218.1) and 107.9 ps at FF (inside a tile 23.2, between
       tile clock pins 39.4, top beyond the tiles 35.3, tile insertion 141.9)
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

Flat timing on the clean rebuild
--------------------------------

The run was made with the scripts of commit 4662d23 on the clean rebuild's sign-off outputs: both
levels' ``layout/final.v`` and ``parasitics/SS.spef``, and the tile's ``layout/final.odb`` for the
scan input proof. The SS, TT and FF SPEF files of each sign-off run are byte-identical, because one
set of extraction rules serves every corner, so reading SS at FF is right.

The first run on these inputs failed on two faults of the flat script.

- The functional SDC sets ``set_false_path -setup -to [get_pins u_tile_*/e_scan_in*]``. With the
  tiles flattened in, these pins are no timing endpoints, OpenSTA drops them (``Warning 1551 ...
  'u_tile_c3_r1/e_scan_in[0]' is not a valid endpoint``) and the scan inputs were timed at 1 GHz
  (-533.1 ps at SS from ``scan_in[6]`` to ``u_tile_c3_r1/u_border/e_bdr_o[56]/SI``).
  ``scripts/scan_inputs.tcl`` now writes the SI pins that it proves, and the flat session sets the
  false path on exactly those 32 pins (four chains in eight tiles). It first checks that they are
  the endpoints that each tile's ``e_scan_in`` pins reach in the flat netlist, and stops when the two
  lists disagree.
- Port delays count from the register nearest the mean clock arrival. The top's sign-off reads each
  tile as a macro and leaves it out of that mean, but the flat session counted the tile flops too.
  The reference of ``ring_clk`` moved from ``u_ring_pass/out_data[12]`` (mean 262.7 ps over 355 top
  registers at FF) to a ring flop in ``u_tile_c2_r0`` (mean 315.2 ps over 3,035), and the mean of
  ``clk`` rose from 280.9 to 327.9 ps. The ring outputs then failed hold at FF. The flat session now
  cuts the tiles' clock inputs while it reads the SDC, so the references are top registers as in
  the top's sign-off.

The hold path to ``ring_out_data[12]`` at FF, with the same launch and data arrival (292.7 ps) in
every case, read as follows. The corrected flat line comes from a separate session on the same
inputs that reported this endpoint, and the sign-off figure from the top's own timing data.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Reference register (early clock arrival)
     - Required
     - Slack
   * - flat, before
     - ``u_tile_c2_r0/u_config/g_layer[2].a_value[9]`` (289.1 ps)
     - 297.1 ps
     - -4.4 ps
   * - flat, after
     - ``u_ring_pass/out_data[12]`` (246.0 ps)
     - 254.0 ps
     - +38.7 ps
   * - top sign-off
     - ``u_ring_pass/out_data[12]``
     -
     - +38.7 ps

The top class now gives the top's sign-off figures (setup +15.9 ps at SS, hold +2.5 ps at SS and
+5.2 ps at FF).

.. list-table:: Worst slack before and after the fixes (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - -533.1
     - -38.5
     - 19.1
     - 2.5
   * - func FF
     - -114.4
     - 209.0
     - -4.4
     - 3.8
   * - shift SS
     - 767.4
     - 767.4
     - 19.1
     - 2.5
   * - shift FF
     - 886.3
     - 886.3
     - -4.4
     - 3.8

.. list-table:: Worst slack by path class after the fixes, setup and hold (ps)
   :header-rows: 1

   * - Class
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - top
     - 15.9 and 2.5
     - 209.0 and 5.2
     - 767.4 and 2.5
     - 886.3 and 5.2
   * - inside tiles
     - 45.8 and 27.5
     - 438.9 and 3.8
     - 843.9 and 27.5
     - 920.2 and 3.8
   * - top to tile
     - -38.5 and 196.2
     - 393.6 and 56.3
     - 8,505.9 and 196.2
     - 8,937.4 and 56.3
   * - tile to top
     - 106.8 and 50.0
     - 225.4 and 34.6
     - 4,606.8 and 50.0
     - 4,716.6 and 34.6
   * - tile to tile
     - 370.9 and 234.2
     - 656.5 and 74.7
     - 9,370.9 and 234.2
     - 9,656.5 and 74.7

The skew figures did not change, since clock arrivals do not depend on port constraints.

.. list-table:: Clock skew of ``clk`` over 35,711 core flops (ps, limit 100)
   :header-rows: 1

   * - Corner
     - Spread
     - Inside a tile
     - Between tile clock pins
     - Top beyond the tiles
     - Tile insertion
   * - SS
     - 106.6
     - 35.4
     - 28.8
     - 24.8
     - 218.1
   * - FF
     - 107.9
     - 23.2
     - 39.4
     - 35.3
     - 141.9

The one setup miss left is the core reset into ``u_tile_c2_r1``, which the scan paths hid before.
The top's sign-off reads +43.1 ps there, because the tile's slow view gives ``rst_n`` a scalar setup
of 191.1 ps (fall), which follows neither the slew at the pin nor the 5% derates. Flat, the data
takes 511.9 ps from ``row_rst_n_east/Y`` to the flop through three HB4xp67 hold buffers, and the
clock 246.2 ps from ``clk_tiles_c2_r1/Y`` to the flop, so the tile asks 81.6 ps more than its view.

.. code-block:: text

   flat   970.1 v row_rst_n_east/Y (BUFx4_ASAP7_75t_L)
         1221.7 v u_tile_c2_r1/hold8325/Y (HB4xp67_ASAP7_75t_R)
         1482.0 v u_tile_c2_r1/core_rst_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         1491.7 ^ u_tile_c2_r1/core_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -18.1   library setup time            -38.5 slack (VIOLATED)
   top   1039.9 v u_tile_c2_r1/rst_n (rtf_tile)
         1304.1 ^ u_tile_c2_r1/clk (rtf_tile)
         -191.1   library setup time             43.1 slack (MET)

Not run: TT, which the flat check does not time.

Results on top run 3
--------------------

Top whole run 3 (commits ``3699e57`` and ``0826e6e``, run record *Closing the top*) with the tile of tile
whole run 4, by ``make -j5 top_signoff scan_shift scan_inputs four_state layout_checks`` and then
``make flat_timing``. The self-tests were not repeated on this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``scan_shift``
     - PASS
     - 39,260 scan flops on intact chains, 5,400 shift cycles, 0 mismatches (1,072 s)
   * - ``four_state``
     - PASS
     - control outputs known from clk cycle 50, none unknown after the release
   * - ``scan_inputs``
     - PASS
     - 4 scan inputs, each reaching one SI pin
   * - ``check_layout.tcl`` tile
     - PASS
     - unchanged from the clean rebuild (same tile)
   * - ``check_layout.tcl`` top
     - PASS
     - 2,748 of 2,748 tile-to-tile nets straight on the pin layer within channel + 2 um; utilization
       52.3% final (50.9% placed); hold cells 2.09%; SLVT 0.14%; channels 5.046 to 5.142 um, empty
   * - ``flat_timing`` timing
     - pass in every class
     - func setup +5.6 ps at SS (``u_reset/core_rst_n`` to ``u_tile_c2_r1/core_rst_n``), hold +1.9 ps at
       FF (``ring_in_valid`` to ``u_config/u_node/word_valid``); shift +800.4 / +1.9 ps
   * - ``flat_timing`` skew
     - FAIL
     - 113.1 ps at SS, 111.2 ps at FF over 35,711 flops; inside a tile 35.4 / 23.2, tile pins 36.7 / 46.5,
       top beyond the tiles 24.1 / 31.9, tile insertion 218.3 / 141.9 ps

The reset path into ``u_tile_c2_r1`` read -38.5 ps on the clean rebuild and +5.6 ps here, with the same
tile and the same row-channel buffers; the margin there is small and rests on the slew at the south
tiles' reset pins, which the tile's scalar setup in its slow view does not follow.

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

