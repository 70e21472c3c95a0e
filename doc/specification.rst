=======================
Cobia-RTF specification
=======================

Cobia-RTF is the retina track finder for one detector region of the Level-1 track-trigger processor.
Stubs from the link block arrive on four lanes and are stored per event in SRAM.
From there each stub is sent to every tile column whose phi window covers it, and
every cell of a 16 by 14 grid of reference tracks adds a weight for it.
The local maxima of each event are interpolated at the top and leave as 64-bit track words for the track fitter.

We build the engine on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as two hardened levels.
The tile ``rtf_tile`` is placed eight times, in four columns by two rows.
The top ``rtf_top`` holds the eight SRAMs, the lane fill, the distribution switch, the interpolation,
the track stream and the configuration ring's top node, and places the tiles.
The chip carries four such engines, one per detector region of its sector.

Ports, stream formats, ring frames and register maps are given in *Cobia-RTF interface*.
This document gives the function, the pipeline and the physical design.

Sizes
=====

All sizes follow from ``CELLS_PER_TILE`` in the package ``rtf_pkg``.
It may be set from 24 to 40 in steps of 4, and every module works at each of these values.
Neither ``rtf_tile`` nor ``rtf_top`` has a parameter.

We set it from the flow's synthesis of the tile (ORFS Yosys with the project's settings, ASAP7 at the slow corner),
taking the value whose cell count comes nearest the planned 28,000-cell tile.
The top, synthesized alone, came out well above its estimate.
Nothing was added to the function or taken out of it to move either figure.
The outlines are derived from the synthesized areas and checked on the placed databases,
and this table is the only place that holds them.

.. list-table::
   :header-rows: 1
   :widths: 26 22 38 14

   * - Item
     - Value
     - Basis
     - Status
   * - ``CELLS_PER_TILE``
     - 28
     - 24 to 40 allowed, chosen from the cell counts below
     - synthesis
   * - ``TILE_ROWS``
     - 7
     - ``CELLS_PER_TILE`` / 4
     - follows
   * - grid
     - 16 by 14 cells
     - 16 columns by 2 * ``TILE_ROWS`` rows
     - follows
   * - cells per tile
     - 29,440
     - flow synthesis of ``rtf_tile`` at 28. It gave 25,717 at 24, and an earlier RTL gave 36,119 at 32.
       Run record *Tile size from the first synthesis*.
     - synthesis
   * - cells at the top
     - about 23,500
     - synthesis of ``rtf_top`` alone with the tile as a black box, against an estimate of 15,000
     - synthesis
   * - tile outline
     - 87.21 by 87.21 um
     - `Tile outline`_
     - placement
   * - leg outline
     - 223.5 by 62.1 um
     - `Top outline`_
     - placement
   * - die
     - 374.1 by 254.1 um, an L with a notch of 148.5 by 62.1 um
     - `Top outline`_
     - placement
   * - N/S border bundle
     - 98 bits
     - 4 * 16 + 2 * 16 + 2
     - fixed
   * - E/W border bundle
     - 113 bits
     - ``TILE_ROWS`` * 16 + 1
     - follows
   * - peaks per tile, at most
     - 8
     - 2 * ceil(``TILE_ROWS`` / 2)
     - follows

Grid and arithmetic
===================

Geometry
--------

Grid column C (0 to 15) grows eastward with phi at the beam line, and row R grows southward with curvature.
Tile (c, r) has c = 0 to 3 from west to east and r = 0 for the north row and 1 for the south row.
A tile holds 4 columns by ``TILE_ROWS`` rows, and its local cell (lc, lr) is grid cell C = 4c + lc, R = ``TILE_ROWS`` * r + lr.
Each tile learns its position from the static straps ``tile_col`` and ``tile_row``, which the top ties per instance.

Each cell stands for one reference track.
Its intercept on layer L is A[L] + C * P + R * S[L], where A, S and P come from the configuration (see *Cobia-RTF interface*, section Tile registers).
Every tile holds its own copy of the configuration and uses it for its own cells, THRESHOLD included.
A write to node 15 sets all tiles alike, but tiles may also be set one by one.

Weights
-------

For a stub with phi and layer L, every cell (C, R) computes the following, with all values exact integers.

.. code-block:: text

   d   = phi - A[L] - R*S[L] - C*P        (fits 20-bit two's complement)
   k   = min(|d| >> SCALE[L], 31)
   w   = WEIGHT[k]
   acc = min(acc + w, 65535)              (16-bit, in the build bank)

The profile is WEIGHT[k] = round(255 * exp(-k*k/128)) with halves rounded up.
It is a fixed table in the RTL and in the reference model, and the model checks it against the formula.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - w
     - 255
     - 253
     - 247
     - 238
     - 225
     - 210
     - 192
     - 174
     - 155
     - 135
     - 117
     - 99
     - 83
     - 68
     - 55
     - 44
   * - k
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
   * - w
     - 35
     - 27
     - 20
     - 15
     - 11
     - 8
     - 6
     - 4
     - 3
     - 2
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0

Weights are never negative, so a saturated sum is min(total, 65535) whatever order the stubs arrive in.
This is why the order of stubs within an event is free everywhere upstream of the accumulators.

Peaks
-----

The search runs on the search bank.
A cell with sum v is a peak when all of the following hold:

- v > THRESHOLD of the tile that holds the cell
- v is strictly greater than its N, NW, NE and W neighbours
- v is greater than or equal to its E, SW, S and SE neighbours

Cells outside the grid count as 0.
Ties therefore go to the northern or western cell of an equal pair, and two peaks are never adjacent.
A tile then has at most 2 * ceil(``TILE_ROWS`` / 2) peaks (8 at 28 cells), and the grid at most 64.
THRESHOLD is unsigned and the test is strict, so a peak sum is at least 1.

Interpolation
-------------

For each peak the top forms three sums over the 3x3 block around it, again with cells outside the grid taken as 0.

.. code-block:: text

   T   = sum of all nine                                (20 bits, at least 1)
   DX  = (NE + E + SE) - (NW + W + SW)
   DY  = (SW + S + SE) - (NW + N + NE)
   off(D) = sign(D) * floor((128*|D| + T) / (2*T))

off(D) is round(64 * D / T) to nearest with ties away from zero, so the quotient has six fractional bits.
Because the magnitude of D is at most T, the offsets lie between -64 and 64.
The phi offset off(DX) is in 1/64 of a column, east positive, and the curvature offset off(DY) is in 1/64 of a row, south positive.
The track word layout is in *Cobia-RTF interface*, section Track stream.

Data flow
=========

Lane fill
---------

Each lane owns two SRAMs (lane i uses SRAM 2i as bank 0 and 2i+1 as bank 1), each 256 words of 32 bits.
A lane writes the stubs of its current event into one bank in arrival order, storing phi in bits 13 to 0 and the layer in bits 16 to 14.
Words without a stub and bad stubs are not stored.
A lane keeps at most 256 stubs per event, and later stubs of that event are dropped and mark the event as truncated.
The last word of a lane's event closes the bank and moves the lane to its other bank.
The lane may fill that bank only after it has been drained, and holds ``stub_ready`` low until then.

Drain and switch
----------------

Draining starts when all four lanes have closed a bank for the next event and the event control allows it.
Each lane reader issues one SRAM read per cycle.
Its addresses run in bit-reversed order over the smallest power of two m that holds the n stubs of the bank.
Addresses from n up to m are skipped without losing a cycle, because the reader looks one index ahead,
so a lane of n stubs is read in n cycles.
`Read order`_ explains the choice.

The read data register loads only in the cycle after a read was issued, because the macro's output is valid for that one cycle.
The window decode then compares phi with ``WIN_LO[c]`` and ``WIN_HI[c]`` of each column c.
A column wants the stub when ``WIN_LO[c]`` <= phi <= ``WIN_HI[c]``, so a stub in an overlap goes to two columns.
A stub that no window covers is dropped and counted.

The switch has 16 lane-to-column queues of 4 entries.
A lane head leaves only when every queue it needs has room, and is then written into all of them in the same cycle.
Each column has a round-robin arbiter that sends one stub per cycle into the column output register.

Feeders and tiles
-----------------

From the column output register a stub passes the feeder register and enters the north input port register of tile (c, 0).
The feeder registers of columns 1 to 3 stand in the feeder strip, and column 0 has a register of matched delay, so every column has the same latency.
Tile (c, 0) passes every stub to its south output port register, from which it enters tile (c, 1).

In each tile phi - A[L] - R * S[L] is formed in two stages.
The layer stage selects A[L], S[L] and SCALE[L] and registers phi - A[L] less the tile's share of R * S[L], together with every row's multiple of S[L].
The row broadcast stage then needs one subtraction per row, and each of its registers feeds the four cells of one row.
The first design had a single row stage, which did not fit 1 ns at SS.

Each cell subtracts C * P, which is registered in two steps from the shadow P (4c * P first, then plus lc * P).
The first stub behind an apply marker is subtracted two cycles after the shadows change, when both steps already hold the new pitch.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Cycle
     - Stage
     - Place
   * - 0
     - SRAM read issued
     - leg
   * - 1
     - read data register
     - leg
   * - 2
     - window decode into the lane head register
     - leg
   * - 3
     - queue write, bypassed when the queue is empty
     - leg
   * - 4
     - column output register
     - leg, south rows
   * - 5
     - feeder register (matched register for column 0)
     - feeder strip
   * - 6
     - north tile input port register
     - tile (c, 0)
   * - 7
     - north tile south output port register
     - tile (c, 0)
   * - 8
     - south tile input port register
     - tile (c, 1)
   * - 9
     - layer stage
     - tile
   * - 10
     - row broadcast registers
     - tile
   * - 11
     - cell distance
     - cell
   * - 12
     - magnitude, shift and clip
     - cell
   * - 13
     - profile lookup and saturating add into the build bank
     - cell

The north tile reaches its own accumulators two cycles earlier, at cycle 11.

Event boundaries
----------------

In any cycle the stub bundle of a column carries a stub, a swap token, an apply marker or nothing.
The swap token ends the event being built, and the apply marker starts a new configuration.
Tiles handle them in stream order through the same pipeline as the stubs.

When the last stub of an event has left every queue and the read pipelines are empty,
the event control waits until both tile rows have delivered the previous event's done marker.
It then sends the swap token into all four columns in the same cycle.
Waiting for the done markers keeps a tile from clearing a bank that is still being read out.
If a commit is ready, the apply marker follows in all four columns before the next event's first stub (see `Commit and apply`_).

In a tile the swap token does two things:

- At the input port register it copies the shadow THRESHOLD to the search side, so each event is searched with the threshold it was built under.
- At the accumulators it copies the finished sums into the search bank and clears the build bank in the same cycle,
  toggles the bank bit and makes a search pending.

Search and readout
------------------

Tiles exchange border sums with their four neighbours every cycle, together with the bank bit of the sums shown.
E/W bundles carry the 16-bit sums of the edge column.
N/S bundles carry the 4 sums of the edge row and the 2 corner sums that the tile received from its E/W neighbours,
so diagonal neighbours arrive in two hops.
The corner sums arrive two cycles after the edge sums, so an N/S bundle has a second bank bit that came with its corners.
A tile starts its search only when every connected neighbour shows the bank being searched, both bits for N and S.
The tiles of one row swap in the same cycle, and the north row swaps two cycles before the south row.

The search is serial, one tile row at a time.
Three grid lines are held in window registers and shifted by one line per row, the comparisons are registered,
and the row's peaks are then read out.
A row takes 3 cycles plus 3 beats per peak, and own peaks leave in row-major order (north row first, west cell first).

Peaks are read out on a result chain that runs east to west along each row.
A peak takes three 64-bit beats (position and centre sum, then the eight neighbour sums).
Each hop alternates between a waiting east peak and a waiting own peak, and a peak's three beats are never split.
A tile sends one done marker after its own readout and after it has consumed the done marker from the east.
Each row thus delivers exactly one done marker per event to the top.

Flow control on each hop is by credits, because the loop through two port registers each way takes four cycles.
A sender starts with 4 credits, spends one per beat (done markers included) and regains one per cycle with its credit input high.
A receiver has 4 entries and returns one credit per entry freed.
The top's two result receivers behave the same way.

Interpolation and track stream
------------------------------

The top interpolates each peak with two pipelined dividers, one quotient per cycle each.
It records the truncation flag of each event at its swap and sets it in that event's words.
An output stage sets ``trk_tlast`` on the last word of each event and sends one empty word for an event with no peak.
Every peak taken into the interpolation owns one of four output slots, so the divider pipeline never stalls.
A skid register stands ahead of the stream register, so ``trk_tready`` drives only the stream register.

When ``trk_tready`` is low, nothing is dropped.
The receivers fill, the credits stop the chains and the tiles hold their readout.
The next swap token then waits for its done markers, the lanes fill their banks and ``stub_ready`` falls.

Throughput and latency
======================

Event rate
----------

The engine must take an event of up to 1,024 stubs every 450 cycles when the stubs spread evenly in phi.
The busiest column sets the rate, because each column takes one stub per cycle.
The windows extend one bin (a quarter of a tile column, one grid column) beyond each side of a tile column.
A middle column then covers 6 of the 16 bins and receives 1,024 * 6 / 16 = 384 stubs, and an edge column 320.
Each event boundary adds about 20 cycles, while the read and switch pipelines run empty ahead of the swap token and the next reads start behind it.
The interval is thus about 404 cycles against 450, a margin of about 10%.
The testbench reports it as ``event_interval_cycles``, and `Measured figures`_ gives the results.

Read order
----------

The rate above holds only if all columns stay busy through the event, whatever order the link sends the stubs in.
Lanes filled in increasing phi all load the same column at once if read in address order, which takes about 1,024 cycles per event.
A rotated start (lane i at address i * n / 4) fixes that case but not the case of lane i carrying the phi quarter of column i in increasing phi.
Those lanes put their overlap stubs at both ends of their address range, so columns 1 and 2 are contested while the others idle, and the event takes about 479 cycles.

Bit-reversed order samples the whole address range of a bank from the first reads on.
Every lane then mixes overlap and non-overlap stubs evenly in time, and each column receives a steady share in both cases.

Latency
-------

An uncontended stub reaches accumulation in the farthest tile 13 cycles after its SRAM read is issued.
A stub that waits in a switch queue adds its wait, and we claim no bound for it.
The queue depth does not bound the wait, because a stub duplicated at a window overlap waits for room in both of its queues,
and the bit-reversed order can bring several lanes to one column at once.
The longest wait measured is 23 cycles (bench runs ``workload`` and ``limits`` at 32, `Measured figures`_).

We read the requirement of 14 cycles from SRAM to accumulation as the latency of the pipeline,
that is, the budget for pipeline registers on the long paths, and not as a bound on queueing.
Removing the wait would need the stubs ordered per column before the SRAM read, which costs the event rate.
The testbench reports the uncontended latency as ``stub_latency_cycles`` (required at most 14) and the worst queue wait as observed.

Measured figures
----------------

These figures come from the testbench under sign-off 1.6d (Verilator).
The interval is measured from ``trk_tlast`` over the whole run, and the latency and the worst queue wait are read from ``LATENCY_MIN`` and ``LATENCY_MAX``.
The rows at 28 are the design as built (``signoff run signoff/rtf_top.toml --only bench``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 18 22

   * - Bench run
     - ``CELLS_PER_TILE``
     - Event interval (cycles)
     - Stub latency (cycles)
     - Worst queue wait (cycles)
   * - ``workload``
     - 24
     - 402
     - 13
     - 22
   * - ``workload``
     - 32
     - 407
     - 13
     - 23
   * - ``sorted``
     - 24
     - 397
     - 13
     - 18
   * - ``quarters``
     - 24
     - 398
     - 13
     - 11
   * - ``limits``
     - 24
     - not measured
     - not reported
     - 19
   * - ``limits``
     - 32
     - not measured
     - not reported
     - 23
   * - ``workload``
     - 28
     - 406
     - 13
     - 22
   * - ``sorted``
     - 28
     - 400
     - 13
     - 19
   * - ``quarters``
     - 28
     - 394
     - 13
     - 8
   * - ``limits``
     - 28
     - not measured
     - not reported
     - 23

Monitor registers
-----------------

The top keeps counters in the core domain, readable over the ring (addresses in *Cobia-RTF interface*, section Top registers).
``INTERVAL`` holds the cycles between the last two swap tokens.
For the latency, the top tags one stub at its SRAM read, and tags the next only when no tagged stub is in flight.
It counts cycles until the tagged stub, or its last copy when duplicated, enters the column output register,
and adds the fixed 9 cycles from there to the south tile's accumulators.
``LATENCY_MIN`` and ``LATENCY_MAX`` keep the smallest and largest of these since reset, so their difference is the worst queue wait seen.

The counters reach the ring domain through a free-running snapshot handshake.
The ring side toggles a request, the core copies the counters into a snapshot register and toggles an acknowledge, and the ring side then copies the snapshot.
A value read is therefore a few ring cycles old.

Configuration
=============

Ring
----

Configuration comes over a 17-bit register pipeline (valid and 16 data bits) on ``ring_clk``.
It runs from ``ring_in`` through the top node to tile (3, 0) and west through the north row, back to the top,
then to tile (3, 1) and west through the south row, and back to the top and ``ring_out``.
Each node has an input and an output register, so a frame passes a node in two ring cycles.
Frame and header formats, responses and register maps are in *Cobia-RTF interface*, section Configuration ring.

Each node holds staged registers in the ring domain, and the core uses shadow copies of them.
Writes go to the staged registers, reads return the staged values, and a commit moves every node's staged values into its shadows at one event boundary.

Commit and apply
----------------

Each node has a commit request in the ring domain and a four-phase handshake with its core side.

#. A commit frame sets the request in every node it passes. The node reads as pending from then on and refuses writes.
#. When the frame reaches the end of the ring, the top sets its ``returned`` flag.
   The flag is cleared whenever a commit frame passes the top's node and whenever the top is not pending,
   so it is set only by a frame that has passed every node after the top's request was raised.
#. The top's core side sees its own synchronized request together with ``returned`` (``commit_ready``).
   Its event control then sends the apply marker into all four columns as soon as the columns are between events,
   that is, after the previous swap token, or right after reset, and before the next event's first stub.
   In the same cycle the top copies its own windows into their shadows.
#. A tile applies when the marker reaches its input port register and its own synchronized request is set.
   It copies A, S, SCALE, P and THRESHOLD into the shadows and raises its acknowledge.
   A marker that finds no request is ignored.
#. The acknowledge is synchronized back to the ring domain and clears the request, which ends the pending state.
   The acknowledge falls when the synchronized request falls.

All tiles therefore change configuration at the same event boundary.
An event is built and searched with one configuration, because the threshold is copied to the search side at the swap token that ends the build.
The staged registers cross into the core domain without synchronizers.
They are stable at the copy because every write is refused from the commit until the request has cleared.

The top is the first node on the ring, and it refuses a commit frame while its own commit is pending.
It sets the refused bit and clears the opcode, so the frame returns as a frame without effect and no tile sees it.
Without this rule, a commit passing a pending top could set requests in tiles whose own handshake had already closed,
and no apply marker would ever clear them.

The one exception is a ring reset that loses the frame of the pending commit,
that is, one that comes while the top's request is pending and before the frame has returned.
The top then lets a repeated commit through, and that frame completes the same handshake (see `Ring reset alone`_).

A commit that reaches a node while its previous handshake is still finishing is held.
It raises the request after the acknowledge has fallen, and the node reads as pending meanwhile.
A commit that reaches a node whose request is already set changes nothing there.

The reset configuration has THRESHOLD = 0xFFFF and windows that cover all of phi.
No sum can exceed 0xFFFF, so without a commit every event gives one empty track word.

Resets
======

The two resets are asserted asynchronously at the top and released through two-flop synchronizers
(``rtf_reset_sync``, the only flops with an asynchronous clear).
They reach the tiles as synchronous resets.
One reset register per domain feeds every tile, so all tiles leave reset in the same cycle.
The flow buffers these nets along the feeder strip, and each tile registers its resets once more at its port.
The ring domain also synchronizes ``rst_n``, and the power-on clear ``cfg_clear_n`` is active only while both resets are asserted as seen there.

``rst_n`` is also the interface reset of the stub lanes and the track stream, as ARESETn is in *AMBA 4 AXI4-Stream Protocol Specification*, section Clock and reset.
The link block's lane senders and the fitter's receiver reset with it.
This is needed because the stub word carries no event number, so lanes that lost step could not be realigned.
No port accepts a transfer while the logic behind it is in reset.

Core reset alone
----------------

The core domain returns to its reset state.
Lanes and banks are empty, no event is under way, the queues, pipelines and result chains are empty, and every hop holds 4 credits.
Both accumulator banks are cleared, with bank 0 as build bank and no search pending.
The shadows and the search threshold take their reset values, and the monitor counters are cleared.

The staged registers, the commit requests and ``returned`` are kept.
A commit that was pending is applied right after the reset, because the apply marker needs no swap token.
Otherwise the core runs with the reset configuration, and the host must commit again before the first event.
The staged values are kept, so a commit frame alone is enough.

Ring reset alone
----------------

The ring pipeline and the frame phase of every node are cleared, so frames in flight are lost without a response.
Frames that enter before the ring has left reset are ignored.
The staged registers, the requests and ``returned`` are kept, and the core and its traffic are not disturbed.

A ring reset during a commit can leave nodes pending with ``returned`` clear, and those nodes refuse writes.
The top then records that the frame was lost and lets a repeated commit through (see `Commit and apply`_).
Nodes already pending keep their request, the others set theirs, and the frame returns and the apply proceeds.
If the frame had returned before the ring reset, ``returned`` is set and the apply proceeds without help.
The host's steps are given in *Cobia-RTF interface*, section Recovery after a ring reset.

Both resets
-----------

With both resets asserted (power-on), the staged registers also take their reset values and the requests and ``returned`` are cleared.
The staged registers and the requests are cleared only in this case, so that a ring reset alone cannot race an apply under way.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Reset
     - Asserted for at least
     - Because
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 4 ``ring_clk`` cycles
     - covers the synchronizer and the reset registers to the tiles, and lets the ring domain sample it
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - covers the synchronizer and the ring reset registers
   * - both (power-on)
     - both together for 4 ``ring_clk`` cycles, and each for its own minimum
     - the ring domain must see both asserted to apply the power-on clear

The ring accepts a frame whose header enters ``ring_in`` at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later.
The rise of ``stub_ready`` after a core reset is given in *Cobia-RTF interface*, section Resets at the ports.

Clocks, scan and clock gating
=============================

Clocks
------

``clk`` is the core clock, 1.0 ns in the functional mode ``func``.
``ring_clk`` is the ring clock, 10 ns and asynchronous to ``clk``.
In the scan shift mode ``shift`` both clocks run at 10 ns with ``scan_en`` at 1.

Only these signals cross between the two domains:

- each node's commit request into the core, through a two-flop synchronizer, and its acknowledge back
- the staged registers into the shadows, held stable by the refused writes as described in `Commit and apply`_
- the snapshot handshake of the monitor counters, whose data is held while the toggle crosses
- ``rst_n`` into the ring domain, through a reset synchronizer

The timing of every crossing is bounded by a maximum delay of 1.0 ns without clock latency, with its hold check removed.
The bound keeps a multi-bit value ahead of the synchronized request that announces it, which arrives at least two cycles later.

Scan
----

Every flop is a scan flop except the two-flop reset synchronizers, which need the kit's only flop with an asynchronous clear.
Plain flops are swapped for SDFH flops by script and stitched by location.
Both resets are held inactive in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Chain
     - Route
     - Domain
   * - 0 to 3
     - chain k of each north tile, from (3, 0) west to (0, 0)
     - tile chains 0 to 2 core, chain 3 ring
   * - 4 to 7
     - chain k - 4 of each south tile, from (3, 1) west to (0, 1)
     - as above
   * - 8
     - top flops
     - core
   * - 9
     - top flops
     - ring

Tile chains enter on the east edge (``e_scan_in``) and leave on the west edge (``w_scan_out``), so the top links them tile to tile along each row.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``rtf_clock_gate``, with SE tied to ``scan_en`` so every gated flop shifts.
We gate each accumulator bank of each cell, the layer and row registers, the result buffer entries and output register,
the search window, and the shadow and staged registers, because these are the large register groups that load rarely.
A reset clears both banks through the same gated path as the clear at a swap.
No other gates are inferred.

SRAM simulation model
=====================

The macro is ``fakeram7_256x32`` (8.36 by 42.0 um, pins on one long edge on M4), behind the wrapper ``rtf_sram_256x32``.
The kit's simulation model ORs each write into the old word, so an event written over an older one reads back a mix of both.
It also starts at X and drives X on ``rd_out`` after a cycle with ``ce_in`` low.

We simulate RTL and netlists with the project's own model of the macro.
It stores each word as written and otherwise keeps the kit model's behaviour.
Memory starts unknown, a write cycle reads the old word, the output is X after an idle edge,
and an unknown address or write enable corrupts every word.
The design relies on none of this, because the read data register loads only in the cycle after a read.

The kit provides the macro's Liberty at the typical corner only.
Timing figures on paths through the SRAMs therefore rest on that model, carry a 10% derate, and are estimates.

Physical design
===============

Floorplan
---------

.. code-block:: text

    +--------------+ . . . . . . . . . . . . . . . . . . . .
    | leg: 8 SRAMs |          notch (link block)
    | fill, switch |<- stub lanes on the leg's east edge
    +--------------+----------------------------------------+
    |  feeder strip, about 6 um of rows, full width         |
    | +--------+ +--------+ +--------+ +--------+           |
    | | (0,0)  | | (1,0)  | | (2,0)  | | (3,0)  |           |
    | +--------+ +--------+ +--------+ +--------+           |
    | +--------+ +--------+ +--------+ +--------+           |
    | | (0,1)  | | (1,1)  | | (2,1)  | | (3,1)  |           |
    | +--------+ +--------+ +--------+ +--------+           |
    +-------------------------------------------------------+

The tile array, four columns by two rows, fills the full-width lower band, and all tiles are placed R0.
The leg holds the SRAMs, fill, switch and output logic, with the link block in the notch at its east.
Stub lanes enter on the leg's east edge, and the track stream, ring, clocks, resets and scan use the west edge.

Inside a tile the cells sit as they sit in the grid, with the border registers along their edges.
The stub enters at the north edge centre and runs down a central spine of broadcast registers.
The layer stage feeds one register per row, and each row register feeds the four cells of its row, so the fan-out of a stub to every cell stays shallow.

Tile outline
------------

The first estimate (28,000 cells of 0.12 um2 plus 13% growth, at 58%) gave a square of 81.0 um.
We derive the outline from the synthesized tile instead:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - synthesized cells (29,538 cells at 28)
     - 3,769
   * - scan swap, 4,235 flops of 0.3645 um2 in place of 0.2916 um2
     - 309
   * - port buffers, 1,067 BUFx2
     - 78
   * - taps, about 315 rows
     - 32
   * - cells to hold
     - 4,188
   * - core area at 58%
     - 7,220

Rounded up to whole rows and sites this is 315 rows of 0.27 um and 1,577 sites of 0.054 um,
a core of 85.16 by 85.05 um inside a die of 87.21 um square.
The placed tile measures 56.6% after global placement, because the floorplan removes some synthesis buffers.

Top outline
-----------

The eight SRAMs take 8 * 8.36 * 42.0 = 2,809 um2.
The top's synthesized cells take about 3,900 um2, and placement adds about 13% (measured on the first placement).
Top utilization is the top's cells plus the SRAMs over the leg's core area, so 52% needs
(3,900 * 1.13 + 2,809) / 0.52, about 13,880 um2.
The leg's height is the SRAM row (42.0 um) plus a switch band of 20 um, 62.1 um in rows, so the leg is 223.5 um wide.
The first estimate of 155 by 57 um assumed 1,800 um2 of top cells.
The flow computes these figures at floorplan time from the LEFs and the synthesized netlist.

The feeder strip and the margins around the array are route and repeater space.
They are sized for their nets and checked on their own, because at 52% they could not also hold the SRAMs' share.

- Plain channels of 5 um between tiles, with no cells (5.046 um across and 5.142 um down, rounded so tile pins stay on the top's tracks). Only the straight crossings and the M7 clock drops to the south row use them.
  The width leaves room for the via stacks of the drops and the spacing at both tile edges, and keeps each crossing within 7 um.
- Margins of 4 um of rows on the west, south and east sides of the array, for tie cells, repeaters and the ring and result routes.
- A feeder strip of about 6 um of rows across the full width under the notch, for the feeder registers and repeaters, the clock trunk and the buffered reset nets.

The die is then 4 + 4 * 87.21 + 3 * 5.05 + 4 plus row rounding, 374.1 um wide, and 62.1 + 6.1 + 2 * 87.21 + 5.14 + 4.1 plus rounding, 254.1 um high.
The notch is 148.5 by 62.1 um.
Where the flow needs a rectangle, the notch is blocked on every layer, and the abstract shows the L.

The eight SRAMs stand in one row along the leg's north edge, paired by lane, with the pin edges of each pair facing a shared channel.
Fill logic sits on the east of the leg, the switch at the south above the tiles,
and result assembly, interpolation and the track stream at the west.
The feeders to columns 2 and 3 run along the notch, and the strip register splits them.

Tile pins
---------

Every tile port except the clocks, ``scan_en`` and the straps is driven by a register and captured by a register.
Nothing stands between the register and the pin except hold delay cells on inputs.
Every tile-to-tile hop, border sums included, takes exactly one cycle.

Facing pins are at the same coordinate on the same layer, so an output on one edge has its partner input at the same offset on the opposite edge.
N/S pins use M5, E/W pins use M4 and M6, and ``clk`` and ``ring_clk`` sit at the north edge centre.
The committed pin order file drives the tile's pin placement.
Every tile-to-tile net must route across its channel without a jog, with a routed length of at most the channel width plus 2 um (7 um).
This is measured on the routed top by the project's own script.

Clock tree and skew
-------------------

``clk`` enters at the leg's west edge, and a trunk runs along the feeder strip with its buffers in the strip.
Each north tile's clock pin lies just below the strip.
Each south tile's pin is reached by an M7 drop over the north tile into the row channel.

Skew across all core flops is at most 100 ps, shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Between
     - Skew
   * - flops inside one tile
     - 40 ps
   * - tile clock pins
     - 25 ps
   * - top flops and tile flops
     - 35 ps

The tile's insertion delay from its clock pin to its flops is at most 170 ps at SS.
It is carried in the tile's timing model, and the top balances its own flops to it.

Tile port budgets
-----------------

The tile is signed off on its own, so each port gets a budget counted from the mean clock arrival at the tile's registers.
Inside-tile skew is then seen by the tile's own timing, and only the 25 ps between clock pins and the channel wire lie outside.

For setup, a hop has 1,000 ps less 30 ps of uncertainty.
Each tile gets 450 ps from its clock to an output pin and 450 ps from an input pin to its port register.
With 10 ps for the channel wire and 25 ps of pin skew the hop needs 935 ps of the 970 ps, leaving 35 ps.
The maximum input and output delays are thus 1,000 - 30 - 450 = 520 ps.

For hold, the receiving tile pads its own inputs, because outputs may carry no logic.
An output must not change earlier than 40 ps before its tile's mean arrival, which the 40 ps window inside a tile gives without padding.
Seen from a receiving tile whose clock pin is up to 25 ps later, data can then change 65 ps before its mean arrival.
The hops are the shortest paths in the design, so these numbers set the tile's hold padding.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Tile port constraint (``func``)
     - Maximum
     - Minimum
   * - input delay, tile-to-tile ports
     - 520 ps
     - -65 ps
   * - output delay, tile-to-tile ports
     - 520 ps
     - 40 ps

Top port budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Input and output delay
     - Reason
   * - stub lanes
     - 400 ps
     - the link block is adjacent, in the notch
   * - track stream
     - 550 ps
     - the fitter is across the die
   * - ring
     - 4.5 ns
     - ring clock of 10 ns

Minimum input and output delays are 0 ps.
Ports are driven by ``BUFx2_ASAP7_75t_R``, and the loads are 4 fF, except 10 fF on the track stream.
Uncertainty is 30 ps for setup and 8 ps for hold, and both corners carry 5% OCV derates on cells and nets.

Power
-----

The tile has M1 and M2 rails and M5 and M6 straps, with its power pins on M6.
The top has rails and M5/M6 straps over its own rows and an M8/M9 mesh over the whole die, which reaches the tiles' M6 straps through M7.
The top is fed from bump sites on M9 at a 40 um pitch.
Routing uses M1 to M6 in the tile and M1 to M7 at the top, and M8 and M9 carry power only.

Static IR drop is at most 3% per rail, and the two levels' drops add.
We give the tile 1% and the top 2%.
Each SRAM is taken at 3 mW, and the top's analysis carries each tile's measured power as its load.

Cell mix
--------

Utilization is 58% in the tile and 52% over the leg.
Hold buffers stay under 8% of cell area, and SLVT cells under 32% of cells, with LVT free.
