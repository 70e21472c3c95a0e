Hand-off run on the second one-command run
==========================================

``make handoff`` (``scripts/handoff``) was run in the clone of ``917230c`` right after its ``make
signoff`` (run record *Whole sign-off run of the top*, Run 6), on the databases of tile whole run 8 and
top 18 (top whole run 6). It collected the views in ``build/handoff`` in 2 minutes 37 seconds and read
HANDOFF PASS: each view loaded in the tool that reads it (the abstracts and the three timing models in
OpenROAD, both GDS in KLayout, the netlists linked with the libraries and read with their SPEF and SDC at
SS, TT and FF, and the powered netlists), and every handed file equals the one its sign-off run read or
wrote. The manifest records that the top's sign-off run read SIGNOFF FAIL (the port skew of one
register): these views are those of an unsigned top, and the tile's are those of a signed-off tile. The
one tracked file that the manifest counts as changed is ``runs/signoff.csv``, which the sign-off runs
rewrite with ``--record``.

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

    
    commit    917230cbf5a1790e48cffab53f3687da5bed2536 (1 tracked files changed)
    variants  rtf_tile base, rtf_top base
    written   2026-12-26 06:11:42 UTC
    
    Sign-off runs
    rtf_tile  SIGNOFF PASS, signoff 1.6d, build/signoff/rtf_tile/report.json
              written 2026-12-26 03:56:09 UTC, sha256 27dd129dc8582e066abdb18d60459fc921e7b08c3f82c355fa6cd63b1396a9ea
              every input of the run is unchanged in this checkout
    rtf_top  SIGNOFF FAIL, signoff 1.6d, build/signoff/rtf_top/report.json
              written 2026-12-26 05:58:19 UTC, sha256 780fd0b93919e20d515fd8c6b1bc98ae6cd3b41a2fe88bf12ef5a86c297820f5
              checks not passed: clocks
              every input of the run is unchanged in this checkout

The first hand-off run (``3aa4305``, on top whole run 3 and tile whole run 4, before the reset fixes of
``8fc97a1``) also read HANDOFF PASS; its views are superseded by these.
