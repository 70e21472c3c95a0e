Repeaters on the tile inputs
============================

Release 1.0's top (top 26, ECO variant) left the east column's tiles with input edges of up to 1.93 ns
at SS, six times the 320 ps limit of the first cell behind the pin. Neither the top's flow nor its
sign-off saw them, because the tile's Liberty carried no limit on its pins. Release 1.1 gives every tile
pin a limit in the tile's views (*Cobia-RTF integration notes*, Limits at the tile's pins) and mends
the nets that break it by a scripted ECO on release 1.0's final database, ``flow/rtf_top/eco_slew.tcl``,
in a flow variant of its own (``r11``). The result is top 27.

Cause
-----

Every net over the limit ends on the east edge of an east-column tile and has one load. The ring data
and valid nets of ``u_tile_c3_r0`` run about 350 um from the ring node (``u_config/u_node``, near
x = 84 um in the leg) along the strip and down the east margin. The east scan inputs of both east tiles
run 433 to 528 um from the scan input buffers at the die's west edge. The ring nets of ``u_tile_c3_r1``
run about 145 um from the ring-pass gates at the strip's east end down the east margin. Their drivers
meet the limit (at most 244 ps); the edge degrades on the wire.

Fix
---

The ECO picks every tile input whose worst slew is over its limit less ``ECO_SLEW_MARGIN`` (10%),
draws the net's corridor (from the driver down to the strip, along the strip to the east margin, and
down the margin to the pin), and puts a chain of ``BUFx4_ASAP7_75t_L`` repeaters on it at equal steps
of at most ``REPEATER_SPACING`` (90 um). Each repeater is placed at its point, the rest of the design is
locked, and legalization moves only the new cells. Only the nets with a new cell lose their wires and
are routed again. The fill is taken out and placed again around the repeaters.

Routing the new nets through the strip moved a few neighbours that had no repeater, and three of the
south tile's ring inputs came out over the limit in the first trial. The ECO therefore runs in rounds:
a round that leaves a tile input over its limit less the margin is followed by another from its result,
up to ``ECO_ROUNDS`` (3), and the stage fails if any remains.

The three rounds of the run in the working clone (top 27), in the ECO's own lines::

    ECO before: 4312 tile inputs, 26 over their limit
    [INFO FLW-0934] ECO round 1: 30 tile inputs over their limit less 10%.
    [INFO FLW-0932] ECO: 92 repeaters, placed at most 1.24 um from their corridor points.
    [INFO FLW-0933] ECO: 92 cells added, 122 nets rerouted.
    [INFO DRT-0199]   Number of violations = 1166.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0935] ECO round 1: 3 tile inputs still over: {u_tile_c3_r1/e_ring_data[13]} {u_tile_c3_r1/e_ring_data[8]} {u_tile_c3_r1/e_ring_data[11]}
    [INFO FLW-0934] ECO round 2: 3 tile inputs over their limit less 10%.
    [INFO FLW-0933] ECO: 3 cells added, 6 nets rerouted.
    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0935] ECO round 2: 1 tile inputs still over: {u_tile_c3_r1/e_ring_data[5]}
    [INFO FLW-0934] ECO round 3: 1 tile inputs over their limit less 10%.
    [INFO FLW-0933] ECO: 1 cells added, 2 nets rerouted.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0935] ECO round 3: 0 tile inputs still over:

The rounds took 25, 23 and 24 minutes on 10 threads, most of it in detailed routing, whose passes took
9 to 12 minutes each however few nets had changed. In all, 96 ``BUFx4_ASAP7_75t_L`` were added and no
cell was resized or moved. The thirty nets of round 1 got one to five repeaters each: three on each ring
net of ``u_tile_c3_r0`` (329 to 355 um), four or five on the scan inputs (433 to 528 um), and one on
each ring net of ``u_tile_c3_r1`` that needed it (about 145 um). Rounds 2 and 3 each mended ring inputs
of ``u_tile_c3_r1`` that the round before had pushed over by rerouting them around the new cells
(``e_ring_data[13]`` read 229.9 ps in release 1.0 and 347.5 ps after round 1, and ``e_ring_data[5]``
180.8 ps, then 280.1 ps after round 1 and 331.9 ps after round 2, in the ECO's own extraction). Three
rounds were enough here, with the limit of three, so the margin on convergence is thin.

Result
------

.. list-table:: The twenty worst tile inputs of release 1.0 at SS (``scripts/tile_input_slew.tcl`` with each sign-off run's SS SPEF)
   :header-rows: 1

   * - Tile pin
     - Route (um)
     - Release 1.0 (ps)
     - Release 1.1 (ps)
     - Driver in release 1.1
   * - ``u_tile_c3_r0/e_ring_data[11]``
     - 352.5
     - 1931.2
     - 70.0
     - ``repeater_1_0_35911``
   * - ``u_tile_c3_r0/e_ring_data[9]``
     - 350.6
     - 1815.1
     - 97.8
     - ``repeater_1_1_35914``
   * - ``u_tile_c3_r1/e_scan_in[0]``
     - 525.0
     - 1455.1
     - 106.1
     - ``repeater_1_2_55917``
   * - ``u_tile_c3_r0/e_ring_data[13]``
     - 350.4
     - 1319.0
     - 89.1
     - ``repeater_1_3_35922``
   * - ``u_tile_c3_r0/e_scan_in[2]``
     - 433.3
     - 1275.8
     - 75.2
     - ``repeater_1_4_45925``
   * - ``u_tile_c3_r0/e_ring_data[12]``
     - 352.8
     - 1193.4
     - 86.3
     - ``repeater_1_5_35929``
   * - ``u_tile_c3_r0/e_scan_in[0]``
     - 436.0
     - 978.9
     - 115.2
     - ``repeater_1_6_45932``
   * - ``u_tile_c3_r1/e_scan_in[1]``
     - 523.7
     - 923.9
     - 84.6
     - ``repeater_1_7_55936``
   * - ``u_tile_c3_r0/e_ring_data[0]``
     - 329.4
     - 876.6
     - 97.6
     - ``repeater_1_8_35941``
   * - ``u_tile_c3_r0/e_ring_data[7]``
     - 347.4
     - 829.9
     - 143.7
     - ``repeater_1_9_35944``
   * - ``u_tile_c3_r1/e_scan_in[3]``
     - 524.0
     - 822.0
     - 103.8
     - ``repeater_1_10_55947``
   * - ``u_tile_c3_r0/e_ring_data[2]``
     - 342.8
     - 809.0
     - 78.2
     - ``repeater_1_11_35952``
   * - ``u_tile_c3_r0/e_ring_data[6]``
     - 347.3
     - 778.9
     - 127.3
     - ``repeater_1_12_35955``
   * - ``u_tile_c3_r0/e_ring_data[4]``
     - 345.2
     - 770.5
     - 151.2
     - ``repeater_1_13_35958``
   * - ``u_tile_c3_r0/e_scan_in[1]``
     - 436.9
     - 756.2
     - 132.8
     - ``repeater_1_14_45961``
   * - ``u_tile_c3_r1/e_scan_in[2]``
     - 522.7
     - 709.6
     - 122.1
     - ``repeater_1_15_55965``
   * - ``u_tile_c3_r0/e_ring_data[10]``
     - 349.8
     - 702.4
     - 140.0
     - ``repeater_1_16_35970``
   * - ``u_tile_c3_r0/e_ring_data[8]``
     - 330.4
     - 598.9
     - 103.1
     - ``repeater_1_17_35973``
   * - ``u_tile_c3_r0/e_ring_data[3]``
     - 346.7
     - 593.4
     - 96.7
     - ``repeater_1_18_35976``
   * - ``u_tile_c3_r0/e_ring_data[14]``
     - 348.7
     - 579.3
     - 85.4
     - ``repeater_1_19_35979``

After the ECO the worst tile input is ``u_tile_c3_r1/e_ring_valid`` at 266.9 ps against its limit of
319.8 ps. No tile input is over 300 ps (29 in release 1.0), and two are over 250 ps (31), both ring
inputs of ``u_tile_c3_r1`` that got no repeater. The top's sign-off now judges these pins through the
limits of the tile's views::

    slew/func/SS : 0 pins over; worst u_tile_c3_r1/e_ring_valid 0.2669 ns (at most 0.3198)
    slew/func/FF : 0 pins over; worst u_tile_c3_r1/ring_clk 0.2176 ns (at most 0.3076)

The flat check of ``scripts/flat_timing`` finds every violation of release 1.0 behind a tile input, on
the first cell inside the tile (always a hold buffer of ``u_tile_c3_r0`` or ``u_tile_c3_r1``), and none
in release 1.1. Both modes read the same. On release 1.0 it read::

    session      slew     worst   limit  pin                                        cap   worst   limit  result
    func slow      26    1931.3   320.0  u_tile_c3_r0/hold6353/A                      0    12.8    23.0  FAIL
    func fast      25    1811.4   320.0  u_tile_c3_r0/hold6353/A                      0    14.9    23.0  FAIL
    FAIL func slow: max slew: 26 violations, worst 1931.33 at u_tile_c3_r0/hold6353/A (limit 320.00)
    FLAT TIMING FAIL in 277 s

and on top 27 (the flat timing of ``make signoff``, top whole run 14)::

    func slow       0     289.8   320.0  u_tile_c0_r0/u_result_hop/_2002_/A           0    12.8    23.0  pass
    func fast       0     296.2   320.0  u_tile_c0_r0/u_result_hop/_2002_/A           0    14.9    23.0  pass
    FLAT TIMING PASS in 307 s

.. list-table:: Flat slew violations by class, release 1.0 (``scripts/flat_timing`` on top whole run 12's netlist and SPEF) and release 1.1 (on top whole run 14's)
   :header-rows: 1

   * - Class
     - 1.0, SS
     - 1.0, FF
     - 1.1, SS
     - 1.1, FF
   * - ``e_ring_data`` of the east column
     - 17, worst 1,931 ps
     - 16, worst 1,811 ps
     - 0
     - 0
   * - ``e_ring_valid`` of the east column
     - 1, worst 449 ps
     - 1, worst 402 ps
     - 0
     - 0
   * - ``e_scan_in`` of the east column
     - 8, worst 1,458 ps
     - 8, worst 1,423 ps
     - 0
     - 0
   * - capacitance, any pin
     - 0 (worst 12.8 fF)
     - 0 (worst 14.9 fF)
     - 0 (worst 12.8 fF)
     - 0 (worst 14.9 fF)

In release 1.1 the worst slew over the flat design is 289.8 ps at SS and 296.2 ps at FF, both at
``u_tile_c0_r0/u_result_hop/_2002_/A`` inside a tile, against 320 ps.

.. list-table:: Timing before and after (ps)
   :header-rows: 1

   * - Figure
     - Release 1.0 (top 26 ECO)
     - Release 1.1 (top 27)
   * - sign-off setup at SS
     - +18.7 (``trk_tready``)
     - +18.7
   * - sign-off hold at FF
     - +6.3
     - +7.1
   * - the flow's setup and hold, with the flow's SDC and the new views
     - +0.1 / +6.3
     - +3.7 / +7.1
   * - flat setup at SS / hold at FF
     - +16.5 / +2.7
     - +18.7 / +2.7
   * - flat skew at SS / FF
     - 83.0 / 74.8
     - 83.0 / 77.8

The flow's setup figure carries 110 ps of uncertainty at the tile clock pins, so its worst path is the
core reset into the tiles. Flat timing reads that path at +20.1 ps in release 1.1 (+16.5 ps in 1.0),
and its worst setup path is now ``trk_tready``. The flat skew at FF rose by 3 ps, with the top's
registers 3.5 ps past the tiles' span, although the clock tree's cells and sinks are unchanged; that was
not traced further.

.. image:: top_r11.png

*Top 27 with its 96 repeaters in red (``make r11_picture``): groups along the strip under the leg and
the notch, and two in the east margin beside the north-east tile.*

The sign-off of top 27, top whole run 14, read SIGNOFF PASS with its ``[frozen]`` check and the ECO's
goals (run record *Whole sign-off run of the top*, Run 14). The slews were not judged in shift mode by
the probe, though the sign-off and the flat check judge both modes.

Release 1.1's one-command run made the ECO again, inside ``make signoff`` on top 28 (top 26 rebuilt),
from 15:41 to 17:06 UTC on 2026-12-27. Its three rounds repeated those above line for line, and top 29's
final database, DEF and netlist are top 27's byte for byte (run record *Whole sign-off run of the top*,
Run 15).
