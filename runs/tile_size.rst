Tile size from the first synthesis
==================================

``CELLS_PER_TILE`` is set from the flow's own synthesis of ``rtf_tile`` (Yosys with ``read_slang``,
ASAP7 at the slow corner, LVT/RVT/SLVT, hierarchical, no adder map), as the requirements ask.
The count is the ``Number of cells`` line of ``synth_stat.txt``, before scan insertion and repair.

.. list-table::
   :header-rows: 1

   * - ``CELLS_PER_TILE``
     - grid
     - cells
     - cell area (um2)
     - RTL
   * - 32
     - 16 x 16
     - 36,119
     - 4,426
     - first tile RTL (single row stage, parallel search)
   * - 32
     - 16 x 16
     - 32,578
     - 4,149
     - tile RTL with the split layer stage and serial search
   * - 24
     - 16 x 12
     - 25,717
     - 3,350
     - same RTL
   * - 28
     - 16 x 14
     - 29,440
     - 3,770
     - same RTL

The cell array dominates: one ``rtf_cell`` maps to about 650 cells, and each row of four cells with its
share of the row stage, border and search logic costs about 3,700. The fixed part (ring node, staged
registers and shadows, result hop) is about 3,500 cells.

28 gives 29,440 cells, 1,440 above the 28,000 estimate, against 2,283 below it at 24, so the
grid is built at 16 by 14. Every module was checked at 24, 28, 32, 36 and 40 by the tile unit tests, and the
reference model and case generator take the size from ``rtl/rtf_pkg.sv``.

The top, synthesized alone with the tile as a black box, maps to about 23,500 cells (mapped on the
RVT slow-corner Liberty), against the 15,000-cell estimate. Most of it is the switch (16 queues of
four entries with their probe tags), the two dividers and the lane read pipelines. Nothing was added
or removed to move this figure.
