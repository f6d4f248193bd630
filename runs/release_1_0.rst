Release 1.0: make signoff from a clean checkout, the seventh pass of the top
===========================================================================

Commit 1249ae8 was cloned into a fresh folder with an empty ``build/``, and
``make signoff`` ran there from 02:19. It is the first run of the top's seventh pass
(commit 50266fb: setup repair keeps its buffers, and each SRAM's clock buffer stands
beside its leaf's buffer) to a routed and signed-off database. Sign-off compared the
lock at both levels (``lock``: 2 of 2 items passed).

The run met two faults in the ordering of ``make signoff`` itself, each mended in the
Makefile before the steps after it ran again:

1. At 05:30 the top's chain was ready before the tile's views, which the top's
   extraction step read: ``top-parasitics`` failed in 9 s ("there is no file
   build/views/6_final/cgra_tile_ss.lib") and ``top-eco`` after it. In rebuild_2 the
   tile's chain had ended first. Commit 4aaf236 has that step read the committed
   views, as the top's flow and its ECO stage already do; ``views-check`` compares
   the rebuilt views with them. ``make`` and the views and tile sign-off that had
   begun were stopped, the clone moved to 4aaf236, and ``make -j 6 signoff-steps``
   ran on with the four finished steps kept (tile-final, tile-eco, top-final,
   top-gds), whose commands and inputs that commit does not change.
2. At 06:33 the top's sign-off, which had run beside the tile's, failed ``levels``
   ("cgra_tile: no run of its own has judged this GDS") and ``record`` (power
   50.776 mW against 100.07 mW): the tile's sign-off had not ended when the top's
   checks looked for it, so the top's power left out the eight tiles. Commit 52d5280
   makes the top's sign-off wait for the tile's. The clone moved to it, and
   ``make -j 6 signoff-steps`` ran the top's sign-off and the steps after it again.

Between commits 1249ae8 and 52d5280 only the Makefile's two step rules changed, so a
run at 52d5280 from an empty folder runs the same commands on the same inputs. An
uninterrupted run at one commit has not been made.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - tile-final
     - 10,728 s (2 h 59 min)
     - routed, as in record tile_route_3. Its detailed route ran at nice 10 beside the
       top's on 14 threads, and took about an hour longer than in rebuild_2
   * - tile-eco
     - 664 s
     - 76 threshold swaps, setup +5.13 ps in the stage's timing, no other change, so
       the swaps went onto the routed database without a route
   * - top-final
     - 11,274 s (3 h 08 min)
     - routed clean; final report: worst setup slack +22.71 ps, TNS 0, no slew,
       capacitance or hold violation (worst slew slack +5.33 ps)
   * - top-gds
     - 42 s
     - merged with the rebuilt tile's GDS
   * - top-parasitics
     - 9 s, then 267 s
     - failed on the missing Liberty (above); at 4aaf236, sign-off's extraction of the
       routed top at SS and FF
   * - top-eco
     - 430 s
     - on sign-off's extraction: setup +22.71 ps, hold +2.44 ps, 0 slew and 0
       capacitance misses. No repair ran and no cell changed, so the routed wires
       stand (``eco_swaps.py``, 0 swaps)
   * - views
     - 1,091 s
     - abstract and Liberty at SS, TT and FF, one corner a session
   * - views-check
     - 0 s
     - passed: the LEF and the three Liberty files equal the committed ones line for
       line
   * - signoff-tile
     - 3,574 s
     - **SIGNOFF PASS**, 28 checks passed (run signoff_tile_9), the figures of run
       signoff_tile_8
   * - project-checks
     - 2,019 s
     - passed: both floorplan checks, SLVT 7.25% (tile) and 1.87% (top), the tile's
       clock tree (237.7 to 295.2 ps, skew 57.5 ps at SS), the scan shift of the
       tile and of the whole array, and the four-state check of the routed netlists
   * - signoff-top
     - 2,559 s, then 2,511 s
     - first run FAIL on ``levels`` and ``record`` (above), every other check passed;
       at 52d5280, after the tile's sign-off, **SIGNOFF PASS**, 30 checks passed (run
       signoff_top_8)
   * - flat-timing, ir-total, handoff, handoff-retime
     - 236 s, 0 s, 7 s, 216 s
     - flat timing within the array's budget and the models within 10 ps (below,
       run flat_timing_5); ``ir-total`` 0.516% + 1.876% = 2.392% against 3%; the
       hand-off wrote 26 files and its manifest, both verdicts PASS; the re-timing
       from the hand-off views gave sign-off's slack (below)

The top's stages took: synthesis 1 min 44 s, floorplan 2 min 19 s, global placement
5 min 37 s, resizing 7 min 15 s, detailed placement 2 min 17 s, clock tree 5 min 20 s,
global route 29 min 13 s (repair_design 17 min 14 s, repair_timing 5 min 31 s with 351
hold buffers), the trunk's own route and hold 9 min, detailed route 1 h 58 min 53 s
and the final report 3 min 19 s. The global route equals record top_grt_5's to the
last figure (setup +10.05 ps, the same two repeater inputs at 204.8 ps, the same
buffer counts), as the pinned thread counts should give. The detailed router left
21,127, 4,787, 3,715, 125 and 0 violations after its iterations, five against the
sixth pass's eight. The two repeater inputs at 204.8 ps on global-route parasitics
(``wire3227/A`` and ``spine_rep_262_1050/A``) are under the limit once routed: the
final report and sign-off find no slew over 200 ps.

Sign-off
--------

Sign-off judged both levels in full and compared the lock; neither level has a
pending row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (signoff_tile_9)
     - Top (signoff_top_8)
   * - verdict
     - **SIGNOFF PASS**, 28 checks
     - **SIGNOFF PASS**, 30 checks
   * - func setup at SS / TT / FF
     - +5.13 / +203.7 / +247.7 ps
     - +22.7 / +169.0 / +229.3 ps
   * - func hold at SS / TT / FF
     - +14.6 / +11.1 / +5.63 ps
     - +23.6 / +12.4 / +2.4 ps
   * - shift setup at SS
     - +3.72 ns
     - +5.59 ns
   * - worst slew at SS (limit 200 ps)
     - 188.5 ps, ``place5885/A``
     - 194.7 ps, ``u_sequencer.context_a[40]/D``
   * - clock skew (own registers), port skew at SS, clock slew at TT
     - 50.5 ps, 30.9 ps, 49.9 ps
     - 84.6 ps, 17.4 ps, 28.8 ps
   * - routing, drc, LVS
     - 0 violations, 0 judged markers, clean
     - 0 violations, 0 judged markers, clean
   * - static drop, VDD / VSS
     - 0.50% / 0.52% (limit 1%)
     - 1.88% / 1.78% fed at the bumps (limit 2%)
   * - power at the workload (TT)
     - 6.170 mW
     - 100.14 mW, each tile at 6.17 mW
   * - cells at synthesis, cell area, wire
     - 23,996, 4,329 um2, 149.4 mm
     - 29,898, 6,800 um2, 731.3 mm
   * - coverage (lines, branches), mutants (all, control)
     - 100%, 100%; 90%, 90%
     - 100%, 99.5%; 96.7%, 95%
   * - record (within 2% of ``runs/signoff.csv``)
     - passed
     - passed: cell area 6,800 um2 against the recorded 6,844, power 100.14 mW
       against 100.07

The top's figures were recorded on its fifth pass (run signoff_top_7), and the
seventh pass lies within 2% of each; ``runs/signoff.csv`` was not renewed. The
tile's figures equal runs signoff_tile_7 and signoff_tile_8.

``make handoff-retime`` timed the top from the 26 handed-off files alone in OpenSTA
and gave sign-off's func slack at every corner to the 0.1 ps (setup +22.7, +169.0
and +229.3 ps; hold +23.6, +12.4 and +2.4 ps at SS, TT and FF). In shift, hold reads
+23.9, +15.2 and +9.1 ps, above sign-off's shift hold, since the handed-off SDC holds
``scan_en`` at 1 (record handoff_1).

The seventh pass's array clock
------------------------------

``make flat-timing`` on sign-off's extraction of the signed-off top, with this run's
tile netlist, extraction and views (run flat_timing_5):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers and SRAMs
     - Tiles' registers
     - Array
   * - SS
     - 409.3 to 493.9 ps
     - 395.1 to 471.9 ps
     - 395.1 to 493.9 ps, skew 98.9 ps
   * - FF
     - 249.6 to 321.4 ps
     - 243.3 to 296.8 ps
     - 243.3 to 321.4 ps, skew 78.1 ps

The array's clock is within 595 ps and 100 ps at both corners, on a signed-off top
for the first time, so the array_clock row left ``signoff/pending``. At SS the margin
is 1.1 ps. The latest sink at SS is now the top register
``u_sequencer.context_a[17]``, 22 ps after the latest tile register; at FF it is still
gen_feed[2]'s SRAM. The tile models agree with flat timing within 10 ps at all 7,808
checks (worst +9.70 ps at SS, +5.26 ps at FF, both on hold at a tile's west or east
lane), and at all 16 insertion delays.

Time
----

From the clone to the end of the hand-off views, the run took 5 h 15 min (02:19 to 07:34) of wall
time, two stops for the Makefile's ordering included. With the ordering of commit
52d5280 the tile's chain ends at about 4 h 13 min (its sign-off after its views), the
top's sign-off starts then and takes about 45 min, and flat timing and the hand-off
views take about 5 min more: about 5 h 05 min for the whole rebuild on this machine,
when the top's ECO stage changes nothing or only threshold flavours.
