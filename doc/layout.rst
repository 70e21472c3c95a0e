===========================
Cobia-RTF repository layout
===========================

The repository holds one design, ``rtf_top`` with its eight ``rtf_tile`` instances, and everything that
builds, checks and hands it off. Generated files go to ``build/``, which is not committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Contents
   * - ``rtl/``
     - SystemVerilog: ``rtf_pkg.sv``, ``common/`` (wrappers for clock gates, synchronizers, ring node),
       ``tile/``, ``top/``
   * - ``tests/``
     - testbench ``rtf_top_tb.sv``, case generator ``gen_cases.py``, generated ``cases/``, the project's
       SRAM model in ``models/``
   * - ``model/``
     - reference model of the whole engine (Python)
   * - ``constraints/``
     - SDC by block and mode (``func``, ``shift``), and the flow's own SDC of each level
   * - ``flow/``
     - Tcl flow library (``lib/``: scan, clock tree, repair, ECO) and per-block setup, floorplan, power,
       placement, corridors, scan and clock files
   * - ``scripts/``
     - pin order generator, floorplan and layout checks, scan shift, scan-input proof, four-state run,
       flat timing and skew, the hand-off (``handoff``), the tile's views of release 1.1
       (``tile_views``) and their check against its sign-off (``model_check``), the top's cell table
       (``top_cells.tcl``), the clock-slew and tile-pin-slew probes and the layout pictures
   * - ``designs/``, ``signoff/``
     - design descriptions and sign-off configurations, with the locked limits and ``pending``
   * - ``doc/``
     - specification, interface, design review, integration notes, this layout and the build and test
       notes (reStructuredText)
   * - ``runs/``
     - run table, run records, the build history, ``signoff.csv``, the hand-off manifests and the layout
       pictures (placed top, routed tile and top, release 1.1's top)
   * - ``Makefile``
     - every build, check and hand-off target (*Cobia-RTF build and test*)
   * - ``.ci/run``
     - the command that CI runs on every landing
