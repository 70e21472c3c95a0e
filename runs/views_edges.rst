Tile timing views over the pin edges
====================================

Release 1.1's tile views carried each input's setup and hold constraint as one figure, taken at the
tile sign-off's drive (``BUFx2_ASAP7_75t_R`` on every input, clock included), while their pins allow
edges up to 320 ps. Under a legal edge the first cells inside the tile are slower than that figure says.
The top's sign-off read the core reset path into ``u_tile_c1_r1`` at +83.7 ps of setup slack through
those views and flat timing at +20.1 ps, under a 234 ps edge at the pin. Release 1.2's views
(``scripts/tile_views``, ``make tile_views_r12``) carry tables instead, written from tile whole run 14
(the tile of releases 1.0 and 1.1), whose database is not rebuilt.

The work was done in a working clone on a copy of release 1.1's build. Figures name the runs below.
Release 1.2's one-command run repeated them from an empty ``build/`` (section `The release run`_).

Edges at the tile's pins
------------------------

The top's tree gives the tile clock pins edges far from the sign-off's drive. ``scripts/model_flat``
reads them on top whole run 15 (release 1.1's top, unchanged in release 1.2):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock pins (``clk``, ``ring_clk``)
     - Data inputs
   * - SS
     - 29.3 ps (``u_tile_c3_r0/clk``) to 220.4 ps (``u_tile_c3_r1/ring_clk``)
     - 11.6 ps to 266.9 ps (``u_tile_c3_r1/e_ring_valid``)
   * - FF
     - 25.0 to 217.6 ps, same pins
     - 6.0 to 210.5 ps, same pins

The clock pins of the row-1 tiles read 166 to 208 ps at SS, against 29 to 36 ps in row 0. Their last
clock buffer (``clk_tiles_c*_r1``, ``BUFx16f_ASAP7_75t_L``) leaves an 11 ps edge, and the long wire to
the pin of the mirrored tile adds 55 to 69 ps of delay. The pin's limit is 310.8 ps, and the tile's own
tree takes the edge from there.

Characterization
----------------

Every table is written from the tile's sign-off netlist, its SPEF of the corner and the sign-off's
effective SDC of the corner with its derates, with the driving cells taken out, so that each port is an
ideal source whose edge is the index point. One session of one thread times each index point set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Index
   * - setup and hold of each input
     - clock-pin edge 10, 30, 60, 110, 170, 240, 310 ps (rows) by data-pin edge 1, 25, 60, 120, 190, 260,
       330 ps (columns)
   * - clock to output, output transition
     - clock-pin edge by load 1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16 fF
   * - clock tree (insertion to the earliest and latest register)
     - clock-pin edge

A check is data + margin - latency for setup and latency + margin - data for hold, taken at each
register that the input reaches, with the sign-off's derates, and the worst register gives the entry.
Only the latency follows the clock-pin edge, so each session searches the input paths once, at its data
edge, and reads the registers' clock arrivals again at each clock edge. That reading equals a fresh
search to 0.0002 ps (checked at 30 and 310 ps, data edge 190 ps, SS). The derates are taken out of the
delays and the insertion, because the timer puts them back on a model's arcs, and left in the checks.
The limits are those of release 1.1, written by the same code from the same run, and equal to them at
every pin.

Each corner has 15 sessions: one for the raw model, the limits and the loads, seven for the data edges
and seven for the loads. Views run 3 took 11 min 7 s on 10 sessions at once (94 CPU-minutes in all).
The input path search took 124 to 141 s a data edge.

Three runs
----------

The first two views failed ``scripts/model_flat``, and each failure had its own cause.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Views run
     - Change
     - ``scripts/model_check``
     - ``scripts/model_flat``
   * - 1
     - tables as above, loads set one after another in a session
     - fail, 513 outputs at the load limit, up to +21.2 ps (``w_ring_data[5]`` setup, SS)
     - fail, 4,548 rows at SS, up to +8.34 ps (``u_tile_c2_r1/e_bdr_o[89]`` hold)
   * - 2
     - a session for each load, set before the first timing update; outputs carry no pin capacitance
     - pass, at most +3.44 ps
     - fail, 2 pins at SS, +5.44 ps (``u_tile_c2_r1/ring_rst_n`` hold) and +5.27 ps
   * - 3
     - inputs carry the capacitance range of the pins behind them
     - pass, see below
     - pass, at most +2.41 ps

- In run 1, a ``set_load`` issued after the first timing update reached the timer's reduced net models
  only in part. The 1.44 fF column read the sign-off's own 2 fF load (18.50 ps of slew at ``e_bdr_o[0]``
  at SS, against 15.30 ps in a fresh session), and no load below the one in place at the first timing
  update was seen. Each load now has a session of its own. Release 1.1's delay tables were written the
  same way, so their columns below 2 fF hold the 2 fF figures.
- Also in run 1, the raw model gives each output the capacitance of its net inside the tile (0.26 fF at
  ``e_bdr_o[0]``), which the top then adds to the load that indexes tables already holding that net. The
  outputs now carry none.
- In run 2, the top's hold paths into the tiles still read up to 5.4 ps more slack through the views than
  flat at SS. An input's first pin inside is mostly a hold buffer (``HB4xp67_ASAP7_75t_R``), whose ``A``
  pin has a capacitance range of 0.39 to 0.68 fF. Flat timing reads the low end at the early analysis, and
  the view's one figure (the high end, with the wire) made the top's driver slower, so the data arrived
  later. At ``u_tile_c3_r0/n_stub_phi[6]`` the view read 1.35 fF on the net and flat 1.07 fF, and the
  arrival was 3.3 ps later. Each input now carries ``rise_capacitance_range`` and
  ``fall_capacitance_range`` from the pins behind it and the wire.

Runs 1 and 2 were compared on top whole run 15, whose layout top 30 copies. Views run 3 was written from
scratch with the final scripts, and its views equal byte for byte those first made from run 2's index
sessions and a new raw-model session, on which ``scripts/model_flat`` first passed.

Model check over the index
--------------------------

``scripts/model_check`` times the signed-off tile and a wrapper around its model with the same port
conditions at seven points a corner: the sign-off's own SDC, and three data conditions (the sign-off's
drive and load, every input at half its ``max_transition`` with every output at the midpoint of its load
and its ``max_capacitance``, and both at their limits) at two clock-pin edges, 25 and 220 ps. A model may
be at most 5 ps optimistic anywhere. On views run 3:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Checks at each point
     - Worst optimism (ps)
     - Worst pessimism (ps)
   * - functional
     - SS
     - 2,132 of 2,138
     - +2.65 (``between/25``, ``e_bdr_o[30]`` setup)
     - -2.65 (``between/25``, ``e_bdr_o[30]`` hold)
   * - functional
     - TT
     - 2,132 of 2,138
     - +2.71 (``between/25``, ``e_bdr_o[30]`` setup)
     - -2.76 (``between/25``, ``e_bdr_o[30]`` hold)
   * - functional
     - FF
     - 2,132 of 2,138
     - +2.74 (``between/25``, ``e_bdr_o[30]`` setup)
     - -2.69 (``between/25``, ``e_bdr_o[30]`` hold)
   * - shift
     - SS, TT, FF
     - 2,126 of 2,138
     - as in functional mode
     - as in functional mode

No check fails at any point. The checks without a path are those of the clock pins and ``scan_en`` (and in
shift mode the resets and ``cfg_clear_n``), which the constraints hold. At the sign-off's own SDC the
worst is +0.99 ps at SS (``tile_row`` setup), where release 1.1's views read +2.95 ps. The check took
526 s of sessions in functional mode and 529 s in shift mode, six sessions at once beside the top's
sign-off run.

Release 1.1's views fail the same check at the limits (``make self_tests``): 5,800 failures at the limit
points in functional mode, up to +110.8 ps (``ring_rst_n`` and ``cfg_clear_n`` setup, SS), and 5,782 in
shift mode.

At its own input limits the tile misses some of its port budgets (``rst_n`` -49.8 ps and
``e_res_data[23]`` -87.0 ps at SS in the tile's own timing). The budgets are the tile sign-off's, and the
top times those paths itself, so this is no fault of the views, which follow the tile there.

Models against flat at the top
------------------------------

``scripts/model_flat`` takes every data pin of the eight tiles (8,536 pins) and compares the worst setup
and hold slack through it in the top's own timing, with the tiles as models, with flat timing through the
tiles' netlists and SPEF, from the same top netlist, SPEF and constraints, in both modes at SS and FF. Its
views side must equal the sign-off's worst slacks. Before is release 1.1's views on top whole run 15
(``scripts/model_flat --self-test``), after is views run 3 on top whole run 16.

.. list-table:: Rows by mode and corner (a row is a tile pin and a check with a path on both sides)
   :header-rows: 1

   * - Mode, corner
     - Rows
     - Fail, release 1.1
     - Worst, release 1.1 (ps)
     - Fail, release 1.2
     - Worst, release 1.2 (ps)
   * - functional, SS
     - 11,580
     - 1,966
     - +71.00 (``u_tile_c3_r0/rst_n`` setup)
     - 0
     - +2.41 (``u_tile_c0_r0/w_ring_data[5]`` hold)
   * - functional, FF
     - 11,580
     - 1,905
     - +53.83 (``u_tile_c3_r0/rst_n`` setup)
     - 0
     - +1.47 (``u_tile_c3_r0/e_ring_data[9]`` setup)
   * - shift, SS
     - 11,636
     - 1,973
     - +71.00 (``u_tile_c3_r0/rst_n`` setup)
     - 0
     - +2.41 (``u_tile_c0_r0/w_ring_data[5]`` hold)
   * - shift, FF
     - 11,636
     - 1,913
     - +53.83 (``u_tile_c3_r0/rst_n`` setup)
     - 0
     - +1.47 (``u_tile_c3_r0/e_ring_data[9]`` setup)

The worst pessimism of release 1.2's views is -3.37 ps in functional mode (``u_tile_c0_r0/w_res_data[41]``
setup, SS) and -6.63 ps in shift mode (``u_tile_c3_r1/e_scan_in[1]`` setup, SS). Of the 17,072 pin and
check pairs in each session, 5,492 in functional mode (5,436 in shift mode) have no path on either side.
The summary does not split them further; 1,400 of the tile inputs are held constant in each mode. Views run 1 failed 4,548 rows at SS in each mode and views run
2 failed 2 pins, as the table of runs above gives. The check took 344 s with four sessions at once.

.. list-table:: Twenty worst tile pins, release 1.1's views on top whole run 15
   :header-rows: 1

   * - Pin
     - Check
     - Mode, corner
     - Views (ps)
     - Flat (ps)
     - Difference (ps)
   * - ``u_tile_c3_r0/rst_n``
     - setup
     - shift, SS
     - 9285.91
     - 9214.91
     - +71.00
   * - ``u_tile_c3_r1/e_ring_valid``
     - setup
     - functional, SS
     - 9070.13
     - 9000.12
     - +70.02
   * - ``u_tile_c2_r1/ring_rst_n``
     - setup
     - functional, SS
     - 9005.06
     - 8939.92
     - +65.13
   * - ``u_tile_c1_r1/rst_n``
     - setup
     - functional, SS
     - 83.72
     - 20.09
     - +63.63
   * - ``u_tile_c2_r1/cfg_clear_n``
     - setup
     - functional, SS
     - 8998.58
     - 8935.10
     - +63.47
   * - ``u_tile_c3_r1/e_ring_data[10]``
     - setup
     - functional, SS
     - 9084.23
     - 9021.29
     - +62.95
   * - ``u_tile_c1_r1/cfg_clear_n``
     - setup
     - functional, SS
     - 9185.75
     - 9123.43
     - +62.32
   * - ``u_tile_c3_r1/e_ring_data[1]``
     - setup
     - functional, SS
     - 9177.88
     - 9117.86
     - +60.02
   * - ``u_tile_c3_r0/ring_rst_n``
     - setup
     - functional, SS
     - 9230.56
     - 9170.74
     - +59.82
   * - ``u_tile_c3_r1/e_ring_data[12]``
     - setup
     - functional, SS
     - 9104.33
     - 9045.45
     - +58.88
   * - ``u_tile_c3_r1/e_ring_data[4]``
     - setup
     - functional, SS
     - 9137.81
     - 9084.35
     - +53.46
   * - ``u_tile_c3_r0/e_ring_data[4]``
     - setup
     - functional, SS
     - 9206.68
     - 9158.11
     - +48.57
   * - ``u_tile_c3_r0/cfg_clear_n``
     - setup
     - functional, SS
     - 9175.92
     - 9128.61
     - +47.31
   * - ``u_tile_c3_r0/e_ring_data[7]``
     - setup
     - functional, SS
     - 9203.03
     - 9156.23
     - +46.80
   * - ``u_tile_c3_r0/e_scan_in[3]``
     - setup
     - shift, SS
     - 9109.31
     - 9062.92
     - +46.40
   * - ``u_tile_c3_r0/e_ring_data[10]``
     - setup
     - functional, SS
     - 9237.76
     - 9192.01
     - +45.74
   * - ``u_tile_c3_r0/e_ring_data[6]``
     - setup
     - functional, SS
     - 9246.57
     - 9203.00
     - +43.57
   * - ``u_tile_c3_r1/e_ring_data[0]``
     - setup
     - functional, SS
     - 9180.31
     - 9137.65
     - +42.67
   * - ``u_tile_c1_r0/cfg_clear_n``
     - setup
     - functional, SS
     - 9288.73
     - 9248.15
     - +40.58
   * - ``u_tile_c1_r1/ring_rst_n``
     - setup
     - functional, SS
     - 9272.44
     - 9232.17
     - +40.27

.. list-table:: Twenty worst tile pins, release 1.2's views (views run 3) on top whole run 16
   :header-rows: 1

   * - Pin
     - Check
     - Mode, corner
     - Views (ps)
     - Flat (ps)
     - Difference (ps)
   * - ``u_tile_c0_r0/w_ring_data[5]``
     - hold
     - functional, SS
     - 69.52
     - 67.11
     - +2.41
   * - ``u_tile_c0_r0/w_res_data[41]``
     - hold
     - functional, SS
     - 67.11
     - 64.88
     - +2.22
   * - ``u_tile_c0_r0/e_bdr_o[89]``
     - hold
     - functional, SS
     - 298.87
     - 296.77
     - +2.10
   * - ``u_tile_c1_r0/w_bdr_i[89]``
     - hold
     - functional, SS
     - 298.87
     - 296.77
     - +2.10
   * - ``u_tile_c1_r0/e_res_data[21]``
     - hold
     - functional, SS
     - 226.28
     - 224.37
     - +1.92
   * - ``u_tile_c2_r0/w_res_data[21]``
     - hold
     - functional, SS
     - 226.28
     - 224.37
     - +1.92
   * - ``u_tile_c0_r0/w_ring_data[2]``
     - hold
     - functional, SS
     - 71.28
     - 69.44
     - +1.84
   * - ``u_tile_c0_r0/w_res_data[44]``
     - hold
     - functional, SS
     - 68.11
     - 66.30
     - +1.81
   * - ``u_tile_c0_r0/w_res_data[60]``
     - hold
     - functional, SS
     - 56.01
     - 54.23
     - +1.78
   * - ``u_tile_c2_r0/e_bdr_o[89]``
     - hold
     - functional, SS
     - 301.96
     - 300.37
     - +1.58
   * - ``u_tile_c3_r0/w_bdr_i[89]``
     - hold
     - functional, SS
     - 301.96
     - 300.37
     - +1.58
   * - ``u_tile_c1_r1/e_bdr_o[89]``
     - hold
     - functional, SS
     - 291.55
     - 289.97
     - +1.58
   * - ``u_tile_c2_r1/w_bdr_i[89]``
     - hold
     - functional, SS
     - 291.55
     - 289.97
     - +1.58
   * - ``u_tile_c3_r0/e_ring_data[9]``
     - setup
     - functional, FF
     - 9566.50
     - 9565.04
     - +1.47
   * - ``u_tile_c2_r1/e_bdr_o[89]``
     - hold
     - functional, SS
     - 280.57
     - 279.11
     - +1.47
   * - ``u_tile_c3_r1/w_bdr_i[89]``
     - hold
     - functional, SS
     - 280.57
     - 279.11
     - +1.47
   * - ``u_tile_c0_r0/w_res_data[61]``
     - hold
     - functional, SS
     - 45.65
     - 44.20
     - +1.45
   * - ``u_tile_c2_r0/e_res_data[21]``
     - hold
     - functional, SS
     - 245.56
     - 244.15
     - +1.42
   * - ``u_tile_c3_r0/w_res_data[21]``
     - hold
     - functional, SS
     - 245.56
     - 244.15
     - +1.42
   * - ``u_tile_c0_r1/e_bdr_o[89]``
     - hold
     - functional, SS
     - 293.67
     - 292.26
     - +1.42

The core reset path into ``u_tile_c1_r1`` (``rst_n`` setup, functional mode, SS):

.. list-table::
   :header-rows: 1

   * - Views
     - Through the views (ps)
     - Flat (ps)
     - Difference (ps)
   * - release 1.1
     - +83.72
     - +20.09
     - +63.63
   * - release 1.2 (views run 3)
     - +19.80
     - +20.09
     - -0.29

Release 1.2's top
-----------------

Release 1.2's top is release 1.1's final top, copied unchanged (``make top_r12``), and signed off by
``signoff/rtf_top_r12.toml`` through views run 3. Its ``[frozen]`` table starts from release 1.1's final
DEF, because the sign-off refuses a start that is the final database itself, and keeps ports, pins, pin
order, outline, clock tree, placement and logic, with goals of no cell added, removed, resized or moved
and no net rerouted.

Top whole run 16 (``signoff run signoff/rtf_top_r12.toml -j 6 --record`` in the working clone,
signoff 1.6d, 20:27 to 21:35 UTC) read SIGNOFF PASS with 30 checks::

    PASS  frozen       7 of 7 items passed, 240 s
    PASS  electrical   13 of 13 items passed, 271 s
    PASS  slack        39 of 39 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 618 s
    PASS  drc          3 of 3 items passed, 3894 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtf_top_r12: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal top whole run 15's: setup +18.7 ps at SS (``trk_tready``), hold +7.1 ps at FF, port
skew 13.8 ps, IR drop 1.67%, 124.82 mW, and ``[frozen]`` 0 cells added, removed, resized or moved and 0
nets rerouted. The worst slacks are top paths, which the tile views do not touch. The run wrote release
1.2's first rows to ``runs/signoff.csv``, so its record check had nothing to compare.

What was not run
----------------

- The TT corner is compared by ``scripts/model_check`` only. ``scripts/model_flat`` times SS and FF.
- ``scripts/model_flat`` leaves the clock pins out, because their effect lands in every check through the
  registers.

The release run
---------------

``make signoff NUM_CORES=10`` at ``79def46`` in a new clone with ``build/`` empty (run record *Whole
sign-off run of the top*, Run 17) wrote the views again from tile whole run 15, whose netlist and DEF are
tile whole run 14's byte for byte, from 00:13:12 to 00:23:45 UTC on 2026-12-28 (10 min 33 s, beside
release 1.1's views and the top's clock tree). The three Liberty files and the abstract are views run
3's byte for byte. ``scripts/model_check`` passed in both modes with views run 3's table line for line
(worst +2.74 ps and -2.76 ps), and ``scripts/model_flat`` on top whole run 17 (top 33, whose layout is
top 30's byte for byte) passed with its run on top whole run 16 line for line but the run time: 0 failing
rows, worst +2.41 ps at ``u_tile_c0_r0/w_ring_data[5]`` (hold, SS), and the core reset path into
``u_tile_c1_r1`` at +19.80 ps through the views against +20.09 ps flat. Top whole run 17 read SIGNOFF
PASS with the figures of run 16 and ``[frozen]`` and goals of no change.
