===================
Cobia-RTF interface
===================

``rtf_top`` takes stub words on four valid/ready lanes from the link block,
sends track words to the track fitter on an AXI4-Stream port, and is configured over a register ring on its own clock.
This document gives what is seen at those ports and in the registers.
The function behind them, the resets' minimum lengths and the physical budgets are derived in *Cobia-RTF specification*.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 16 14 22

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (``func``)
     - Edge
     - Notes
   * - ``clk``
     - in
     - 1
     -
     -
     - leg west
     - core clock, 1.0 ns
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - leg west
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - leg west
     - core and interface reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     -
     - asynchronous
     - leg west
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     -
     - leg west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 10
     -
     -
     - leg west
     - chain k enters at bit k
   * - ``scan_out``
     - out
     - 10
     -
     -
     - leg west
     - chain k leaves at bit k
   * - ``stub_valid``
     - in
     - 4
     - ``clk``
     - 400 ps
     - leg east
     - bit i for lane i
   * - ``stub_data``
     - in
     - 96
     - ``clk``
     - 400 ps
     - leg east
     - lane i at bits [24i+23:24i]
   * - ``stub_ready``
     - out
     - 4
     - ``clk``
     - 400 ps
     - leg east
     - registered
   * - ``trk_tvalid``
     - out
     - 1
     - ``clk``
     - 550 ps
     - leg west
     -
   * - ``trk_tready``
     - in
     - 1
     - ``clk``
     - 550 ps
     - leg west
     -
   * - ``trk_tdata``
     - out
     - 64
     - ``clk``
     - 550 ps
     - leg west
     - track word
   * - ``trk_tlast``
     - out
     - 1
     - ``clk``
     - 550 ps
     - leg west
     - last word of an event
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 4.5 ns
     - leg west
     -
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - 4.5 ns
     - leg west
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 4.5 ns
     - leg west
     -
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - 4.5 ns
     - leg west
     -

The budget is both the maximum input and the maximum output delay of the group, counted from the mean clock arrival at the port registers.
Minimum delays are 0 ps.
Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs see 4 fF, or 10 fF on the track stream.
In ``shift`` both clocks run at 10 ns, ``scan_en`` is 1 and both resets are held inactive.

Stub lanes
==========

Each lane is a valid/ready channel.
A word is transferred in a ``clk`` cycle in which both ``stub_valid[i]`` and ``stub_ready[i]`` are 1.
``stub_valid`` may fall before its transfer, and nothing is taken then.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [13:0]
     - phi
     - phi at the beam line, unsigned
   * - [16:14]
     - layer
     - layer L, 0 to 7
   * - [20:17]
     - flags[3:0]
     - reserved by the link format, not read
   * - [21]
     - flags[4]
     - bad stub, dropped and counted in ``BAD_STUBS``
   * - [22]
     - flags[5]
     - the word carries no stub
   * - [23]
     - flags[6]
     - last word of the lane's event

Event framing
-------------

- Every event has exactly one run of words on each of the four lanes, ending with a word that has flags[6] set.
  Event k of the engine is made of the k-th run on each lane.
- The last word carries a stub unless flags[5] or flags[4] is set.
- A lane with no stub for an event sends one word with flags[6] and flags[5] set.
- A word with flags[5] set is never counted as bad, whatever flags[4] says.
- A lane keeps at most 256 stubs per event. Later stubs of that event are dropped,
  the event is counted once in ``TRUNCATED`` and all its track words have the truncated bit set.
  Only words with flags[5] and flags[4] clear count toward the 256 and mark the event truncated.
- A stub that no column window covers is dropped and counted in ``UNMATCHED``.
- The order of stubs within a lane, and across lanes, does not change the result.

Lane flow control
-----------------

Each lane has two banks.
It fills one while the other waits for or is in its drain.
After the last word of an event is accepted, ``stub_ready`` stays 1 only if the other bank is free,
and otherwise falls in the next cycle and rises again in the cycle after the last read of that bank has been issued.
With the engine otherwise idle, the last read is issued n + 3 cycles after the cycle in which the last lane's last word of the event
is accepted, for a bank of n stubs, so ``stub_ready`` rises n + 4 cycles after it.
It is later while a switch queue is full, and where two reads in a row fall in one bin of 1,024 phi, which happens only when one bin holds a large share of the bank.
A lane thus holds at most two events.
An event is drained only when all four lanes have completed it.

``stub_ready`` is 0 while ``rst_n`` is low, from its assertion on.

Track stream
============

The track stream follows *AMBA 4 AXI4-Stream Protocol Specification* with ``TVALID``, ``TREADY``, ``TDATA`` and ``TLAST`` only.
``trk_tdata`` and ``trk_tlast`` are stable while ``trk_tvalid`` is 1 and ``trk_tready`` is 0,
and ``trk_tvalid`` is never withdrawn before its transfer, except by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - centre sum of the peak cell
   * - [35:16]
     - T, the sum of the 3x3 block
   * - [43:36]
     - phi offset, 8-bit two's complement, in 1/64 of a column, east positive
   * - [51:44]
     - curvature offset, 8-bit two's complement, in 1/64 of a row, south positive
   * - [55:52]
     - column C of the peak cell
   * - [60:56]
     - row R of the peak cell
   * - [61]
     - truncated, set when some lane of this event was truncated (see `Event framing`_)
   * - [62]
     - empty, set in the single word of an event without peaks, where every other field is 0 except [61]
   * - [63]
     - 0

- Each event sends one word per peak, or exactly one empty word if it has none.
- ``trk_tlast`` is 1 on exactly the last word of each event.
- Events leave in the order in which they arrived and are never interleaved.
- The order of words within an event is free.
- An event has at most 64 words at ``CELLS_PER_TILE`` = 28.

With ``trk_tready`` low nothing is dropped.
Back-pressure reaches the stub lanes, whose ``stub_ready`` falls once their banks are full.
``trk_tvalid`` is 0 while ``rst_n`` is low, from its assertion on.

Configuration ring
==================

Frames
------

The ring carries 16-bit words, each with a valid bit, on ``ring_clk``.
A frame is exactly two valid words in consecutive cycles, a header and then a data word, and frames may follow each other back to back.
A valid word after an idle cycle is always taken as a header.
A header without its data word in the next cycle writes nothing.
It leaves ``ring_out`` as one word. A commit header alone still commits.
While ``ring_rst_n`` is low, the top pairs the words that enter its ring input in order, idle cycles aside.
When the last of them is a header, its data word, which enters at the first ``ring_clk`` edge after the release, is dropped with it, so that it is not taken for the next header.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [15]
     - refused
     - set by a node that refused a write
   * - [14]
     - accepted
     - set by a node that carried out the frame
   * - [13:12]
     - opcode
     - 0 none, 1 write, 2 read, 3 commit
   * - [11:8]
     - node
     - tile (c, r) is 4r + c (0 to 7), the top is 8, 15 writes all tiles
   * - [7:0]
     - address
     - register address in the node

The host sends headers with bits 15 and 14 clear.
Nodes only ever set these bits, and a response can carry both.
The one other change a node makes to a header is the opcode of a commit that the top refuses, which it clears to 0.
Every frame leaves ``ring_out`` as two words in consecutive cycles, in the order the frames entered.
Node numbers 9 to 14 match nothing, and such frames pass unchanged.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 45 10 10 35

   * - Frame
     - [15]
     - [14]
     - Data word on return
   * - write to a node that is not pending
     - 0
     - 1
     - as sent, value stored in the staged register
   * - write to a pending node, at any address
     - 1
     - 0
     - as sent, nothing stored
   * - write to node 15, no tile pending
     - 0
     - 1
     - as sent, stored in every tile
   * - write to node 15, some tiles pending
     - 1
     - 1 if any tile stored it
     - as sent, stored only in tiles not pending
   * - write to a read-only or unused address of a node that is not pending
     - 0
     - 1
     - as sent, nothing stored
   * - read of a node, pending or not
     - 0
     - 1
     - register value, 0 for an unused address
   * - read addressed to node 15
     - 0
     - 0
     - as sent
   * - commit (node field ignored), top not pending
     - 0
     - 1
     - as sent
   * - commit while the top is pending, opcode returned as 0
     - 1
     - 0
     - as sent
   * - the first commit while the top is pending after a ring reset lost its frame
     - 0
     - 1
     - as sent
   * - opcode 0, or a node number that matches nothing
     - 0
     - 0
     - as sent

Tile registers
--------------

Tiles are nodes 0 to 7, and a write to node 15 reaches all of them.
Reads return the staged value of a configuration register, which is the value the next commit applies.
Registers are 16 bits wide and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 38 20

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``STATUS``
     - read
     - [0] commit pending
     -
   * - 0x10 + L
     - ``A[L]``
     - read, write
     - [15:0] two's complement
     - 0
   * - 0x18 + L
     - ``S[L]``
     - read, write
     - [11:0] two's complement
     - 0
   * - 0x20 + L
     - ``SCALE[L]``
     - read, write
     - [3:0] unsigned
     - 0
   * - 0x28
     - ``P``
     - read, write
     - [11:0] unsigned, column pitch
     - 0
   * - 0x29
     - ``THRESHOLD``
     - read, write
     - [15:0] unsigned
     - 0xFFFF

Top registers
-------------

The top is node 8.
The counters are kept in the core domain and read through a snapshot that is at most a few ring cycles old.
The snapshot is refreshed only from the second handshake after a ring reset, which takes about 10 ``ring_clk`` cycles in simulation.
A counter read that reaches the top within 16 ``ring_clk`` cycles after ``ring_rst_n`` rises can therefore return an older value, or an undefined one after power-on.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 38 20

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``STATUS``
     - read
     - [0] commit pending, [1] commit returned, which clears one ``ring_clk`` cycle after [0]
     -
   * - 0x08 + c
     - ``WIN_LO[c]``
     - read, write
     - [13:0] lowest phi of column c
     - 0
   * - 0x0C + c
     - ``WIN_HI[c]``
     - read, write
     - [13:0] highest phi of column c
     - 0x3FFF
   * - 0x40
     - ``EVENTS``
     - read
     - events completed (swap tokens sent), wraps
     - 0
   * - 0x41
     - ``BAD_STUBS``
     - read
     - stubs with flags[4] set, saturating
     - 0
   * - 0x42
     - ``TRUNCATED``
     - read
     - events with a truncated lane, saturating
     - 0
   * - 0x43
     - ``UNMATCHED``
     - read
     - stubs that no window covers, saturating
     - 0
   * - 0x44
     - ``INTERVAL``
     - read
     - cycles between the last two swap tokens, saturating, 0 until the second swap token after reset
     - 0
   * - 0x45
     - ``LATENCY_MIN``
     - read
     - smallest probe latency since reset, in cycles, 0xFFFF when none yet
     - 0xFFFF
   * - 0x46
     - ``LATENCY_MAX``
     - read
     - largest probe latency since reset, in cycles
     - 0

A column c takes a stub when ``WIN_LO[c]`` <= phi <= ``WIN_HI[c]``, and a stub inside two windows goes to both columns.
The counters are reset by ``rst_n``, and the configuration registers by power-on only.

Commit
------

Writes only change staged registers.
A commit frame makes every node copy its staged registers into the registers in use, at one event boundary common to all nodes.
A host changes the configuration as follows:

#. Write the registers. Every response must show accepted and not refused.
#. Send a commit frame. From the moment it passes a node, that node reads as pending and refuses writes.
   If the response has bit 15 set, the top was still pending from an earlier commit and no tile saw the frame.
   Wait until the top no longer shows pending and send the commit again.
#. Read ``STATUS`` of the nodes until none shows pending.
   All events drained from then on use the new configuration.

The configuration changes between two events, never within one, and every event is built and searched with one configuration.
The new configuration starts with the first event drained after the top has seen the commit frame return.
Events drained before the commit frame was sent use the old configuration.
A host that wants a known boundary stops the lanes until pending has cleared.

The reset configuration finds no peak (``THRESHOLD`` = 0xFFFF) and every window covers all of phi.
Until a commit after a core reset, every event therefore gives one empty word.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a write, then a commit in the next frame, to the same node
     - The write is stored before the commit passes the node, and the commit applies it.
   * - a commit, then a write in the next frame
     - The node is already pending, and the write is refused.
   * - a write to a pending node
     - Refused, nothing stored, and the response has bit 15 set.
   * - a read of a pending node
     - Answered with the staged value, which is the value being applied.
   * - a write to node 15 while some tiles are pending
     - Each tile decides for itself. Pending tiles refuse and the others store,
       so the response can show both bits, and the host must repeat the write once pending has cleared.
   * - a commit while the top is pending
     - Refused at the top, with bit 15 set and the opcode cleared to 0, so no tile sees it.
       The host repeats it after pending has cleared.
   * - a commit while the top is pending and a ring reset has lost the frame of its commit
     - The first such commit is let through. Nodes already pending keep their request, the others set theirs, and the same handshake completes.
       Commits behind it are refused as above.
   * - a commit while a tile is pending and the top is not
     - The tile keeps its request and applies once. Its staged values cannot have changed, because it has refused writes since.
   * - a commit while the previous handshake of a node is finishing
     - The node shows pending, holds the commit and applies it at a later event boundary.
   * - an event that arrives while a commit is under way
     - It gets the old or the new configuration whole, never a mix (see `Commit`_).
   * - a lane's next event while its other bank is still draining
     - Accepted into the free bank. When both banks are taken, ``stub_ready`` is 0 until the draining bank's last read has been issued.
   * - two or more lanes wanting one column in the same cycle
     - Served one per cycle by round robin. The order is free, and the sums do not depend on it.
   * - a stub inside two column windows
     - Sent to both columns, and it adds weight in the tiles of each.
   * - ``trk_tready`` low while peaks arrive
     - Nothing is lost. The result chains stop, and later the lanes stop taking words.
   * - a frame sent while ``ring_rst_n`` is low or right after it rises
     - Lost without a response if its header enters before the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and handled normally from then on.
   * - a stub offered in the first ``clk`` cycle after ``rst_n`` rises
     - Held by the sender until ``stub_ready`` rises (see `Resets at the ports`_), and then accepted.
   * - a ring reset while a commit frame is in flight
     - See `Recovery after a ring reset`_.

Resets at the ports
===================

The minimum lengths of the resets, and the overlaps and gaps between them that are forbidden, are given in
*Cobia-RTF specification*, section Minimum lengths.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_n`` low
     - ``ring_rst_n`` low
   * - ``stub_ready``
     - 0 from the assertion, rises at most 8 ``clk`` cycles after release (at the fifth edge in simulation)
     - not affected
   * - ``trk_tvalid``
     - 0 from the assertion, words not yet sent are lost
     - not affected
   * - ``ring_out_valid``
     - not affected
     - 0 from the assertion, frames in flight are lost
   * - ring registers
     - counters cleared, staged values and pending kept
     - staged values, pending and returned kept

``rst_n`` is the interface reset of both stub lanes and the track stream, so the link block's lane senders and the fitter's receiver must reset with it.
After the release they start with a new event on every lane, and no word from before the reset appears on the track stream.
A core reset returns the registers in use to their reset values.
The host then sends a commit before the first event, and the staged values are still there for it.
A commit that was pending at the core reset is applied right after it.
When the top had already sent its apply marker to the tiles as the core reset came, the apply still completes in every node, but during the reset, so the nodes keep the reset configuration and pending clears.
The commit that the host sends after every core reset covers both cases.

With both resets asserted together for at least 4 ``ring_clk`` cycles, the staged registers also return to their reset values and every pending commit is cleared.
Resets that follow each other at the ports 2 ns apart or more keep the staged values.

Recovery after a ring reset
---------------------------

A ring reset can lose a commit frame in flight, and pending nodes refuse every write.
The host reads ``STATUS`` of the top and acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Top ``STATUS``
     - Host action
   * - pending, not returned
     - The frame was lost. Send the commit again. The top lets it through, pending nodes keep their request,
       the rest set theirs, the frame returns and the apply follows.
   * - pending and returned
     - The frame had returned, and the apply proceeds without help. A repeated commit would be refused.
       Wait until pending clears.
   * - not pending
     - The commit either completed or never reached the top. Send it again if in doubt.
       Repeating a commit that had completed copies the same values again and changes nothing.

Tile ports
==========

The top connects the tiles edge to edge, and these ports matter only for integration and for the tile's own sign-off.
Every input except ``clk``, ``ring_clk``, ``scan_en`` and the straps goes straight into a flop, with only hold delay cells allowed between.
Every output comes straight from a flop.
N/S pins are on M5 and E/W pins on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 38 8 8 10 36

   * - Port
     - Dir
     - Width
     - Edge
     - Notes
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - N centre
     -
   * - ``rst_n``
     - in
     - 1
     - N
     - core reset, synchronous to ``clk``, active low
   * - ``ring_rst_n``
     - in
     - 1
     - N
     - ring reset, synchronous to ``ring_clk``, active low
   * - ``cfg_clear_n``
     - in
     - 1
     - N
     - power-on clear, ``ring_clk`` domain, low only while both resets are asserted
   * - ``scan_en``
     - in
     - 1
     - N
     -
   * - ``tile_col``, ``tile_row``
     - in
     - 2, 1
     - N
     - static straps
   * - ``n_stub_valid``, ``n_stub_phi``, ``n_stub_layer``, ``n_stub_swap``, ``n_stub_apply``
     - in
     - 20
     - N
     - stub bundle
   * - ``s_stub_*``
     - out
     - 20
     - S
     - the same bundle, one cycle later
   * - ``n_bdr_i``, ``n_bdr_o``
     - in, out
     - 98 each
     - N
     - N/S border bundle
   * - ``s_bdr_i``, ``s_bdr_o``
     - in, out
     - 98 each
     - S
     - N/S border bundle
   * - ``e_bdr_i``, ``e_bdr_o``
     - in, out
     - 113 each
     - E
     - E/W border bundle, 16 * ``TILE_ROWS`` + 1
   * - ``w_bdr_i``, ``w_bdr_o``
     - in, out
     - 113 each
     - W
     - E/W border bundle
   * - ``e_res_valid``, ``e_res_done``, ``e_res_data[63:0]``
     - in
     - 66
     - E
     - result chain from the east neighbour
   * - ``e_res_credit``
     - out
     - 1
     - E
     -
   * - ``w_res_valid``, ``w_res_done``, ``w_res_data[63:0]``
     - out
     - 66
     - W
     - result chain toward the top
   * - ``w_res_credit``
     - in
     - 1
     - W
     -
   * - ``e_ring_valid``, ``e_ring_data[15:0]``
     - in
     - 17
     - E
     - ``ring_clk``
   * - ``w_ring_valid``, ``w_ring_data[15:0]``
     - out
     - 17
     - W
     - ``ring_clk``
   * - ``e_scan_in``
     - in
     - 4
     - E
     - chains 0 to 2 core, chain 3 ring
   * - ``w_scan_out``
     - out
     - 4
     - W
     -

Facing pins are at the same offset on opposite edges.
The pairs are ``n_stub_*`` with ``s_stub_*``, ``n_bdr_i[k]`` with ``s_bdr_o[k]``, ``n_bdr_o[k]`` with ``s_bdr_i[k]``,
``e_bdr_o[k]`` with ``w_bdr_i[k]``, ``e_bdr_i[k]`` with ``w_bdr_o[k]``, ``e_res_*`` with ``w_res_*``,
``e_res_credit`` with ``w_res_credit``, ``e_ring_*`` with ``w_ring_*`` and ``e_scan_in[k]`` with ``w_scan_out[k]``.

A tile at a grid edge ignores the border input there, taking its sums as 0.
Tiles of column 3 also have no east result chain and behave as if the east done marker had arrived.
The top ties unused inputs to 0 and leaves unused outputs open.

Stub bundle
-----------

At most one of ``valid``, ``swap`` and ``apply`` is 1 in a cycle.
``swap`` is the swap token that ends the event being built, and ``apply`` is the apply marker that starts a new configuration.

Border bundles
--------------

Both bundles are loaded every cycle from the search bank.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - E/W bits
     - Content
   * - [16*lr+15:16*lr]
     - sum of the edge column cell in local row lr, north first (column 3 on ``e_bdr_o``, column 0 on ``w_bdr_o``)
   * - [16*TILE_ROWS]
     - bank bit of the search bank shown

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - N/S bits
     - Content
   * - [16*lc+15:16*lc]
     - sum of the edge row cell in local column lc, west first (row 0 on ``n_bdr_o``, row ``TILE_ROWS`` - 1 on ``s_bdr_o``)
   * - [79:64]
     - west corner, the same row's sum from ``w_bdr_i``, 0 without a west neighbour
   * - [95:80]
     - east corner, the same row's sum from ``e_bdr_i``, 0 without an east neighbour
   * - [96]
     - edge bank bit
   * - [97]
     - corner bank bit, from ``w_bdr_i``, or from ``e_bdr_i`` in column 0

Result chain
------------

A beat is ``valid``, ``done`` and 64 data bits.
A peak is three consecutive beats from one tile, and a done marker is a beat with ``done`` set and data 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Beat
     - Data
   * - 0
     - [15:0] centre sum, [20:16] row R, [24:21] column C, other bits 0
   * - 1
     - [15:0] NW, [31:16] N, [47:32] NE, [63:48] W
   * - 2
     - [15:0] E, [31:16] SW, [47:32] S, [63:48] SE

A sender starts with 4 credits, spends one on every beat including done markers, and regains one in each cycle in which its credit input is 1.
A receiver holds 4 beats and pulses its credit output for one cycle per beat it frees.
