Read admission in the cycle model
=================================

The stub latency misses its requirement, 33 cycles against 14, because a stub waits in the switch queues
after its SRAM read (*Cobia-RTF specification*, Latency). This record asks, in a cycle model and not in
the RTL, whether the wait can be moved ahead of the read without losing the event rate: a lane issues a
read only when every column that the stub's bin can reach will take it without a wait.

``tests/latency_study.py`` holds the model. It was run at ``cbd12f9``, and later commits changed only
its description. The run used ``CELLS_PER_TILE`` 28 and the rated configuration ``cfg_a``, whose windows
begin and end on bins of 1,024 phi, so that each bin reaches exactly the columns of its stubs::

    python3 tests/latency_study.py
    python3 tests/latency_study.py --self-test

The readers
-----------

- ``queues`` is the design: bin lists read in bit-reversed order of the bin-sorted bank, a read data and
  lane head stage, four-entry queues from each lane to each column, and round robin at each column. The
  script's queue model repeats the reference model's ``drain_cycles`` for every event, and fails where
  it does not. Its self-test shows that failure with three-entry queues (393 cycles against 392).
- ``admit-K``: each cycle the lanes choose in turn, the first lane rotating. A lane may read a bin that
  has stubs left, that it did not read in the last cycle (the next address of a list is known one cycle
  after its read, as in the design), and whose columns hold at most K waiting stubs once this cycle's
  choices are counted. It takes the bin of its next bit-reversed position if it may, else its lowest bin
  that it may read. Each column then takes at most one stub a cycle for K = 0, so no stub waits. For K
  above 0 the model serves each column in arrival order, and its bound of K cycles holds only for such a
  column. Under the design's round robin, the choices of ``admit-1`` replayed into round-robin columns
  gave waits of up to 4 cycles.
- ``fixed-0`` is ``admit-0`` with lane 0 always choosing first, and ``lowest-0`` is ``admit-0`` with no
  bit-reversed order: each lane takes its lowest bin that it may read.

The drain is counted from an event's first SRAM read to its last stub in a column output register, with
the three stages ahead of the queues that ``drain_cycles`` models. The bench's event interval adds about
8 cycles at each event boundary (400 against 392.4 in ``workload``). The case ``large`` is the event of
the port review whose lanes each hold 16 stubs of each of bins 0 to 11 and all 64 of one of bins 12 to
15, which the design drains in 399 cycles, as the record *Lane read order and the faults at the ports*
gives.

Result
------

Drain cycles per event (min/mean/max over the case's events) and the longest wait of any stub in a switch
queue (``w``). A stub's latency is 13 cycles plus its wait::

    case                        queues                  admit-0                  admit-1                  fixed-0                 lowest-0
    even             388/392.4/402 w20         387/390.2/395 w0         388/389.1/393 w1         403/413.0/427 w0         391/398.8/411 w0
    sorted           388/392.4/402 w20         387/390.2/395 w0         388/389.1/393 w1         403/413.0/427 w0         391/398.8/411 w0
    quarters         370/388.2/398 w11         371/391.0/403 w0         370/390.2/400 w1         388/406.8/430 w0         384/402.5/420 w0
    spread           388/392.1/400 w20         387/389.0/390 w0         388/388.0/388 w1         398/408.0/417 w0         388/394.2/399 w0
    limits            0/362.6/1027 w24          0/363.7/1027 w0          0/360.8/1027 w1          0/368.0/1107 w0          0/362.8/1027 w0
    large            399/399.0/399 w23         405/405.0/405 w0         390/390.0/390 w1         432/432.0/432 w0         482/482.0/482 w0

- The queue model's longest waits agree with the bench: 20 cycles in ``even`` give 33, the bench's
  ``LATENCY_MAX`` over ``workload``, and 24 in ``limits`` give 37 where the bench's probe, which tags
  one stub at a time, saw 35.
- ``admit-0`` holds every stub to 13 cycles. It drains ``even`` in 390.2 cycles on average against the
  design's 392.4, and every case at most 6 cycles per event slower than the design (``large``, 405
  against 399), so 405 cycles at most against the design's 402.
- ``admit-1`` drains a few cycles faster, but its waits of at most one cycle hold only where a column
  serves its queues in arrival order, which the design's round robin does not.
- Both parts of the choice matter: with a fixed first lane the drain grows to 427 cycles in ``even``,
  and without the bit-reversed order to 482 in ``large``, where the lowest bins run out first.
- ``limits`` holds events with every stub in one column, which take 1,027 cycles with every reader but
  ``fixed-0`` (1,107).

What this does not show
-----------------------

- The reader is not built. It needs each lane's remaining stubs per bin, a bin-to-column mask taken
  from the windows, and a choice over four lanes and sixteen bins each cycle, whose timing at 1 GHz and
  whose area were not estimated. A lane's choice depends on the choices of the lanes before it, and the
  address mux of the design follows it in the same cycle.
- Only the bench's cases and the port review's event were run. No search for a worse lane-by-bin load,
  as the port review made for the design's reader, was made for ``admit-0``.
- With windows that do not begin and end on bins, a bin reaches more columns than its stubs need, and
  the choice reserves them all. The latency still holds, but the rate under such windows was not run.
- The model stands for the RTL only where ``drain_cycles`` does: it has no swap tokens, apply markers or
  event boundaries, and the bench's figures were compared only as above.
