Runs
====

Every run that decided something, in order. Timing is at SS (0.63 V, 100 C) with scan flops, clock
gates, 5% derates and 30 ps setup uncertainty, on ideal clocks before the clock tree. Hold is at FF.
Overflow and DRC need routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, size
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile 1
     - tile, 32
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 4,426
     - *Tile size from the first synthesis*
   * - tile 2
     - tile, 32
     - placement and setup repair
     - +13.4
     - 0
     - not timed
     - none
     - none
     - 4,149 (synthesis)
     - *Placement of both levels*
   * - tile 3
     - tile, 28
     - global placement (grid order check failed: row 0 south of row 1)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 3,769 (synthesis)
     - *Placement of both levels*
   * - tile 4
     - tile, 28
     - placement and setup repair
     - -1.3
     - -1.3
     - -73.0
     - none
     - none
     - 3,769 (synthesis)
     - *Placement of both levels*
   * - top 1
     - top, 28
     - global placement (cells in the channels)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not recorded
     - *Placement of both levels*
   * - top 2
     - top, 28
     - placement and setup repair
     - +22.6
     - 0
     - -2.7
     - none
     - none
     - 4,433 (placed, taps included)
     - *Placement of both levels*
   * - bench
     - top RTL, 28
     - ``signoff --only bench``, 11 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - *Commit refused while the top is pending*

Bench figures at 28: event interval 406 cycles (``workload``), 400 (``sorted``), 394 (``quarters``),
uncontended stub latency 13 cycles, worst queue wait 22 cycles in ``workload`` and 23 with every stub in
one column (``limits``).
