Mutant survivors
================

``signoff run --only coverage,mutants`` on both levels, at ``CELLS_PER_TILE`` 28, in the CI run of
the landing, and on the top again after the bin-sorted lane reader. Both levels pass the bars. Each
survivor was read, and a test was added where a port can show the fault.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Outcome
   * - top
     - ``rtf_sram_256x32.sv:11``, write enable of one SRAM stuck at 1
     - Not observable. Every drain read of that bank also writes the write-data bus into the word, but the
       macro returns the old word in that cycle, and the word is read again only after the lane's next
       fill has rewritten every address below the new count.
   * - top
     - ``rtf_lane_reader.sv:130``, bit 8 of a bin's count of stubs below it stuck at 0 (lane 3, bin 1),
       in the draw of the bin-sorted lane reader
     - Caught now: ``limits`` events 13 to 21 fill each lane with 256 stubs in bin 0, and then in bins 0
       and 1. A scratch copy with the fault in each lane and bin (60 copies) fails the run ("event 20 of
       case limits does not match the configuration in force"), and the mutant check then caught 20 of 20
       control mutants and 29 of 30 over all modules.
   * - tile
     - ``rtf_row_stage.sv:121``, reset value of the search-bank pointer inverted
     - Not observable. The pointer only labels the bank shown in the border bundles, the mutation is in
       every tile copy, and every tile compares its neighbours' labels with its own, so all tiles stay consistent.
   * - tile
     - ``rtf_result_hop.sv:146``, east-first preference stuck at 0
     - Not observable. The hop then serves its own peaks before the east neighbour's, which changes only the
       order of words within an event, and that order is free. No peak or done marker is lost or delayed
       past its own readout.
   * - tile
     - ``rtf_cell.sv:47``, two faults in the round-up of negative distances at one cell position
       (SCALE 10 and SCALE 12 only)
     - Caught now: case ``clip`` under cfg_d (SCALE 10 and 12) in the commits run. Scratch copies with each
       fault in every tile fail it ("event 0 of case clip does not match the configuration in force").

Survivors of earlier draws that now fail a test: the UNMATCHED counter's reset (limits run under cfg_b),
the SCALE bit 3 of the layer stage (cfg_c in the commits run), the saturation test of the adder (saturated
cells in limits), the probe's lane rotation (lanes 1 and 3 alone in limits), and the build-bank clear at a
core reset (case dense in core_reset).
