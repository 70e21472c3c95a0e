========================
Cobia-RTF build and test
========================

Both levels build from a clean checkout with the installed tools, driven by ``make``. The flow is
OpenROAD-flow-scripts with the project's Tcl under ``flow/``, and the project's sign-off is the
installed ``signoff`` command. Only SIGNOFF PASS from ``signoff run`` is a sign-off. The project's own
scripts cover what the command does not measure.

Tools
=====

Nothing beyond these tools is installed by CI.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Tool
     - Used for
   * - ``signoff``
     - the sign-off of each level, the verification runs and the early checks in CI
   * - Yosys with ``read_slang``
     - synthesis of both levels (``SYNTH_HDL_FRONTEND = slang``)
   * - OpenROAD and OpenROAD-flow-scripts (``$FLOW_HOME``)
     - floorplan to GDS, the ECOs, the floorplan and layout checks
   * - OpenSTA (``sta``)
     - flat timing, the tile's views of releases 1.1 and 1.2, the model check, the views against flat
       timing and the hand-off's timing comparison
   * - Verilator 5
     - the testbench runs that ``signoff`` starts
   * - Icarus Verilog
     - the scan shift and four-state runs on the final netlists
   * - KLayout
     - the hand-off's GDS
   * - Python 3
     - the reference model, the case generator, ``scan_shift``, ``four_state``, the model check and the
       layout pictures

Test
====

CI runs ``make test NUM_CORES=8`` on every landing (``.ci/run``). The target runs two streams, each on
half of ``NUM_CORES``. One runs ``signoff run --only lock,design,bench,coverage,mutants`` on both levels
beside the top's synthesis. The other takes the tile's flow through global placement with the
constraint, macro and supply checks, runs ``scripts/check_floorplan`` and ``signoff run --early`` on the
placed tile, and writes the placed tile's views. ``signoff run --early`` on the top's synthesized
netlist comes last, because it needs both streams. Every step runs even after another has failed, and
any failure fails the target.

``python3 tests/gen_cases.py --check`` checks the committed cases against the model.

Sign-off
========

``make signoff`` builds the tile to GDS and its timing views, and the top to GDS with its ECO variant. It runs ``signoff run --record`` on ``rtf_tile``, which is skipped while nothing that
it reads has changed. From that run it writes the tile's views of release 1.1 with release 1.1's own
scripts (taken from its commit by ``git archive``) and the views of release 1.2 (``scripts/tile_views``,
checked by ``scripts/model_check`` in both modes). It puts the tile-input ECO on the top's ECO variant
(``make top_r11``) and copies its result as the top that is signed off (``make top_r12``). It then runs ``signoff run
--record`` on ``signoff/rtf_top_r12.toml`` beside the own checks that read only the layouts, and last
flat timing beside ``scripts/model_flat``. ``TOP_VARIANT=r11`` signs off the tile-input ECO's top with its own
configuration and release 1.1's views instead.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Checks
   * - ``scripts/scan_shift``
     - shift through all ten chains of the final netlists in Icarus, with chain lengths and inversions
       from a walk of the netlist
   * - ``scripts/scan_inputs.tcl``
     - the premise of the top's functional-mode false path to the tiles' scan inputs: each reaches only
       SI pins of flops whose SE comes from ``scan_en``
   * - ``scripts/four_state``
     - a short four-state Icarus run on the final netlists, in which no control output is unknown after
       reset
   * - ``scripts/flat_timing``
     - flat timing of the top with all eight tiles' netlists and SPEF, both modes, SS and FF, the
       Liberty slew and capacitance limits at every pin of the flat design, and the clock skew over all
       core flops (at most 100 ps)
   * - ``scripts/check_layout.tcl``
     - utilization of tile and leg, channel widths and contents, hold-buffer area, SLVT share, and the
       tile-to-tile nets
   * - ``scripts/model_check``
     - the tile's views against the tile's own timing at every port, setup and hold, SS, TT and FF, at
       three data edges and loads (the sign-off's drive, halfway and the pin limits) and two clock-pin
       edges (25 and 220 ps), at most 5 ps optimistic
   * - ``scripts/model_flat``
     - every tile data pin of the top, worst setup and hold slack through the views against flat timing,
       both modes, SS and FF, at most 5 ps optimistic

``make self_tests`` shows each of these scripts failing on a damaged copy of its input, the two view
checks on release 1.1's views, and also ``scripts/handoff``, whose damaged copies are made from
``build/handoff``, so it follows ``make handoff``.

``make handoff`` writes the views for chip integration from the databases that ``make signoff``
judged, each checked against what its sign-off run read.

The steps that built the results of ``runs/``, each with its commit, are listed in *How the results
were built*.

Other targets
=============

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Builds
   * - ``tile_place``, ``tile_gds``
     - the tile to placement or to GDS
   * - ``tile_views``, ``tile_views_r11``, ``tile_views_r12``
     - the tile's views of release 1.0, 1.1 and 1.2
   * - ``top_gds``
     - the top to GDS
   * - ``tile_eco``, ``top_eco``
     - the scripted ECO (``flow/lib/eco.tcl``), whose slew, capacitance and timing
       repair changes nothing where nothing is missed
   * - ``top_r11``, ``top_r12``
     - the tile-input ECO (``flow/rtf_top/eco_slew.tcl``), and its copy as the top that is signed off
   * - ``top_picture``, ``r11_picture``, ``route_pictures``
     - the layout pictures in ``runs/``
   * - ``tile_paths``, ``top_paths``
     - the worst paths of each level at a chosen stage (``REPORT_STAGE``, placement by default)

``TOP_VARIANT=eco`` signs off the top's ECO variant with ``signoff/rtf_top.toml``, and ``TILE_VARIANT=eco``
the tile's ECO variant.
