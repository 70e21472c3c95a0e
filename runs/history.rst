How the results were built
==========================

Release 1.1's figures come from its release run, ``make signoff NUM_CORES=10`` as one command in a
clean clone of ``65e4fe0`` with ``build/`` empty, and ``make handoff NUM_CORES=10`` in the same clone.
Release 1.0's came from the same two commands at ``c8f3181``.
The steps that built the results of ``runs/``, in order:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - what it did
   * - ``make tile_views``
     - ``84b06a4``
     - the tile from synthesis to its routed database and its three timing views
   * - ``make tile_signoff``
     - ``d1745a2``, ``90bc231``
     - tile whole runs 3 (FAIL on a stale pending row) and 4 (PASS)
   * - ``make top_gds``
     - ``20c03d8``, ``df055f6``
     - the top from synthesis to GDS; global routing stopped once on EST-0005 and was started again after the antenna repair that follows it was turned off
   * - ``make top_signoff`` beside ``scan_shift``, ``scan_inputs``, ``four_state``, ``layout_checks``
     - ``03ba888``
     - top whole run 2 and the own checks that read only the layouts
   * - ``signoff run signoff/rtf_tile.toml --record --out build/signoff/rtf_tile_run5``
     - ``03ba888``
     - tile whole run 5 (PASS), to record the tile's figures in ``runs/signoff.csv`` again
   * - ``make flat_timing``
     - ``40cb9d8``
     - flat timing and skew across both levels
   * - ``make top_gds`` in the working build of the clean rebuild (its tile and top synthesis reused)
     - ``3699e57``, ``0826e6e``
     - top run 3: floorplan to GDS with the closure changes
   * - ``make -j5 top_signoff scan_shift scan_inputs four_state layout_checks``, then ``make flat_timing``
     - ``0826e6e`` to ``77579e0`` (the bench's reset-matrix run added)
     - top whole run 3 and the own checks on it
   * - ``make tile_signoff`` in a new clean clone
     - ``8fc97a1``, then ``ef20ddb``
     - the tile on the fixed RTL from synthesis to GDS, and tile whole run 6 (PASS)
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``0422952``
     - the first one-command run: tile 11 and tile whole run 7 (PASS), top 15 and its sign-off, the own checks and flat timing
   * - ``make top_gds NUM_CORES=5`` in a working clone on copies of tile whole run 6's results
     - ``ebdfee7``
     - top 16 from synthesis to GDS
   * - ``signoff run signoff/rtf_top.toml --only`` (the layout checks, without DRC and the simulations), the own checks, ``make flat_timing``
     - ``ebdfee7``
     - the sign-off checks, own checks and flat timing of top 16
   * - ``make top_grt NUM_CORES=5`` in the same clone
     - ``64c7b03``
     - top 17: top 16's clock tree and global routing again, with the clock-pin slew guard
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``917230c``
     - the second one-command run: tile 12 and tile whole run 8 (PASS), top 18 and top whole run 6 (FAIL on the port skew of one register), the own checks, flat timing (FAIL on the skew at FF)
   * - ``make handoff`` in the same clone
     - ``917230c``
     - the hand-off views of tile whole run 8 and top 18 (HANDOFF PASS)
   * - ``make top_grt NUM_CORES=10`` in working clones on copies of top 18's build
     - ``957b5e6``
     - tops 19 to 21: top 18's clock tree and global routing with the leaf-level driver for slow or late register clock pins and the later register tree
   * - ``make top_gds NUM_CORES=14`` and ``signoff run -j 4 signoff/rtf_top.toml --only`` (every check but lock, bench, coverage, mutants and the record) in the clone of top 21
     - ``957b5e6``
     - top 21 routed and checked: 24 checks pass
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``abb4492``
     - the third one-command run: tile 13 and tile whole run 9 (PASS), top 22 and top whole run 7 (FAIL on the slew of two ring-pass inverters), the own checks and flat timing (PASS)
   * - ``make top_eco NUM_CORES=10``, then ``make signoff NUM_CORES=10``, in the same clone
     - ``b1d7c2e``
     - the top's ECO on top 22, top whole run 8 (PASS), the own checks and flat timing on it (PASS); nothing else rebuilt
   * - ``make handoff`` in the same clone
     - ``b1d7c2e``
     - the hand-off views of tile whole run 9 and top 22's ECO variant
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``6ea1bfa``
     - the fourth one-command run: tile 14 and tile whole run 10 (PASS), top 23, its ECO and top whole run 9 (PASS), ``scan_inputs``, ``layout_checks`` and flat timing (PASS); ``scan_shift`` and ``four_state`` not run for want of a make rule, exit status 2
   * - ``make handoff`` in the same clone
     - ``6ea1bfa``
     - the hand-off views of tile whole run 10 and top 23's ECO variant (HANDOFF PASS, clean tree)
   * - ``make signoff NUM_CORES=10`` in the same clone
     - ``98de358``
     - nothing rebuilt; top whole run 10 (PASS), all four own checks and flat timing (PASS), exit status 0
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``d2cac48``
     - the fifth one-command run: tile 15 and tile whole run 11 (PASS); top 24 with its west bus bits in another order, 250 register clock pins given drivers, hold given up at -182.3 ps after global routing; stopped in the top's detailed routing
   * - ``make build/rtf_top/results/asap7/rtf_top/base/5_1_grt.odb NUM_CORES=10`` in two working clones on copies of the fifth run's build
     - ``d2cac48`` with the west pins in top 23's order; ``d2cac48`` with the floorplan of ``98112c7``
     - the probe (top 23's placement and clock tree byte for byte) and top 25 to global routing
   * - ``make NUM_CORES=10 build/rtf_top/results/asap7/rtf_top/base/4_cts.odb`` in the fifth run's clone, twice
     - ``d2cac48`` with the guard of ``98112c7``
     - the clock-pin guard stops top 24's clock tree (250 pins, exit 2)
   * - ``make signoff NUM_CORES=10`` in the clone of top 25
     - ``d2cac48`` with the floorplan of ``98112c7``
     - top 25 routed, its ECO, top whole run 11 (PASS), all four own checks and flat timing (PASS), exit status 0; the tile's sign-off not rerun
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``c8f3181``
     - the sixth one-command run, release 1.0: tile 16 and tile whole run 12 (PASS), top 26 (top 25 byte for byte), its ECO and top whole run 12 (PASS), all four own checks and flat timing (PASS), exit status 0
   * - ``make handoff NUM_CORES=10`` in the same clone
     - ``c8f3181``
     - the hand-off views of release 1.0, tile whole run 12 and top 26's ECO variant (HANDOFF PASS, clean tree)

   * - ``make signoff NUM_CORES=10`` in a working clone on a copy of the release run's ``build/``
     - the flow of ``8a50201`` with two ``[frozen]`` exceptions and no goals
     - tile whole run 13 (PASS), the tile's views of release 1.1 and their model check (PASS), top 27 by
       the tile-input ECO in three rounds, top whole run 13 (FAIL on the unused exceptions), all own
       checks and flat timing with its new slew and capacitance check (PASS)
   * - ``make signoff NUM_CORES=10`` in the same clone
     - ``8a50201``
     - nothing rebuilt; top whole run 14 (SIGNOFF PASS, 30 checks), all own checks and flat timing
       (PASS), exit status 0
   * - ``make handoff NUM_CORES=10`` in the same clone
     - ``ab6259f``
     - the hand-off views of release 1.1 in the working clone (run record *Hand-off run*, The hand-off of
       release 1.1 in the working clone)
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``65e4fe0``
     - the one-command run of release 1.1: tile 17 (tile 16 byte for byte) and tile whole run 14 (PASS),
       top 28 (top 26 byte for byte) and its ECO variant, the tile's views of release 1.1 and their model
       check (PASS), top 29 by the tile-input ECO (three rounds, 96 repeaters, 139 nets rerouted, top 27 byte for byte), top whole run 15 (SIGNOFF PASS), all own
       checks and flat timing (PASS), exit status 0
   * - ``make handoff NUM_CORES=10`` in the same clone
     - ``65e4fe0``
     - the hand-off views of release 1.1 (HANDOFF PASS, clean tree)
   * - ``scripts/tile_views`` and ``scripts/model_check`` in a working clone on a copy of release 1.1's
       ``build/``
     - ``45fb323`` to ``80ecdac``
     - views runs 1 to 3 of release 1.2 from tile whole run 14, run 3 passing the model check in both
       modes (run record *Tile timing views over the pin edges*)
   * - release 1.1's view scripts from ``git archive 65e4fe0``, as ``make tile_views_r11`` runs them
     - ``80ecdac``
     - release 1.1's views again, byte for byte those of its release run, and their model check (PASS)
   * - ``signoff run signoff/rtf_top_r12.toml --record`` in the same clone
     - ``80ecdac``
     - top whole run 16 on top 30, release 1.1's final top copied as release 1.2's (SIGNOFF PASS)
   * - ``scripts/model_flat`` in the same clone
     - ``80ecdac``
     - release 1.1's views on top whole run 15 (FAIL as it must), views runs 1 to 3 on top whole runs
       15 and 16 (run 3 PASS)
   * - ``make handoff`` in the same clone
     - ``80ecdac``
     - the hand-off views of release 1.2 in the working clone (HANDOFF PASS, records not yet committed; run record *Hand-off run*, The hand-off of release 1.2 in the working clone)
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``79def46``
     - the one-command run of release 1.2: tile 18 (tile 16 byte for byte) and tile whole run 15 (PASS),
       top 31 (top 26 byte for byte) and its ECO variant, the tile's views of releases 1.1 and 1.2 (byte for
       byte those of release 1.1's run and views run 3) and their model checks (PASS), top 32 by the
       tile-input ECO (top 27 byte for byte), top 33 as its copy, top whole run 17 (SIGNOFF PASS), all own
       checks, flat timing and ``scripts/model_flat`` (PASS), exit status 0
   * - ``make handoff NUM_CORES=10`` in the same clone
     - ``79def46``
     - the hand-off views of release 1.2 (HANDOFF PASS, clean tree)
   * - ``make tile_gds tile_views NUM_CORES=10`` on a new machine, working clone
     - ``bfc6b96``
     - tile 19, the tile's sources unchanged (netlist and abstract release 1.2's byte for byte)
   * - ``make NUM_CORES=10 top_place``, then ``top_gds``, ``top_r12``; ``make tile_signoff``
     - ``06bb87c`` to ``3c62b27``
     - the port review's RTL laid out: top 34 and its ECO variant, top 35 by the tile-input ECO with the
       row-channel buffer, top 36 as its copy; tile whole run 16; top whole run 18 and the own checks on
       ``fda6b88`` and later (run record *Whole sign-off run of the top*, Run 18)
   * - ``make handoff``, then the commands of ``make self_tests`` one by one, in the same working clone
     - ``1f5fbd8``
     - the hand-off views of top 36 and tile whole run 17 (HANDOFF PASS, the top's run OPEN); every
       self-test passed but the hand-off's, which lacked the variants (mended in the Makefile, then PASS)
   * - ``make signoff NUM_CORES=10``, one command, in a new clean clone with ``build/`` empty
     - ``1f5fbd8``
     - the one-command run of the port review's RTL: tile 20 (tile 19 byte for byte) and tile whole run 18
       (PASS), top 37 and its ECO variant, the tile's views of releases 1.1 and 1.2 and their model checks
       (PASS), top 38 by the tile-input ECO (two rounds), top 39 as its copy, top whole run 20 (SIGNOFF
       OPEN on the latency goal alone), all own checks, flat timing and ``scripts/model_flat`` (PASS), exit
       status 0 (run record *Whole sign-off run of the top*, Run 20)
   * - ``make handoff NUM_CORES=10`` in the same clone
     - ``1f5fbd8``
     - the hand-off views of top 39 and tile whole run 18 (HANDOFF PASS, the top's run OPEN; the only
       changed file is ``runs/signoff.csv``, which the runs rewrote)

``make signoff`` runs every step in one command. It was run so nine times from clean checkouts with
``build/`` empty (``0422952``, ``917230c``, ``abb4492``, ``6ea1bfa``, ``d2cac48``, the fifth stopped,
``c8f3181``, release 1.0's run, the first to pass as a whole, ``65e4fe0``, release 1.1's run,
``79def46``, release 1.2's run, and ``1f5fbd8``, the port review's RTL), once at
``b1d7c2e`` on the build of the third, where it added the top's ECO, once at ``98de358`` on the build of
the fourth, once in the working clone of top 25, and twice in the working clone of top 27. Tops 16, 17,
19 to 21, 25, 27 and 30 were built in working clones, not clean ones.

RTL freeze
----------

The RTL was frozen at commit ``564908e`` (*Set CELLS_PER_TILE to 28 and add tests for the surviving
mutants*), and the layouts above were built from it. The reset-matrix bench run then failed on two faults
of that RTL, and the freeze was reopened once, at ``8fc97a1``, for their fix (``rtf_commit_sync``,
``rtf_tile``, ``rtf_tile_config``, ``rtf_top_config``, ``rtf_switch_column``, ``rtf_stub_feeder``;
*Cobia-RTF design review*, Reset matrix). The RTL was frozen again at that commit, and reopened for the top alone by the port review of
release 1.2 (``32bf33b`` to ``06bb87c``; *Cobia-RTF design review*, Port review of release 1.2). An RTL change needs a
reason from a report, a review or a failing test, given in its commit. The tile's outline is unchanged.
The top's bounding box is unchanged too, and the locked limits bound both dies' areas to it, but the port
review's RTL widened the top's leg and so narrowed the notch.

The outline that the utilization targets produced, for the top as laid out on the RTL of ``06bb87c``
(tops 34 to 39):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Level
     - Die
     - Core
   * - tile
     - 87.210 x 87.210 um
     - (1.026, 1.080) to (86.184, 86.130), 85.158 x 85.050 um
   * - top
     - L-shaped: (0, 0), (374.058, 0), (374.058, 191.970), (282.204, 191.970), (282.204, 254.070),
       (0, 254.070)
     - L-shaped, 1.026 um in from the die on the west and east, 1.080 um on the south and north, inside
       edge at x = 281.178 and y = 190.890

The top's leg, which holds its logic and the eight SRAMs, is 280.152 x 62.100 um in the DEFs of tops 36
and 39. The
flow sizes it from the synthesized area. Releases 1.0 to 1.2, with the old lane reader, had a leg of
222.642 um and a notch of 149.364 x 62.1 um. The notch left for the link block is now 91.854 x 62.1 um. The tiles stand at a
pitch of 92.256 x 92.352 um, with channels of 5.046 um between columns and 5.142 um between rows, and
the strip between the array and the leg is 6.144 um tall.
