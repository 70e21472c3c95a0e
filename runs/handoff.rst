Hand-off run
============

The hand-off of the current layouts is that of the one-command run at ``1f5fbd8`` (section The hand-offs
of the port review's RTL, at the end), whose top is not signed off. Release 1.2's, from its one-command
run (section The hand-off of release 1.2), is the last signed-off one, with the old lane reader. The hand-off of release 1.0 is that of the sixth one-command run (section The hand-off at
``c8f3181``, release 1.0, below). The sections before it describe the hand-offs of the third and fourth runs, whose
loads and comparisons it repeated on the top that the current flow builds.

``make handoff`` (``scripts/handoff``) was run in the clone of the third one-command run right after
``make signoff`` at ``b1d7c2e`` (run record *Whole sign-off run of the top*, Run 8), on the databases of
tile whole run 9 and top 22's ECO variant (top whole run 8), both signed off. It collected the views in
``build/handoff`` in about 2 minutes (13:09 to 13:11 UTC) and read HANDOFF PASS: each view loaded in the
tool that reads it (the abstracts and the three timing models in OpenROAD, both GDS in KLayout, the
netlists linked with the libraries and read with their SPEF and SDC at SS, TT and FF, and the powered
netlists), and every handed file equals the one its sign-off run read or wrote. The manifest records
SIGNOFF PASS for both runs. The one tracked file that it counts as changed is ``runs/signoff.csv``,
which the sign-off runs rewrite with ``--record``.

The loads, from the run's log::

    views            pass
    gds_rtf_tile     pass
    gds_rtf_top      pass
    rtf_tile_SS      pass
    rtf_tile_TT      pass
    rtf_tile_FF      pass
    rtf_tile_powered pass
    rtf_top_SS       pass
    rtf_top_TT       pass
    rtf_top_FF       pass
    rtf_top_powered  pass
    model_SS         pass
    model_TT         pass
    model_FF         pass
    HANDOFF PASS: build/handoff

The tile's timing models against its sign-off, functional mode: 72 comparisons (12 ports, setup and hold,
SS, TT and FF), all within the tolerance of 40 ps whose reason is in ``scripts/handoff_timing.tcl``. A few
of them (slacks in ps)::

    port             kind    check  corner   signoff     model  difference  result
    n_stub_phi[3]    input   setup  SS          51.5      75.7       +24.2  pass
    n_stub_phi[3]    input   hold   SS         140.1     174.3       +34.2  pass
    e_res_data[21]   input   hold   FF          10.7      25.5       +14.8  pass
    w_ring_data[3]   output  setup  FF        4901.5    4892.8        -8.7  pass
    w_res_data[20]   output  hold   FF          68.7      56.7       -12.1  pass

The largest difference is +37.3 ps (``tile_col[0]``, input setup at SS). Inputs read optimistic and
outputs pessimistic in the models, so the margin to the tolerance is thin (*Cobia-RTF integration
notes*, section What the tile's timing models carry).

The manifest's head as the run wrote it (sha256 of each file follows in ``build/handoff/MANIFEST``)::

    commit    b1d7c2e5739799acab1a756eb560ac8dbf03668d (1 tracked files changed)
    variants  rtf_tile base, rtf_top eco
    written   2026-12-26 13:11:28 UTC

    Sign-off runs
    rtf_tile  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_tile/report.json
              written 2026-12-26 09:49:17 UTC, sha256 c34a87886736a87e3b0146ec132a91ad150c7dee908445be464f543be893d894
              every input of the run is unchanged in this checkout
    rtf_top  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_top/report.json
              written 2026-12-26 13:05:52 UTC, sha256 ca7e6151b28fc996230045ed95667b934cead6faa441bd38d79abe0ee2e8b67e
              every input of the run is unchanged in this checkout

The tile's timing models and abstract are byte for byte those of the second hand-off run (``917230c``,
tile whole run 8 and top 18, an unsigned top), so the 72 comparisons above are the same as there. The
first hand-off run (``3aa4305``, on top whole run 3 and tile whole run 4, before the reset fixes of
``8fc97a1``) also read HANDOFF PASS. The views of both are superseded by these.

The hand-off at ``6ea1bfa``
---------------------------

``make handoff`` followed the fourth one-command run in its clone (run record *Whole sign-off run of the
top*, Run 9), on the databases of tile whole run 10 and top 23's ECO variant (top whole run 9), both
signed off, in a checkout with no tracked file changed. It ran from 17:07:40 to 17:09:31 UTC and read
HANDOFF PASS, with the same fourteen loads passing as above. The manifest's head::

    commit    6ea1bfa5ea97c3473ae9c60fddec85f04cfdb19d (clean tree)
    variants  rtf_tile base, rtf_top eco
    written   2026-12-26 17:09:27 UTC

    Sign-off runs
    rtf_tile  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_tile/report.json
              written 2026-12-26 15:06:06 UTC, sha256 79f5c130f853540c599fb20df03433077ee1c83588ccaba6657f87e2acd27154
              every input of the run is unchanged in this checkout
    rtf_top  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_top/report.json
              written 2026-12-26 17:03:47 UTC, sha256 e4df5375e7488d3560fbb0a5865bd9d9017c0ece47d7333ea4e5ff314be8ee40
              every input of the run is unchanged in this checkout

The tile's model comparison file (``rtf_tile_model_check.txt``) is that of the third run's hand-off byte
for byte: 72 comparisons, largest difference +37.3 ps against the 40 ps tolerance.

The hand-off at ``c8f3181``, release 1.0
-----------------------------------------

``make handoff NUM_CORES=10`` followed the sixth one-command run in its clone (run record *Whole sign-off
run of the top*, Run 12), on the databases of tile whole run 12 and top 26's ECO variant (top whole run
12), both signed off, in a checkout with no tracked file changed. It ran from 03:38:43 to 03:40:29 UTC
on 2026-12-27 and read HANDOFF PASS, with the same fourteen loads passing as above and every handed file
equal to the one its sign-off run read or wrote. The manifest's head::

    commit    c8f3181065ed9ca9c9066c3b38b761795b07cc3a (clean tree)
    variants  rtf_tile base, rtf_top eco
    written   2026-12-27 03:40:24 UTC

    Sign-off runs
    rtf_tile  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_tile/report.json
              written 2026-12-27 01:26:26 UTC, sha256 0965e85179d2b2be373a95bba8dbdd29fc716ff67fa2a633358790c48f331763
              every input of the run is unchanged in this checkout
    rtf_top  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_top/report.json
              written 2026-12-27 03:35:04 UTC, sha256 093db9e85523122f2b6af365157f3e6a5423b0c642b8144d0b7150a8e86e0564
              every input of the run is unchanged in this checkout

The tile's abstract, timing models and model comparison file are byte for byte those of the earlier
hand-offs (72 comparisons, largest difference +37.3 ps against the 40 ps tolerance). The top's views
are new against the hand-off at ``6ea1bfa``: they hold top 26, whose DEF and netlists are top 25's,
with each west bus in bit order. These are the views of release 1.0, built from commit ``c8f3181``. Their full manifest, with the sha256
of every handed file, is kept in ``runs/handoff_manifest.txt``, copied from ``build/handoff/MANIFEST``.
Nothing built is committed; ``make signoff`` and then ``make handoff`` in a clean clone of that commit
rebuild them.

The hand-off of release 1.1 in the working clone
------------------------------------------------

``make handoff NUM_CORES=10`` was run in the working clone of release 1.1 after ``make signoff``
(run record *Whole sign-off run of the top*, Run 14), on the databases of tile whole run 13 (the tile of
release 1.0) and top 27 (top whole run 14), with the tile's views of release 1.1. The first try failed
on the top's two netlists, every view being equal: the script looked for the netlist that the top's run
had proved under a folder named after the level, and release 1.1's run folder is named after its
configuration (``build/signoff/rtf_top_r11``). With that fixed, the second try (10:58 to 11:02 UTC)
read HANDOFF PASS on a clean tree, with the same fourteen loads passing and every handed file equal to
the one its sign-off run read or wrote. The manifest's head::

    commit    ab6259fd6c960f784c52a85872f477b04539b31a (clean tree)
    variants  rtf_tile base, rtf_top r11
    written   2026-12-27 11:01:58 UTC

    Sign-off runs
    rtf_tile  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_tile/report.json
              written 2026-12-27 07:59:24 UTC, sha256 82bd6d843ec266f9da110a7cd7e891d41958a9b1e0db62706dc5764df3f57261
              every input of the run is unchanged in this checkout
    rtf_top  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_top_r11/report.json
              written 2026-12-27 10:47:03 UTC, sha256 a841c4645b9c906fa0e0374d6715604edaf78bb28dda0e7362eb8352288a8c83
              every input of the run is unchanged in this checkout

The tile's timing models are now compared with its sign-off at every port (``scripts/handoff_timing.tcl``
runs ``scripts/model_check.tcl`` on the handed netlist, models and libraries), setup and hold, at SS, TT
and FF. A model may be at most 5 ps optimistic. Pessimism is allowed and reported.

.. list-table:: ``rtf_tile_model_check.txt`` of the hand-off of release 1.1 (1,069 ports)
   :header-rows: 1

   * - Corner
     - Checks
     - Within the bound
     - No path on either side
     - Worst optimism (ps)
     - Worst pessimism (ps)
   * - SS
     - 2,138
     - 2,132
     - 6
     - +2.95 (``cfg_clear_n``, setup)
     - -3.20 (``w_ring_data[5]``, setup)
   * - TT
     - 2,138
     - 2,132
     - 6
     - +2.40 (``cfg_clear_n``, setup)
     - -2.60 (``w_ring_data[5]``, setup)
   * - FF
     - 2,138
     - 2,132
     - 6
     - +2.04 (``cfg_clear_n``, setup)
     - -2.16 (``w_ring_data[5]``, setup)

The six checks without a path are those of ``clk``, ``ring_clk`` and ``scan_en``, which the functional
constraints hold. The same comparison on release 1.0's views fails 1,602 of the 2,138 checks at SS,
the worst +37.40 ps (``tile_row``, setup; ``scripts/model_check --self-test``). Release 1.0's hand-off
had compared 12 ports against a 40 ps tolerance (+37.3 ps at ``tile_col[0]``, setup at SS, by that
script's reckoning of the reference arrival).

These views were not yet those of a release, since they came from a working clone.

The hand-off of release 1.1
---------------------------

``make handoff NUM_CORES=10`` was run in the clean clone of ``65e4fe0`` right after its one-command
``make signoff`` (run record *Whole sign-off run of the top*, Run 15), on the databases of tile whole
run 14 (tile 17) and top whole run 15 (top 29), with the tile's views of release 1.1. It read HANDOFF
PASS on a clean tree (17:59:03 to 18:03:47 UTC on 2026-12-27). The manifest's head::

    commit    65e4fe0bb7feef6926d0d1808257256735ac68d3 (clean tree)
    variants  rtf_tile base, rtf_top r11
    written   2026-12-27 18:03:42 UTC

    Sign-off runs
    rtf_tile  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_tile/report.json
              written 2026-12-27 13:55:46 UTC, sha256 f25acfb9a40f7170be539821bcef8f782e9d2fd3763efa348832e017835bb5b8
              every input of the run is unchanged in this checkout
    rtf_top  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_top_r11/report.json
              written 2026-12-27 17:54:09 UTC, sha256 2ee70bc7b2396edd3194067f252dfe7f5f12cbb493b8012d8a13dc2439bafd20
              every input of the run is unchanged in this checkout

Every handed netlist, abstract, Liberty view and SDC has the hash of the working clone's hand-off. The
SPEF files differ from those in their date line, and the two GDS files differ in their hashes and were
not compared further. The model comparison (``rtf_tile_model_check.txt``) equals the working clone's
table above line for line. The views were compared with the tile's shift-mode sign-off after the run
(``scripts/model_check --mode shift``): 2,126 of 2,138 checks at each corner, all within the bound, at
most +2.95 ps optimistic (``e_ring_valid``, setup at SS) and -3.20 ps pessimistic (``w_ring_data[5]``,
setup at SS). The twelve without a path are those of the two clocks, ``scan_en``, the two resets and
``cfg_clear_n``, which the shift constraints hold.

The whole manifest, with the hash of every handed file, is kept in ``runs/handoff_manifest_r11.txt``,
copied from ``build/handoff/MANIFEST``. It replaces release 1.0's (``runs/handoff_manifest.txt``) as the
one to hand over.

The hand-off of release 1.2 in the working clone
------------------------------------------------

``make handoff NUM_CORES=6`` was run in the working clone of release 1.2 at ``80ecdac``, with the records
of this work not yet committed, on tile whole run 14's databases and top 30 (top whole run 16), with the
tile's views of release 1.2 (views run 3). The first try failed on the tile's two netlists, because the
working clone's copy of the tile's sign-off run lacked the run's ``netlist`` folder, whose log names the
netlist that the equivalence check proved. With the folder copied in, the second try read HANDOFF PASS
(21:44 UTC), with every load passing and every handed file equal to the one its sign-off run read or
wrote. The manifest's head::

    commit    80ecdac3e236080af5be748a74b04d807d61de72 (6 tracked files changed)
    variants  rtf_tile base, rtf_top r12
    written   2026-12-27 21:44:17 UTC

The hand-off now carries the views' two new comparisons, which ``scripts/handoff`` copies only if each
passed on the handed views and the handed top run:

.. list-table:: Comparisons in the hand-off of release 1.2 (working clone)
   :header-rows: 1

   * - File
     - Result
   * - ``rtf_tile_model_check.txt``
     - the hand-off's own comparison at the sign-off's drive: 6,396 checks within the bound, 18 without a
       path, worst optimism +0.99 ps at SS, +1.17 ps at TT and +1.36 ps at FF (``tile_row`` setup)
   * - ``rtf_tile_model_check_func.txt``, ``rtf_tile_model_check_shift.txt``
     - ``scripts/model_check`` over the index, MODEL CHECK PASS in both modes, worst optimism +2.74 ps
       (FF, ``between/25``, ``e_bdr_o[30]`` setup)
   * - ``rtf_tile_models_against_flat.txt``
     - ``scripts/model_flat`` on top whole run 16, MODEL FLAT PASS, worst optimism +2.41 ps
       (``u_tile_c0_r0/w_ring_data[5]`` hold, SS), no failing row

This is a hand-off of a working clone on an unclean tree, not release 1.2's. That comes from its
one-command run.


The hand-off of release 1.2
---------------------------

``make handoff NUM_CORES=10`` was run in the clean clone of ``79def46`` right after its one-command
``make signoff`` (run record *Whole sign-off run of the top*, Run 17), on the databases of tile whole
run 15 (tile 18) and top whole run 17 (top 33), with the tile's views of release 1.2. It read HANDOFF
PASS on a clean tree (03:51:16 to 03:55:12 UTC on 2026-12-28). The manifest's head::

    commit    79def460a8a7dcd3ad59824a8656af27f69f5486 (clean tree)
    variants  rtf_tile base, rtf_top r12
    written   2026-12-28 03:55:07 UTC

    Sign-off runs
    rtf_tile  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_tile/report.json
              written 2026-12-28 00:12:40 UTC, sha256 921791442905096c906629fee9591d8bbf128c2bccfebdd99bbab7baa942f4f4
              every input of the run is unchanged in this checkout
    rtf_top  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_top_r12/report.json
              written 2026-12-28 03:46:52 UTC, sha256 4c80e0326686c8d96de2fc202492ea3dd81bf5973b0d86b2e47fdbfd704ede5b
              every input of the run is unchanged in this checkout

Every handed netlist, abstract, Liberty view, SDC and the pin order has the hash of the working clone's
hand-off of release 1.2 (section above). The SPEF files differ from those in their date line, and the two
GDS files differ in their hashes and were not compared further. The three comparison files below differ
from the working clone's only in the line that gives their run time.

.. list-table:: Comparisons in the hand-off of release 1.2
   :header-rows: 1

   * - File
     - Result
   * - ``rtf_tile_model_check.txt``
     - the hand-off's own comparison at the sign-off's drive: 6,396 checks within the bound, 18 without a
       path, worst optimism +0.99 ps at SS, +1.17 ps at TT and +1.36 ps at FF (``tile_row`` setup)
   * - ``rtf_tile_model_check_func.txt``, ``rtf_tile_model_check_shift.txt``
     - ``scripts/model_check`` over the index in the release run, MODEL CHECK PASS in both modes, worst
       optimism +2.74 ps (FF, ``between/25``, ``e_bdr_o[30]`` setup)
   * - ``rtf_tile_models_against_flat.txt``
     - ``scripts/model_flat`` on top whole run 17, MODEL FLAT PASS, worst optimism +2.41 ps
       (``u_tile_c0_r0/w_ring_data[5]`` hold, SS), no failing row

The whole manifest, with the hash of every handed file, is kept in ``runs/handoff_manifest_r12.txt``,
copied from ``build/handoff/MANIFEST``. It replaces release 1.1's (``runs/handoff_manifest_r11.txt``) as
the one to hand over.


The hand-offs of the port review's RTL
--------------------------------------

``make handoff`` was first run in the working build of tops 34 to 36 at ``1f5fbd8`` (04:17 UTC on
2026-12-29, clean tree), on tile whole run 17 and top whole run 19. It read HANDOFF PASS, with every load
passing and every handed file equal to the one its sign-off run read or wrote. Its manifest says what the
runs say::

    rtf_tile  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_tile/report.json
    rtf_top  SIGNOFF OPEN, signoff 1.6d, build/signoff/rtf_top_r12/report.json
              checks not passed: goals

``make handoff NUM_CORES=10`` was then run in the clone of the one-command run at ``1f5fbd8`` (run record
*Whole sign-off run of the top*, Run 20), on tile whole run 18 and top whole run 20, and read HANDOFF PASS
(07:15 UTC), with the same fourteen loads passing and the same two verdicts. The clone's tree differed
from ``1f5fbd8`` only in ``runs/signoff.csv``, which the two runs had rewritten. This is the hand-off of
the current layouts. The tile's netlists, abstract, views and the comparison with its own timing are
those of the first hand-off byte for byte. The top's abstract is the same, and its netlists, SPEF and GDS
are top 39's.

.. list-table:: Comparisons in the hand-off of top 39
   :header-rows: 1

   * - File
     - Result
   * - ``rtf_tile_model_check.txt``
     - the hand-off's own comparison at the sign-off's drive, every row within 5 ps
   * - ``rtf_tile_model_check_func.txt``, ``rtf_tile_model_check_shift.txt``
     - ``scripts/model_check`` in the one-command run, MODEL CHECK PASS in both modes
   * - ``rtf_tile_models_against_flat.txt``
     - ``scripts/model_flat`` on top whole run 20, MODEL FLAT PASS, worst optimism +1.93 ps
       (``u_tile_c0_r0/w_res_data[21]`` hold, SS), no failing row

The whole manifest is kept in ``runs/handoff_manifest_top39.txt``. It is the one to hand over with these
layouts, with the top's verdict OPEN. Release 1.2's (``runs/handoff_manifest_r12.txt``) stays the
hand-off of the old lane reader.
