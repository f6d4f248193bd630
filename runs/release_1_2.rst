Release 1.2: one make signoff from a clean checkout
===================================================

Status: ended at 09:28:40, 3 h 21 min after its start, with exit status 0. Every step
passed: the list of failed steps (``build/signoff_steps.txt``) was never written, and
``make signoff`` printed no failed step.

The run is ``make signoff`` in a fresh clone of commit 23eb624, with an empty build
folder and the lock beside it, under an empty ``HOME``, started at 06:07:35 on one
machine (15 cores, 48 GB) with nothing else of this project running beside it, apart
from one read-only timing analysis of the top's routed database (below). It was not
stopped, resumed or mended: no step was run again and no file of the clone or of its
build folder was changed by hand. The commits from 1a75e59, the last that changed
the flow, to 23eb624 change run records (among them the top's figures in
``runs/signoff.csv``, from record rebuild_5, which sign-off's record check reads),
documents and one code comment.

Steps
-----

Times are those that ``make signoff`` printed from its stamps in
``build/signoff_steps/``. The tile's chain and the top's flow run side by side, the
top's at nice 10.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - tile-final
     - 06:07:35
     - 3,029 s
     - ended
   * - tile-eco
     - 06:58:04
     - 371 s
     - ended; threshold swaps alone, no route
   * - signoff-tile (8 jobs)
     - 07:04:15
     - 693 s
     - **SIGNOFF PASS** cgra_tile, 28 checks, record 17 of 17
   * - views, views-check
     - 07:04:15, 07:12:32
     - 497 s, 0 s
     - the rebuilt views equal the committed ones
   * - top-final (detailed route on)
     - 06:07:35
     - 6,329 s
     - global route 0 overflow; the trunk's clear step moved 10 cells and kept its
       21 cells in place; detailed route 53 min 57 s, 0 violations, peak 28.3 GB
   * - top-gds, top-parasitics
     - 07:53:04, 07:53:29
     - 25 s, 147 s
     - ended
   * - top-eco
     - 07:55:56
     - 2,590 s
     - ECO on sign-off's extraction (below); whole-die route 37 min 15 s, 0
       violations, peak 31.1 GB
   * - signoff-top (12 jobs)
     - 08:39:06
     - 1,309 s
     - **SIGNOFF PASS** cgra_top, 30 checks, record 19 of 19
   * - ir-total
     - 09:00:55
     - 1 s
     - 0.516% + 1.874% = 2.390% (limit 3%)
   * - handoff, handoff-retime
     - 09:00:55, 09:00:58
     - 3 s, 160 s
     - passed (below)
   * - flat-timing (SS, TT and FF)
     - 09:00:55
     - 278 s
     - passed at all three corners (below)
   * - project-checks
     - 08:39:06
     - 2,974 s
     - passed (below)

The whole target took 3 h 21 min 05 s. The longest chain was the top's: top-final,
top-gds, top-parasitics, top-eco and signoff-top, 2 h 53 min together; the tile's
chain ended with its sign-off after 1 h 08 min.

The step log, as ``make signoff`` printed it (its make lines left out)::

    [06:07:35] start top-final
    [06:07:35] start tile-final
    [06:58:04] end tile-final (3029 s)
    [06:58:04] start tile-eco
    [07:04:15] end tile-eco (371 s)
    [07:04:15] start signoff-tile
    [07:04:15] start views
    [07:12:32] end views (497 s)
    [07:12:32] start views-check
    [07:12:32] end views-check (0 s)
    [07:15:48] end signoff-tile (693 s)
    [07:53:04] end top-final (6329 s)
    [07:53:04] start top-gds
    [07:53:29] end top-gds (25 s)
    [07:53:29] start top-parasitics
    [07:55:56] end top-parasitics (147 s)
    [07:55:56] start top-eco
    [08:39:06] end top-eco (2590 s)
    [08:39:06] start project-checks
    [08:39:06] start signoff-top
    [09:00:55] end signoff-top (1309 s)
    [09:00:55] start flat-timing
    [09:00:55] start handoff
    [09:00:55] start ir-total
    [09:00:56] end ir-total (1 s)
    [09:00:58] end handoff (3 s)
    [09:00:58] start handoff-retime
    [09:03:38] end handoff-retime (160 s)
    [09:05:33] end flat-timing (278 s)
    [09:28:40] end project-checks (2974 s)
    flat-timing         278 s
    handoff-retime      160 s
    handoff               3 s
    ir-total              1 s
    project-checks     2974 s
    signoff-tile        693 s
    signoff-top        1309 s
    tile-eco            371 s
    tile-final         3029 s
    top-eco            2590 s
    top-final          6329 s
    top-gds              25 s
    top-parasitics      147 s
    views-check           0 s
    views               497 s

Tile
----

``cgra_tile`` **SIGNOFF PASS**, 28 checks, with the figures of runs signoff_tile_9
and signoff_tile_10 (record 17 of 17 within 2%): func setup +5.13 ps at SS, hold
+5.63 ps at FF, 23,996 cells at synthesis, 4,329.3 um2 of cells, 149,436 um of wire,
6.170 mW. The tile's own checks in project-checks: floorplan passed, SLVT share
7.25%, clock tree 230.9 to 281.3 ps with skew 50.5 ps at SS and 132.7 to 164.7 ps
with skew 31.9 ps at FF on sign-off's extraction, and the clock check's self-test
failed both bad inputs (the placed tile, skew 1,379.7 ps, and a tile without
extraction), as it should.

Top
---

The flow's global route had 0 overflow (15.9% of the routing resource used) and
repaired 1,081 slew misses with 1,521 buffers. Its final report read setup
-17.57 ps at SS, which the ECO stage found again on sign-off's extraction, with hold
-2.34 ps at FF and 8 pins over the slew limit. The eight pins are the loads of one
net, ``_15347_`` (a BUFx3 driving ten OA22x2 inputs over 136.5 um in the spine's
west half), from 200.2 to 233.1 ps at SS. The ECO stage put in 22 slew buffers,
resized one cell, swapped 11 cells' threshold for setup (+5.85 ps by its own
timing) and put in 7 hold buffers (+8.05 ps), touched 95 nets and routed them over
the whole die to 0 violations. Its final report read no slew, capacitance or fanout
miss and setup +5.47 ps.

``cgra_top`` **SIGNOFF PASS**, 30 checks; frozen, antenna, rebuilt and faults do not
apply::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - func setup
     - +5.47 ps (``u_block_order.slot_b[1]`` to ``u_block_order.until_due[1][8]``)
     - +158.7 ps (``in_valid`` to ``u_input_writer.in_ready``)
     - +226.5 ps (the same path)
   * - func hold
     - +17.6 ps
     - +14.4 ps
     - +8.09 ps (``u_spine_context.gen_slot[7].reads[24]`` to
       ``gen_slot[15].reads[28]``'s scan input)
   * - shift setup
     - +1.140 ns (``scan_lockup_2`` to ``scan_out[2]``)
     - +1.112 ns
     - +1.096 ns
   * - worst slew (limit 200 ps)
     - 185.5 ps (``spine_rep_267_1071/A``)
     - 175.0 ps
     - 170.8 ps
   * - port skew, clk (limit 50.9 ps)
     - 26.2 ps
     - 18.8 ps
     - 17.5 ps

The worst setup path at SS is a path of the top's own cells, so the figure does not
rest on the SRAMs' typical-only view. Shift hold equals func hold. Clock slew 33.1 ps
at TT (limit 60), sign-off's clock skew 72.3 ps. 31,280 cells at synthesis (the
tiles and SRAMs included), 7,007.9 um2 of the top's cells, 756,235 um of wire, 0 drc
violations, 0 of 43,885 signal nets open. Power at the workload 100.23 mW
(analysed with every tile at the busiest tile's power). Static drop 1.874% on VDD
and 1.785% on VSS. The bench runs the workload at 8.000 cycles an iteration,
122.88 Msps; coverage 100% of lines and 99.5% of branches, mutants 96.7% and 95%.
The record check compared 19 figures with ``runs/signoff.csv``, whose top rows come
from record rebuild_5: all within 2%.

Flat timing
-----------

``make -k -j 2 flat-timing`` on sign-off's extraction of the top and the tile:

.. list-table::
   :header-rows: 1

   * - Corner
     - Array clock, port to flop
     - Skew
     - Models against flat timing
   * - SS
     - 411.6 to 489.1 ps
     - 77.5 ps
     - 0 of 7,808 checks over 10 ps, worst +9.61 ps (``u_tile0/west_in[0]``, hold)
   * - TT
     - 312.5 to 373.2 ps
     - 60.7 ps
     - 0 of 7,808 over 10 ps, worst +7.06 ps (the same pin)
   * - FF
     - 257.3 to 312.5 ps
     - 55.3 ps
     - 0 of 7,808 over 10 ps, worst +5.24 ps (the same pin)

At each corner 0 of the 16 insertion delays differ by more than 10 ps and no
check is in one view only. The limits are 595 ps and 100 ps.

Hand-off
--------

``make handoff`` collected the views of both levels from these sign-off runs, and
``make handoff-retime`` timed the top from them alone: func setup +5.5, +158.7 and
+226.5 ps and hold +17.6, +14.4 and +8.1 ps at SS, TT and FF, shift setup +1,139.8,
+1,112.4 and +1,096.3 ps, equal to sign-off to 0.1 ps, with every register clock pin
seeing both clock edges (6,774). Its self-test stopped on the kit's clock-gate arcs
(3,983 of 6,774 register clock pins without a clock edge in shift at SS), as it
should.

Project checks
--------------

``make project-checks`` on the finished layouts (the tile after its ECO stage and the
top after its ECO stage) passed every part:

- floorplan checks of both levels: the tile's outline, aspect, utilization, band,
  pins and four chains of 1,124, 1,124, 1,124 and 1,125 flops; the top's channels of
  6.480 um, spine of 69.144 um, tiles facing the spine, supply grid and routing layers;
- SLVT share: tile 7.25% of 31,521 cells, top 1.63% of 42,941 cells (limit 28%);
- the tile's clock tree on sign-off's extraction and its self-test (above);
- the shift through the tile's four chains, and through the top's four chains with
  both clocks (1,371 s): chains of 10,681 (inverting), 10,680, 10,680 and 10,688
  flops, 96 bits each and none wrong, and every one of the 81 ``reg_clk`` flops
  changed at least 34 times;
- the scan self-test: with the scan input of ``u_regport.reg_rdata[22]`` (``reg_clk``
  flop 11 of 20 on chain 1) tied to 0, the length check found the cut and the
  simulation failed chain 1 with 10 ``reg_clk`` flops that never changed, as it should;
- the four-state check on the routed netlists of both levels: 32 register writes,
  4 reads, a stream word taken and a kernel ended, with no unknown control output
  (1,455 samples on ``clk`` and 361 on ``reg_clk``).

Analysis beside the run
-----------------------

While the ECO stage ran, the top's routed database before the ECO and sign-off's
extraction of it were copied out of the build folder and read in OpenROAD
(``report_check_types -max_slew``) to find the eight slew pins named above. Nothing
was written into the clone or its build folder.
