Whole sign-off runs of the tile
===============================

The tile was taken from placement through the stock clock tree, global and detailed routing (8
threads, 79 minutes of detailed routing, no violation left), fill and GDS, and ``signoff run
signoff/rtf_tile.toml --record`` was run on it whole (signoff 1.6d, 4 cores, 32 minutes).

Run 1
-----

Verdict SIGNOFF FAIL. Apart from the rows of ``signoff/pending``, which were written before routing and
which the command asks to remove once nothing fails under them, two items failed.

- ``crossings:unlisted/func``: 298 crossings had no ``[[crossing]]`` entry. They are the commit
  handshake, the copies of the staged registers into the shadows, and the position straps
  ``tile_col`` and ``tile_row``, which the ring node reads. The tile's configuration now lists them
  (synchroniser, qualified and static).
- ``electrical:port_buffers``: ``w_scan_out[0]`` to ``[3]`` are driven straight from the last register
  of each chain, because the stitching moves the scan output port onto that register after placement.

Everything else passed: equivalence, gate-level simulation, structure, placement, macros, grid, routing
(0 violations), antennas, power, IR drop, DRC (0 beyond the stock markers), LVS, corners, parasitics,
slack, clocks, SDC, constraints and exceptions.

.. list-table:: Figures of run 1
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func and shift)
     - +4.0 ps
   * - Hold slack, FF (func)
     - +4.8 ps
   * - Clock latency and skew at SS
     - 269 ps and 53 ps
   * - Port register skew
     - 28 ps
   * - Clock slew, typical
     - 29 ps
   * - Cells placed, cell area, utilization
     - 33,198, 4,551 um2, 63.3%
   * - Wire length, vias
     - 145,132 um, 323,016
   * - Power on the workload, leakage
     - 9.05 mW, 0.041 mW
   * - Static IR drop
     - 0.28% (2.0 mV)
   * - Line and branch coverage
     - 99.5% and 99.4%

ECO stage
---------

A scripted ECO (``flow/rtf_tile/eco.tcl``, ``make tile_eco``) puts a BUFx4 beside each scan output port
on the routed database, removes the fill, routes incrementally and places the fill again. Its detailed
routing started again from every net, reached 543 violations after two passes and then stopped with
DRT-1231 on two scan pins that the ECO had not touched (``g_row[0].g_column[0].u_cell/build_sum[13]``,
SI, and ``g_row[1].g_column[2].u_cell/_1239_``, SE). The sign-off therefore reads the tile without the
ECO, and the four unbuffered scan outputs stand in ``signoff/pending``.

Run 2
-----

Run 2 read the same tile with the crossings listed (signoff 1.6d, 4 cores, 28 minutes). Verdict
SIGNOFF OPEN: 25 checks passed, crossings among them, and only ``electrical:port_buffers`` is open,
under its row in ``signoff/pending``. The figures equal run 1's (setup +4.0 ps at SS, hold +4.8 ps at
FF, skew 53 ps, IR drop 0.28%, no router or DRC violation), and 15 of them are in ``runs/signoff.csv``.
The top's ``levels`` check reads this run, so the top stays open with it.

Runs 3 and 4: the tile rebuilt in a clean checkout
--------------------------------------------------

The tile was rebuilt from a clean clone of the repository (tile inputs as of commit ``84b06a4``: scan
outputs buffered by the stitching, chains ending on registers with a reset, the SLVT tree of run
record *Clock trees*, 14 ps of hold margin), 10 threads: detailed routing took 51 minutes and seven
passes (10,061, 1,410, 859, 27, 1, 1 and 0 violations). ``make tile_signoff`` then ran
``signoff run --record`` on it (signoff 1.6d, 3 cores, about 40 minutes a run).

Run 3 read SIGNOFF FAIL for one item only: the row ``rtf_tile:electrical:port_buffers`` in
``signoff/pending`` had nothing left to fail under it, since the port buffers now pass. Every other
check passed or was not applicable. The row was removed and the run repeated as run 4.

.. list-table:: Figures of run 3 (``build/signoff/rtf_tile/report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func and shift)
     - +3.4 ps
   * - Hold slack, FF / TT / SS
     - +9.9 / +19.3 / +31.9 ps
   * - Clock skew over the tile's registers
     - 35.4 ps (share 40 ps)
   * - Clock latency, mean at SS
     - 212 ps for ``clk``, 171 ps for ``ring_clk`` (plan: 170 ps)
   * - Port skew, clock slew
     - 15.7 ps, 46 ps
   * - Cells placed, cell area, utilization
     - 33,015, 4,510 um2, 62.7%
   * - Router and DRC violations
     - 0 and 0
   * - Power on the workload, leakage
     - 8.07 mW, 0.070 mW
   * - Static IR drop
     - 0.27% (1.9 mV)
   * - Line and branch coverage
     - 99.5% and 99.4%

Run 4 read the same tile with the stale row removed: **SIGNOFF PASS** (26 checks passed; frozen,
macros, antenna, rebuilt, levels, goals, faults and record not applicable). Its figures equal run 3's,
and they are in ``runs/signoff.csv``.

Run 5 repeated run 4 on the same tile (``signoff run signoff/rtf_tile.toml --record --out
build/signoff/rtf_tile_run5``, 3 cores, beside the top's run), because run 4's lines in
``runs/signoff.csv`` were lost when the clone's copy of that file was reset before a pull. Verdict
**SIGNOFF PASS**, 26 checks passed, with the same figures; its lines are the tile's in
``runs/signoff.csv``.

Run 6: the tile on the RTL of the reset fixes
---------------------------------------------

The reset fixes (``8fc97a1``) changed the tile's RTL: the apply-marker registers lost their reset and
the commit handshake's acknowledge its core reset. The tile was built again in a clean clone, from
synthesis to GDS, by ``make tile_signoff NUM_CORES=10`` at ``ef20ddb``, whose scan stitching lets a band
without a register that may end its chain take one from its neighbour (the first build stopped in global
placement on ``no register can end the chain to w_scan_out[0]``; chains 0 to 2 are now 1,301, 1,299 and
1,300 long). Detailed routing took 63 minutes on 10 threads and ended with no violation after 7 passes.
The sign-off run (run 6, signoff 1.6d, 27 minutes) read::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Tile whole runs 4 and 6
   :header-rows: 1

   * - Figure
     - Run 4 (RTL ``564908e``)
     - Run 6 (RTL ``8fc97a1``)
   * - setup, SS
     - +3.4 ps
     - +0.7 ps (``e_bdr_i[83]`` to ``u_border/east_in[83]``)
   * - hold, FF
     - +9.9 ps
     - +9.2 ps
   * - clock skew / insertion at SS
     - 35.4 / 212 ps
     - 36.1 / 213.7 ps
   * - port skew, SS
     - 15.7 ps
     - 17.0 ps
   * - clock slew, TT
     - 46 ps
     - 39.8 ps
   * - IR drop
     - 0.27%
     - 0.26%
   * - power, TT workload
     - 8.07 mW
     - 8.03 mW
   * - synthesized cells / utilization
     - 29,538 / 62.3%
     - 29,651 / 62.7%
   * - die area (goal at most 7,610 um2)
     - 7,605.6 um2
     - 7,605.6 um2

The setup margin is down to 0.7 ps on an input port path, which the port's budget sets. The top has not
yet been built on this tile.

Run 7: the tile in one ``make signoff`` from a clean checkout
--------------------------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``0422952`` with ``build/``
empty (the first one-command run, which also builds top 15). Its first step builds the tile from synthesis to GDS
and signs it off beside the top's flow. The tile's sources and flow are those of run 6, and at the same
thread count the build repeated exactly: the final netlist (``6_final.v``) is byte for byte that of run
6. Detailed routing took 78 minutes on 10 threads beside another top's routing, 7 passes (10,761, 1,324,
887, 26, 1, 1, 0). The sign-off run (run 7, signoff 1.6d, 19 minutes) read the figures of run 6::

    PASS  slack        30 of 30 items passed, 141 s
    PASS  clocks       16 of 16 items passed, 547 s
    PASS  drc          3 of 3 items passed, 1082 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=8.0263 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Run 8: the tile in the second one-command run
---------------------------------------------

``make signoff NUM_CORES=10`` was run again as one command, in a new clone of ``917230c`` with
``build/`` empty (started 01:46 UTC; the same command builds top 18, run record *Whole sign-off run of
the top*). The tile's sources and flow are those of runs 6 and 7, and at the same thread count the build
repeated exactly once more: the final netlist and the three timing views and the abstract are byte for
byte those of run 7. Detailed routing took 82 minutes on 10 threads, 7 passes (10,761, 1,324, 887, 26,
1, 1, 0). The sign-off run (run 8, signoff 1.6d, 16 minutes) read the figures of runs 6 and 7::

    PASS  slack        30 of 30 items passed, 133 s
    PASS  clocks       16 of 16 items passed, 531 s
    PASS  drc          3 of 3 items passed, 995 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=8.0263 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Run 9: the tile in the third one-command run
--------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``abb4492`` with ``build/`` empty
(started 07:48 UTC on 2026-12-26; the same command builds top 22, run record *Whole sign-off run of the
top*, Run 7). The tile's sources and flow are those of runs 6 to 8, and the build repeated exactly: the
synthesized and final netlists, the abstract and the three timing views are byte for byte those of run
8. Detailed routing took 74 minutes on 10 threads, 7 passes (10,761, 1,324, 887, 26, 1, 1, 0). The
sign-off run (run 9, signoff 1.6d, 17 minutes) read the figures of runs 6 to 8::

    PASS  slack        30 of 30 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 486 s
    PASS  drc          3 of 3 items passed, 914 s
    PASS  mutants      2 of 2 items passed, 995 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=8.0263 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.7 ps at SS, hold +9.2 ps at FF, skew 36.1 ps, port skew 17.0 ps, clock slew 39.8 ps, IR drop
0.26%, 8.03 mW, lines 99.5% and branches 99.4% covered.

Run 10: the tile in the fourth one-command run
----------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``6ea1bfa`` with ``build/`` empty
(started 13:30:53 UTC on 2026-12-26; the same command builds top 23, run record *Whole sign-off run of
the top*, Run 9). The tile's sources and flow are those of runs 6 to 9, and the build repeated exactly
again: the final netlist, DEF and SPEF (its date line aside), the abstract and the three timing views
are those of run 9 byte for byte. Detailed routing took 56 minutes on 10 threads, 7 passes (10,761,
1,324, 887, 26, 1, 1, 0), against 74 minutes in run 9. The
sign-off run (run 10, signoff 1.6d, 16 minutes, 14:50 to 15:06 UTC) read the figures of runs 6 to 9::

    PASS  slack        30 of 30 items passed, 130 s
    PASS  clocks       16 of 16 items passed, 549 s
    PASS  drc          3 of 3 items passed, 892 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  mutants      2 of 2 items passed, 965 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=8.0263 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.7 ps at SS, hold +9.2 ps at FF, skew 36.1 ps, port skew 17.0 ps, clock slew 39.8 ps, IR drop
0.26%, 8.03 mW, lines 99.5% and branches 99.4% covered.

Run 11: the tile in the fifth one-command run
---------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``d2cac48`` with ``build/`` empty
(started 18:14:05 UTC on 2026-12-26; the run was stopped at 20:50 in the top's detailed routing, run
record *Whole sign-off run of the top*, The fifth one-command run). The tile's sources and flow are
those of runs 6 to 10, and the build repeated exactly once more: the final netlist and DEF are those of
run 10 byte for byte, as are the abstract and the three timing views. Detailed routing took 51 minutes
on 10 threads, 7 passes (10,761, 1,324, 887, 26, 1, 1, 0). The sign-off run (run 11, signoff 1.6d,
``--record``, 15.5 minutes, to 19:48 UTC) read the figures of runs 6 to 10 and left ``runs/signoff.csv``
unchanged::

    PASS  slack        30 of 30 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 471 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  ir           2 of 2 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 930 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=8.0263 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.7 ps at SS, hold +9.2 ps at FF, skew 36.1 ps, port skew 17.0 ps, clock slew 39.8 ps, IR drop
0.26%, 8.03 mW, lines 99.5% and branches 99.4% covered.

Run 12: the tile in the sixth one-command run (release 1.0)
-----------------------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``c8f3181`` with ``build/`` empty
(23:46:16 UTC on 2026-12-26 to 03:38:43 UTC on 2026-12-27, exit status 0; run record *Whole sign-off run
of the top*, Run 12). The tile's sources and flow are those of runs 6 to 11, and the build repeated
once more: the final netlist and DEF are those of run 11 byte for byte, as are the abstract and the
three timing views. Detailed routing took 57 minutes on 10 threads, 7 passes (10,761, 1,324, 887, 26,
1, 1, 0), the same counts as run 11. The sign-off run (run 12, signoff 1.6d, ``--record``, about 17
minutes, to 01:26 UTC) read the figures of runs 6 to 11 and left ``runs/signoff.csv`` unchanged::

    PASS  drc          3 of 3 items passed, 897 s
    PASS  gatesim      22 of 22 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 974 s
    PASS  ir           2 of 2 items passed, 1003 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=8.0263 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.7 ps at SS, hold +9.2 ps at FF, skew 36.1 ps, port skew 17.0 ps, clock slew 39.8 ps, IR drop
0.26%, 8.03 mW, lines 99.5% and branches 99.4% covered. This is the tile of release 1.0.

Run 13: the tile of release 1.0 before release 1.1's views
----------------------------------------------------------

``make signoff NUM_CORES=10`` was run in a working clone of the release-1.1 flow on a copy of the release
run's ``build/`` (from 07:46:32 UTC on 2026-12-27). The tile's database, GDS and netlist are release
1.0's, tile 16, and nothing of the tile was rebuilt. The run was repeated because the list of files that
the tile's run reads changed: it now names only the tile's own sign-off files, not every configuration
under ``signoff/``. The sign-off (signoff 1.6d, ``--record``, about 13 minutes, to 07:59 UTC) read the
figures of run 12 and left the tile's rows of ``runs/signoff.csv`` unchanged::

    PASS  drc          3 of 3 items passed, 650 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  gatesim      22 of 22 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 767 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's timing views of release 1.1 were written from this run (``scripts/tile_views``, VIEWS PASS)
and compared with it at every port (``scripts/model_check``, MODEL CHECK PASS; *Cobia-RTF integration
notes*, What the tile's timing models carry). The tile was not signed off at another input transition:
its sign-off still drives each input with ``BUFx2_ASAP7_75t_R``, and the limits in the views bound what
the top may bring to a pin.

Run 14: the tile in release 1.1's one-command run
-------------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``65e4fe0`` with ``build/`` empty
(from 11:50:09 UTC on 2026-12-27; run record *Whole sign-off run of the top*, Run 15). The command built
the tile again from its RTL (tile 17). Its final netlist and DEF are those of tile 16 byte for byte, as
are the abstract, the three views of release 1.0 and the three views of release 1.1. Detailed routing
took 76.8 minutes on 10 threads, 7 passes (10,761, 1,324, 887, 26, 1, 1, 0), the counts of run 12. It
took longer than run 12's 57 minutes because a CI run of 8 threads shared the machine for its first
25 minutes. The sign-off (signoff 1.6d, ``--record``, about 17 minutes, to 13:55:46 UTC) read the
figures of runs 12 and 13 and left the tile's rows of ``runs/signoff.csv`` unchanged::

    PASS  drc          3 of 3 items passed, 904 s
    PASS  ir           2 of 2 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 997 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=8.0263 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.7 ps at SS, hold +9.2 ps at FF, skew 36.1 ps, port skew 17.0 ps, clock slew 39.8 ps, IR drop
0.26%, 8.03 mW. The tile's views of release 1.1 were written from this run and passed the model check
with the figures of run 13 (*Cobia-RTF integration notes*, What the tile's timing models carry). This
is the tile of release 1.1, which is release 1.0's tile unchanged.

Run 15: the tile in release 1.2's one-command run
-------------------------------------------------

``make signoff NUM_CORES=10`` was run as one command in a new clone of ``79def46`` with ``build/`` empty
(from 22:15:48 UTC on 2026-12-27; run record *Whole sign-off run of the top*, Run 17), with nothing else
on the machine. The command built the tile again from its RTL (tile 18). Its final netlist and DEF are
those of tiles 16 and 17 byte for byte, as are the abstract and the three views of release 1.0; its
final database and SPEF differ from tile 17's only as those of tile 17 differed from tile 16's (paths and
the date line), and were not compared further. Detailed routing took 68.5 minutes on 10 threads, 7 passes
(10,761, 1,324, 887, 26, 1, 1, 0), the counts of runs 12 and 14. The sign-off (signoff 1.6d,
``--record``, about 15 minutes, to 00:12:45 UTC on 2026-12-28) wrote the tile's rows of
``runs/signoff.csv`` as they were committed, so the clone's tree stayed clean::

    PASS  drc          3 of 3 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 878 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... power_mw=8.0263 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.7 ps at SS, hold +9.2 ps at FF, 8.03 mW. The tile's views were then written from this run,
release 1.1's by its own scripts (``git archive 65e4fe0``) and release 1.2's by ``scripts/tile_views``
(00:13:12 to 00:23:45 UTC, beside release 1.1's views and the top's clock tree). Both sets are byte for
byte those of their release or working runs (release 1.1's one-command run; views run 3 of run record
*Tile timing views over the pin edges*). Release 1.2's views passed ``scripts/model_check`` over the
index in both modes with the figures of views run 3 (worst optimism +2.74 ps, FF, ``between/25``,
``e_bdr_o[30]`` setup; worst pessimism -2.76 ps, TT, the same check in hold), to 00:33:25 UTC. This is
the tile of release 1.2, which is release 1.0's tile unchanged.

Runs 16 and 17: the tile under the port review's RTL and bench (tile 19)
------------------------------------------------------------------------

The port review changed only the top's RTL, the bench and its cases (run record *Lane read order and the
faults at the ports*). The machine had been replaced, so ``make tile_gds tile_views NUM_CORES=10`` built
the tile again from ``bfc6b96``'s unchanged tile sources (20:29 to 21:16 UTC on 2026-12-28). Its final
netlist is release 1.2's hand-off netlist byte for byte (sha256 ``ba0d61a5``), and so is the abstract
(``8a172390``). The sign-off ran on the bench of ``9f5e88e`` (``make tile_signoff NUM_CORES=10``,
``--record``, about 13 minutes beside the top's clock tree)::

    PASS  bench        15 of 15 items passed, 360 s
    PASS  gatesim      22 of 22 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_event_interval_cycles=400 bench_stub_latency_cycles=33 ... power_mw=6.5415 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.7 ps at SS and hold +9.2 ps at FF as before. The power, 6.54 mW against 8.03 mW, follows the
workload's activity, which the new bench changed. The tile's rows of ``runs/signoff.csv`` carry these
figures. Release 1.1's and 1.2's views written from this run are byte for byte release 1.2's hand-off
views, and ``scripts/model_check`` passed on release 1.2's in both modes.

A later bench case for a surviving mutant of the top (``limits``, events 13 to 21) came after this run.
``make`` ran the tile's sign-off again on the bench of ``fda6b88`` (Run 17, ``-j 4``, 02:24 to 02:45
UTC on 2026-12-29, beside the top's sign-off): SIGNOFF PASS, 27 checks, with every figure and every row
of ``runs/signoff.csv`` as in Run 16. Release 1.1's views written from it passed their model check again.

One fault of the build, not of the tile: a second ``make`` started while this run was still routing
deleted ``5_route.odb`` when it was stopped. The file was restored as the flow writes it, a copy of
``5_3_fillcell.odb``, and the route log of the run was overwritten, so its pass counts are not recorded.

Run 18: the one-command run at ``1f5fbd8``
------------------------------------------

``make signoff NUM_CORES=10`` in a new clone with ``build/`` empty built tile 20 from synthesis to GDS
in 46 minutes (04:14 to 05:00 UTC on 2026-12-29). Its synthesized and final netlists, final DEF, abstract
and three timing views are tile 19's byte for byte. Its database and GDS differ in their hashes and were
not compared further. The sign-off ran beside the top's placement (``-j 10``, to 05:10:51 UTC)::

    PASS  bench        15 of 15 items passed, 435 s
    PASS  ir           2 of 2 items passed, 564 s
    PASS  mutants      2 of 2 items passed, 620 s
    figures: bench_event_interval_cycles=400 bench_stub_latency_cycles=33 synth_cells=29651 ... power_mw=6.5415 period_ns=1 setup_slack_ns=0.000749 hold_slack_ns=0.009205 ...
    SIGNOFF PASS rtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure and every tile row of ``runs/signoff.csv`` is Run 16's. Release 1.1's and 1.2's views
written from this run are those of Run 16 byte for byte and passed their checks (VIEWS PASS and MODEL
CHECK PASS in both modes).
