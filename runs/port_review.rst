Lane read order and the faults at the ports
===========================================

Four faults of release 1.2's top were driven at the ports of ``rtf_top`` by new bench cases, and the
latency figure of the sign-off was found to be the uncontended one (*Cobia-RTF design review*, Port
review of release 1.2). Each new case was run on the RTL of ``bfc6b96`` first, where it fails, and on the
mended RTL, where it passes. The bench runs of ``signoff run signoff/rtf_top.toml --only bench`` at
``CELLS_PER_TILE`` 28 give the figures below. The tile's RTL did not change.

Lane read order
---------------

The lanes read every bank in one bit-reversed address order, so an arrival order that lines up with it
puts all four lanes on the same columns at once. The new case ``spread`` sends eight evenly spread events
in each of four lane orders. On ``bfc6b96``::

    event interval 524 cycles (case spread, pairs in increasing phi), limit 450
    event interval 498 cycles (case spread, runs of 16 in increasing phi), limit 450
    event interval 621 cycles (case spread, lower and upper half of phi in turn), limit 450
    event interval 990 cycles (case spread, phi rank bitrev(k) at word k), limit 450
    paced link fell behind: event 15 started 470 cycles late

The first mend (``32bf33b``) kept one list per bin of 1,024 phi in the SRAM words and read the bins in
plain turns. That made the column load independent of the arrival order, but a review of the fix found
an evenly spread event whose lanes each hold 16 stubs of each of bins 0 to 11 and all 64 of one of bins 12
to 15: the small bins run out first, and each lane's large bin is then read alone for column 3. The
switch model gave 565 cycles and an RTL harness 570. The reader now visits the positions of the bank
sorted by bin in bit-reversed order (``eebe01c``), which reads every bin in proportion to its size, and
finds the bin of a position one-hot (``06bb87c``). The switch model (``tests/gen_cases.py --drain``)
gives 399 cycles on the review's event, and a hill-climb over the lane-by-bin counts of evenly spread
events found nothing above 437 drain cycles, against 616 for the plain turns.

.. list-table::
   :header-rows: 1

   * - Case and lane order (bench run)
     - ``bfc6b96``
     - ``06bb87c``
   * - ``even``, shuffled (``workload``)
     - 406
     - 400
   * - ``sorted`` (``sorted``)
     - 400
     - 400
   * - ``quarters`` (``quarters``)
     - 394
     - 394
   * - ``spread``, pairs in increasing phi (``sorted``)
     - 524
     - 396
   * - ``spread``, runs of 16 in increasing phi (``sorted``)
     - 498
     - 396
   * - ``spread``, halves of phi in turn (``quarters``)
     - 621
     - 396
   * - ``spread``, bit-reversed rank (``quarters``)
     - 990
     - 396
   * - paced link, worst start lag over 40 events (``quarters``)
     - 1,589
     - 0

The bin lists cost 4,244 cells a lane reader in synthesis (1,061 before), and the top synthesizes to
42,913 cells against 30,185, under the sign-off's bar of 45,000. The leg grows from 222.6 to 280.2 um to
keep 52%, and the notch shrinks from 149.4 to 91.9 um. The SRAM address path is 501 ps at synthesis.

Commits, resets and the ring output
-----------------------------------

On ``bfc6b96``, with the ring reset in cycles 6 to 11 of a commit, the three commits behind the repeated
one came back accepted and tiles stayed pending::

    commit 3b6b 7c5a: not refused (7b6b)
    requests 001110000 pending 328 ring cycles after the last commit returned

The top now clears ``lost`` on the first commit that passes it. ``rst_n`` and ``ring_rst_n`` one after
the other, 0.5 to 19.5 ns apart, cleared every staged register from 0.5 to 14.75 ns with ``rst_n`` first
and from 0.5 to 10 ns with ``ring_rst_n`` first::

    rst_n released 0.50 ns before ring_rst_n fell: 214 staged registers changed, first node 0 address 10 reads 0000, expected ffca

The clear now needs both synchronized resets at three ring edges running. A first version with four
edges let the core leave a power-on reset of the minimum 4 ring cycles before the requests cleared, so a
returned commit was applied with the old staged values (10 of 20 phases at 40 ns in a simulation of the
reset tree, the configuration and the event control). With three edges the clear lands inside the
power-on in 100 of 100 phases from 36 to 40 ns. ``ring_out_valid`` stayed 1 after the assertion of
``ring_rst_n`` at 12 of 12 points and is now gated by the ring reset synchronizer's output. A checker in
every run now holds ``stub_ready``, ``trk_tvalid`` and ``ring_out_valid`` at 0 from the assertion of their
reset. On the mended RTL every bench run passes.

Latency
-------

``stub_latency_cycles`` now reports ``LATENCY_MAX`` after the rated workload and four events with every
stub in column 1's window. It read 35 on ``bfc6b96`` and reads 33 on ``06bb87c``, against 14. The
uncontended latency is still 13 cycles, and the rest is the wait in the switch queues. The miss stands
in ``signoff/pending`` with its cause, and the specification's section Latency states it.

Not checked: the lane orders at ``CELLS_PER_TILE`` 40, and windows that do not lie on bin boundaries
with the adversarial orders.
