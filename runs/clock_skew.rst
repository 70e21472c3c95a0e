Top clock tree: register slew and skew
======================================

Top whole run 3 left two clock classes open: 53 register clock pins over the 60 ps slew limit at TT
(with the tree builder's clusters set to 20 registers over 40 um; run 2, with the builder's own
clustering, had one pin at 66.6 ps), and the skew over all core flops of ``clk`` at 113.1 ps at SS and
111.2 ps at FF against 100 ps (``scripts/flat_timing``). This record gives the cause of each, the
change made in ``flow/rtf_top/post_cts.tcl`` and ``constraints/rtf_top_flow.sdc``, and the probes that
decided it. The top runs of this record were built on the tile of tile whole run 6 (the RTL of
``8fc97a1``): top 14 and top 16 in a working clone on copies of that tile's results, top 15 by the
first one-command run, one ``make signoff`` from a clean checkout of ``0422952``, whose tile (tile 11, tile whole
run 7) repeated tile whole run 6 exactly.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - Flow
     - Built
   * - top 14
     - ``0422952``: SRAM clock drivers, register tree on the tiles' flops, reset register two levels early
     - clock tree and global routing, ``make top_grt NUM_CORES=5``; a flat estimate at global routing
   * - top 15
     - ``0422952``, as top 14
     - the first one-command run: ``make signoff NUM_CORES=10`` in a clean clone, ``build/`` empty
   * - top 16
     - ``ebdfee7``: the reset register at most 30 ps early, 110 ps of flow uncertainty at the tile clock pins
     - ``make top_gds NUM_CORES=5`` from synthesis, then the top's sign-off, own checks and flat timing
   * - top 17
     - ``64c7b03``: a buffer beside each register clock pin over 60 ps at SS at the estimate
     - clock tree and global routing on top 16's placement, ``make top_grt NUM_CORES=5``

Register clock slew
-------------------

``scripts/clock_slew.tcl`` reads a top database at TT and prints the register clock pins' slew. On the
final database of top whole run 2 with its SPEF it gave the sign-off's figure, 66.6 ps at
``gen_lane[0].u_lane/u_fill/word[10]``, and 69.6 ps at the clock-tree estimate of the same run, so the
estimate is a fair judge. The worst pins hung on four leaf buffers (``clkbuf_leaf_268``, ``273``,
``430`` and ``431``), and each of those drove the clock pins of an SRAM pair as well as its registers:
the flow hung every SRAM clock pin on the nearest leaf's output, and ``clkbuf_leaf_431`` reached two
SRAMs of lane 3 and three registers of lane 0.

Each SRAM clock pin now gets a driver of its own, a copy of the nearest leaf, placed 2 um outside the
SRAM's edge next to the pin and fed from that leaf's input net, so that it sits at the leaf's level of
the tree. At the clock-tree estimate of top 14 (below) the worst register clock pin read 32.1 ps at TT,
with none over 45 ps (run 2's database: 38 over 45 ps, one over 60).

Skew
----

Flat timing of top whole run 3 (``build/flat_timing/func_slow/clock_arrival.txt``) put the top's 5,031
registers between 505.7 and 541.4 ps at SS (median 516.1) and the tiles' 30,680 flops between 529.8 and
618.8 ps (median 569.7). The skew's span of 113.1 ps ran from a top register to a south tile's flop; the
tiles' flops alone spread over 89.0 ps (79.2 ps at FF). The top's registers sat 54 ps ahead of the
tiles' flops although the flow had aligned them: the flow delays the register tree at its root until
its mean arrival reaches the mean arrival at the tile clock pins plus the mean clock-tree path of the
tile's slow view, and that view's path (178.4 ps for the tile of run 3) is a scalar taken without the
edge that the top's tree brings to the pin. Flat timing read the tiles' insertion at 218.3 ps, 40 ps
more. For the tile of tile whole run 6 the view gives 155.4 to 198.7 ps and the tile's sign-off 213.7 ps.

The register tree of ``clk`` now aims at the tiles' flops: its target adds ``TILE_INSERTION_EDGE`` =
40 ps to the view's figure. ``ring_clk`` keeps the view's figure, since the skew limit counts the core
flops of ``clk``. A flat estimate at global routing of top 14 (the top's netlist with the placement
estimate's parasitics, the tile's sign-off netlist and SPEF, ``scripts/flat_timing``) put the top's
registers at a median of 409.4 ps and the tiles' flops at 409.4 ps. That estimate cannot judge the
spread between the tile clock pins (91 ps, since the estimate leaves the tile tree's long channel wires
unannotated), so the skew itself is read only on the routed runs.

The core reset path
-------------------

Aligning the register tree costs the paths from the top into the tiles what it moves the registers.
Flat timing of top whole run 3 had one such path close to the limit: ``u_reset/core_rst_n`` to the
reset input of ``u_tile_c2_r1``, 5.6 ps at SS. Every other path into a tile had over 170 ps in the flat
estimate of top 14. The top's own timing of run 3, through the tile's slow view, gave that path 86.9 ps:
the view reads it 81 ps more optimistic than flat timing, because the delay cells on the tile's reset
input are slower under the edge that the top's long reset net brings (three ``HB4xp67`` cells, 476 ps
flat).

Two changes keep that path. The flow's constraints give the tile clock pins 110 ps of setup uncertainty
instead of 30 (``constraints/rtf_top_flow.sdc``), so that the flow's repair sees the 80 ps that the view
hides; sign-off keeps its own 30 ps. And the core reset register is clocked a little early
(``EARLY_CLOCK_PINS``): it gets a driver of its own, fed from the net one buffer above its leaf, with
buffers in front of that driver until it is at most ``EARLY_CLOCK_ADVANCE`` = 30 ps ahead. The skew
limit counts this register too, which bounds the advance:

.. list-table:: Advance of the core reset register at the clock-tree estimate
   :header-rows: 1

   * - Setting
     - Advance at SS
     - Result
   * - two levels above the leaf (top 14)
     - 95.1 ps
     - the earliest core flop by 64 ps in the flat estimate; rejected
   * - one level above the leaf (top 16, first clock-tree run)
     - 69.4 ps
     - still ahead of the earliest tile flop that run 3 read; rejected
   * - one level, buffers in front, at most 30 ps (top 16)
     - 22.2 ps (two buffers)
     - kept

At the clock-tree stage of top 16 the view gives the reset path 6.6 ps against 110 ps of uncertainty,
which is 86.6 ps against sign-off's 30 ps: about 5 ps flat, if the view's 81 ps of optimism holds.

Top 16
------

Top 16 was built from synthesis to GDS by ``make top_gds NUM_CORES=5`` on the flow of ``ebdfee7`` and
the results of tile 10. Global routing left no overflow. Detailed routing took 97 minutes on 5 threads,
beside the first one-command run, and ended after five passes with no violation (9,084, 759, 338, 2, 0). The
top's sign-off was run with the checks that read the layout (``signoff run signoff/rtf_top.toml --only
lock,placement,grid,size,structure,crossings,design,parasitics,electrical,slack,corners,equiv,lvs,routing,
clocks,constrained,exceptions,sdc,power,ir,goals,macros,antenna,levels``, 11 minutes); DRC and the
simulations (bench, coverage, mutants, gatesim) were not run on it. Then ``scan_shift``,
``scan_inputs``, ``four_state`` and ``layout_checks``, and ``make flat_timing``::

    PASS  slack        39 of 39 items passed, 433 s
    PASS  electrical   13 of 13 items passed, 429 s
    PASS  routing      6 of 6 items passed, 581 s
    PASS  lvs          7 of 7 items passed, 640 s
    FAIL  clocks       14 of 16 items passed, 645 s
            fail slew/func/TT: 116.78 ps (at most 60), gen_receiver[1].u_receiver/beat_valid$_SDFF_PN0_/CLK; 1 of 5389 pins over
    PASS  ir           2 of 2 items passed, 682 s
    SIGNOFF FAIL rtf_top (not signed off): 21 passed; failed: clocks, goals; not applicable: antenna; not run: bench, coverage, mutants, gatesim, rtl, frozen, drc, rebuilt, faults, record

``goals`` failed only because the bench was not run, so its two figures were missing. Flat timing::

    clock skew of clk over every core flop (ps, limit 100)
                                                        inside    tile     top    tile
    session      flops     min     max    mean  spread  a tile    pins  beyond  insert  result
    func slow    35711   443.3   535.5   486.4    92.2    36.1    38.7     0.0   217.7  pass
    func fast    35711   275.5   365.6   317.9    90.1    24.5    47.7     8.1   141.3  pass
    FLAT TIMING PASS in 375 s

.. list-table:: Before and after, by class
   :header-rows: 1

   * - Class
     - Top whole run 3
     - Top 16
   * - register clock slew, TT
     - 53 pins over 60 ps, worst 74.1 ps
     - 1 pin, 116.8 ps (``beat_valid``, on an upper net of the tree); every other pin at most 24.8 ps
   * - skew over all core flops, SS / FF
     - 113.1 / 111.2 ps
     - 92.2 / 90.1 ps
   * - top registers beyond the tiles' flops, SS / FF
     - 24.1 / 31.9 ps
     - 0.0 / 8.1 ps
   * - tile clock pins' spread, SS / FF
     - 36.7 / 46.5 ps
     - 38.7 / 47.7 ps
   * - flat setup, worst path into a tile
     - +5.6 ps (core reset)
     - +73.4 ps
   * - flat setup / hold, worst
     - +5.6 / +1.9 ps
     - +29.1 / +2.6 ps (hold inside a tile at FF)
   * - sign-off setup SS / hold FF
     - +22.8 / +1.9 ps
     - +29.2 / +3.1 ps
   * - port skew, SS
     - 20.7 ps
     - 31.5 ps
   * - IR drop, VDD / VSS
     - 1.69% / 1.53%
     - 1.61% / 1.68%
   * - power, TT workload
     - 123.4 mW
     - 125.5 mW

The one register over the slew limit stood apart from every cluster, and the tree builder hung it on a
net of the tree's fifth level (``clkbuf_5_6_0_clk``, fanout 22); the estimate had shown it (123.5 ps at
TT). The first one-command run's top, built from the same flow at 10 threads, has no such pin (32.2 ps at most at
the estimate), so the builder's choice is not repeatable. ``64c7b03`` gives each register clock pin over
``CLOCK_PIN_SLEW`` = 60 ps at SS at the estimate a buffer beside it: on top 16's clock-tree database
that took the pin from 144.7 ps at SS to 17.8 ps, and it touched no other pin. Top 17 reran top 16's
clock tree and global routing with it (``make top_grt NUM_CORES=5`` at ``64c7b03``): the guard buffered
that one pin in the flow, and ``scripts/clock_slew.tcl`` then read 28.3 ps at most at TT at the estimate,
with setup +1.3 ps and hold +10.0 ps in the flow's view after the tree, and global routing left no
overflow (setup +0.7 ps, hold +10.0 ps after its repair). Top 17 was not routed.

The tile clock pins still spread by 38.7 ps at SS and 47.7 ps at FF, against the plan's 25 ps share:
the south pins are reached along the row channel with a slow edge (*Closing the top*, Tile clock tree).
The skew now meets its limit with 7.8 ps to spare at SS and 9.9 ps at FF, and a shorter south branch
remains the way to more margin.

Top 15, the first one-command run
---------------------------------

Top 15 was built by the one ``make signoff`` from a clean checkout of ``0422952``, whose flow clocks the
core reset register two levels early (run record *Whole sign-off run of the top*, Run 4). Its sign-off
passed every check on its figures, with the worst register clock pin at 31.8 ps at TT and the port skew
at 21.4 ps, and failed only on the stale pending row of the register clock slew. Flat timing met setup
and hold in every class and put the skew at 156.7 ps at SS and 138.5 ps at FF, with the reset register
the earliest core flop by 71 ps at SS, as the flat estimate of top 14 had shown. Without that register
the span is 85.6 ps at SS and 96.6 ps at FF, so the alignment of the register tree holds at 10 threads
too, with less margin at FF than top 16's 90.1 ps.

Top 18, the second one-command run, and tops 19 to 21
------------------------------------------------------

Top 18 was built by ``make signoff NUM_CORES=10`` from a clean checkout of ``917230c`` (run record *Whole
sign-off run of the top*, Run 6). Its sign-off failed the port skew on one register, and flat timing the
skew at FF:

- ``gen_lane[2].u_lane/u_fill/word[22]``, a port register, hung on ``clknet_leaf_215_clk`` although
  ``clkbuf_leaf_212_clk`` stood 7.3 um from it, and read 82.8 ps of slew and 583.5 ps of arrival at the
  estimate against a register mean of 536.9 ps. The guard of ``64c7b03`` put a buffer beside it on the
  same wire: the edge became sharp, but the register was clocked 74.1 ps after the port registers' mean at
  SS in sign-off (50 ps allowed) and was the latest core flop in flat timing (545.3 ps).
- The tiles' flops alone spread 89.5 ps at SS (455.6 to 545.1 ps) and 79.5 ps at FF (296.6 to 376.1 ps).
  The top's registers sat from 449.8 ps (the core reset register, clocked early on purpose) to 493.8 ps
  at SS, and from 271.5 to 300.1 ps at FF, 25.1 ps before the earliest tile flop: skew 95.5 ps at SS and
  104.6 ps at FF.

``build/flat_timing/func_{slow,fast}/clock_arrival.txt`` of top 15, 16 and 18 give the top's registers
against the tiles' flops (means in ps, top minus tile):

.. list-table::
   :header-rows: 1

   * - Run
     - SS
     - FF
     - top registers' first and last against the tiles' span, SS
     - the same, FF
   * - top 15 (reset register two levels early)
     - -15.4
     - -39.4
     - -
     - -
   * - top 16
     - -5.1
     - -31.7
     - +14.0, -2.7
     - -8.1, -29.1
   * - top 18
     - -26.8
     - -50.0
     - -5.8 (reset register), -51.3 without ``word[22]`` (+0.2 with it)
     - -25.1, -76.0 without it (-38.1 with it)

The top's registers move about 24 ps further ahead of the tiles at FF than at SS, and where they land at
SS varies by about 20 ps from run to run at the same edge. Top 16's last registers at SS were four on
one leaf (``gen_feeder[3].u_feeder/out_valid``, ``out_swap``, ``out_apply`` and
``gen_column[3].u_column/out_apply``, 531.5 to 532.8 ps against a top mean of 482.0 ps).

Two changes to the flow follow (``flow/rtf_top/post_cts.tcl``, ``flow/rtf_top/config.mk``):

- SHARP CLOCK EDGES: a register clock pin over ``CLOCK_PIN_SLEW`` = 60 ps at SS at the estimate, or more
  than ``CLOCK_PIN_LATE`` = 35 ps after the mean of its clock's registers, gets a driver of its own as an
  SRAM clock pin does: a copy of the leaf buffer of its clock nearest to it, fed from that leaf's input
  net, placed beside the register. It is clocked at the leaf level of the tree instead of after a long
  wire and a buffer.
- TILE LATENCY: ``TILE_INSERTION_EDGE`` 40 to 55 ps, which adds one delay buffer (about 23 ps at SS) at
  the root of the register tree. On top 18's figures that puts the top's registers inside the tiles' span
  at both corners; on top 16's, too, once its four late registers have their own drivers. Two buffers
  (an edge of 70 ps, top 20) would push top 16's late registers past the latest tile flop at SS.

Tops 19 to 21 reran top 18's clock tree and global routing on its placement, on copies of its build at 10
threads (``make top_grt NUM_CORES=10``):

- Top 19, the new driver alone: ``word[22]`` went from 82.8 ps of slew and 583.5 ps of arrival to 12.5
  ps and 530.6 ps on ``clock_pin_buf_0``, a copy of ``clkbuf_leaf_212_clk``; no other pin was over either
  bound. With the far register gone, its old leaf's other registers
  (``gen_feeder[3].u_feeder/out_apply``, ``out_swap``) came 23 ps earlier too. The latest register at the
  estimate after global routing is 27.4 ps after the mean at SS (top 18: 86.1 ps). Global routing left
  no overflow.
- Top 20, edge 70 ps: two delay buffers more than top 18 (registers 583.8 ps at the estimate against
  536.9). Stopped after the clock tree.
- Top 21, both changes as committed: nine delay buffers (registers 560.4 ps against a target of 562.8),
  the same one register given its own driver (12.5 ps, 555.8 ps), the core reset register 538.3 ps
  (27 ps early). Global routing left no overflow; after its repair setup is +0.1 ps in the flow's view
  (110 ps of uncertainty at the tile clock pins) and hold +10.0 ps (55 hold buffers; top 18: 62).

``scripts/clock_arrivals.tcl`` (a probe, not a check) gives the clock arrivals at the placement estimate
on the global-routing database, for the top's registers of ``clk`` and the eight tile clock pins (ps):

.. list-table::
   :header-rows: 1

   * - Run
     - registers SS, min / mean / max
     - tile pins SS, mean
     - registers FF, min / mean / max
     - tile pins FF, mean
   * - top 18
     - 513.3 / 540.4 / 626.5
     - 331.0
     - 308.8 / 323.5 / 385.9
     - 221.0
   * - top 19
     - 513.3 / 540.4 / 567.8
     - 331.0
     - 308.8 / 323.5 / 341.9
     - 221.0
   * - top 21
     - 538.4 / 565.6 / 593.0
     - 332.2
     - 323.8 / 338.5 / 356.9
     - 221.4

Against the tile pins, top 21's registers moved 24.0 ps later at SS and 14.6 ps at FF. Applied to top
18's flat arrivals, with ``word[22]`` among its neighbours, the top's registers would span 473.8 to
517.8 ps at SS and 286.1 to 314.7 ps at FF, and the skew would be the tiles' own 89.5 ps at SS and 90.0
ps at FF. That was the estimate at global routing.

Top 21 was then routed in its working clone (``make top_gds NUM_CORES=14`` after the clock tree and
global routing at 10 threads; detailed routing 42.9 minutes, 7 passes, 0 violations), its layout checked
by ``signoff run signoff/rtf_top.toml --only parasitics,clocks`` and flat timing run on it with tile whole
run 8's netlist and parasitics (``make flat_timing``)::

    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 377 s
        port_skew/func/SS/clk 0.02363 ns (at most 0.05), gen_lane[0].u_lane/u_fill/word[21]$_DFF_P_/CLK at 0.5181, mean 0.4944
        slew/func/TT 27.719 ps (at most 60), u_reset/cfg_clear_n$_DFF_P_/CLK; 0 of 5389 pins over

    func slow    35711   459.3   547.4   499.9    88.0    36.1    35.2     0.0   217.7  pass
    func fast    35711   285.1   377.5   330.4    92.4    24.5    44.7    13.8   141.3  pass
    FLAT TIMING PASS in 324 s

Flat timing met setup and hold in every class (worst setup +14.7 ps at SS on ``trk_tready`` into the
output register, worst hold +2.6 ps inside a tile at FF). The skew, 88.0 ps at SS and 92.4 ps at FF,
is within 2.5 ps of the estimate above. At FF the top's registers still stand 13.8 ps before the earliest
tile flop, so the margin is 7.6 ps at FF. Top 21 was built in a working clone, not by one ``make
signoff``.

The rest of the sign-off was then run on top 21's layout, with the tile whole run 8 record beside it
(``signoff run -j 4 signoff/rtf_top.toml --only`` every check but lock, bench, coverage, mutants,
rebuilt, faults and record; 94 minutes). The RTL-only checks were left out because the RTL and bench
are those of top whole run 6::

    PASS  slack        39 of 39 items passed, 458 s
    PASS  clocks       16 of 16 items passed, 779 s
    PASS  routing      6 of 6 items passed, 805 s
    PASS  lvs          7 of 7 items passed, 867 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  gatesim      24 of 24 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 5660 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        1 of 3 items passed, 0 s
            error bench_event_interval_cycles: this run measured no figure bench_event_interval_cycles; ...
    figures: ... setup_slack_ns=0.015269 hold_slack_ns=0.004889 ...

All 24 checks that ran passed, goals aside, which errs only on the two bench figures that the left-out
bench measures: setup +15.3 ps at SS, hold +4.9 ps at FF (top 18: +19.4 / +2.3 ps), IR drop 1.65%,
124.7 mW, DRC with no marker beyond stock, LVS clean, gate-level simulation of all twelve runs on the
synthesized and final netlists.

Top 22: the clock tree in a one-command run
-------------------------------------------

The third one-command run (``make signoff`` at ``abb4492`` in a clean clone) built top 22 with this
clock tree from placement on, at 10 threads throughout. Its sign-off (top whole run 7) read port skew
15.5 ps at SS and register clock slew 29.0 ps at TT, and its flat timing passed (run record *Whole
sign-off run of the top*, Run 7)::

    func slow    35711   508.1   599.3   547.7    91.2    36.1    37.4     0.0   219.4  pass
    func fast    35711   314.9   400.6   349.2    85.6    24.5    48.4     3.1   142.0  pass

The top's registers stand 3.1 ps before the earliest tile flop at FF (top 18: 25.1 ps, top 21: 13.8 ps),
and the skew is the tiles' own span at SS. The margin to 100 ps is 8.8 ps at SS and 14.4 ps at FF.
All arrivals are 49 to 52 ps later than top 21's at SS; the cause was not traced (top 21 was rebuilt
from the clock tree on in a working clone on top 18's placement and routed at 14 threads). The limit
judges the spread, which moved less. The ECO of ``b1d7c2e`` resized
three data-path cells of top 22 and touched no clock net.

Top 23 repeated top 22: the fourth one-command run (``make signoff`` at ``6ea1bfa`` in a clean clone)
wrote the same netlist, DEF and SPEF for the top's ECO variant, and its flat timing read 91.2 ps at SS
and 85.5 ps at FF, as on top 22's ECO variant (run record *Whole sign-off run of the top*, Run 9).

Top 25 (west pins in bit order, run record *Whole sign-off run of the top*, Run 11) read 83.0 ps at SS
and 74.8 ps at FF in flat timing: 36.1 and 24.5 ps inside a tile, 29.5 and 40.1 ps between tile clock
pins, tile insertion 217.6 ps at SS. Its tile tree reached the pins 331.1 ps after the port at the
estimate, against 390.5 ps in top 23; why the same hand-drawn tree is faster on this placement was not
traced.

Top 26, the top of release 1.0 (the sixth one-command run at ``c8f3181``, run record *Whole sign-off run
of the top*, Run 12), is top 25 byte for byte from synthesis to the ECO, and its flat timing read the
same skew: 83.0 ps at SS and 74.8 ps at FF.
