Release 1.1: make signoff from a clean checkout with the scan ECO
=================================================================

Status: ended at 08:21 on the second day. Every step passed: ``make
signoff-resume`` printed every step's time and no failed step, and the list of failed
steps (``build/signoff_steps.txt``) was empty.

The run is ``make signoff`` in a fresh clone of commit fa1228f, with an empty build
folder and the lock beside it, started at 23:03. At 00:53, before any step that reads
``eco/`` had started, the clone moved to commit 3550dd5, whose only change to a
build input is ``eco/constraints.patch`` (the shift mode's hold exception, record
scan_signoff_1). Its steps take about 8 h 10 min end to end on this machine (below),
longer than the working session in which it started, so it went on with ``make
signoff-resume``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - tile-final
     - 3 h 05 min (at nice 10)
     - ended; detailed route 44 min, peak 11.1 GB
   * - tile-eco
     - 14 min
     - ended
   * - top-final, first
     - 2 h 12 min
     - failed: the kernel killed its detailed route at 26.3 GB (01:15), in its
       first optimization iteration
   * - top-final, again after the resume
     - 1 h 34 min
     - ended; detailed route clean after its 4th optimization iteration (118, then 0
       violations)
   * - views, views-check
     - 58 min
     - the four rebuilt views equal the committed ones
   * - signoff-tile
     - 1 h 41 min at nice 10, beside the top's route
     - SIGNOFF PASS, 28 checks: setup +5.13 ps, hold +5.63 ps, 6.170 mW, the figures
       of signoff_tile_9
   * - top-gds, top-parasitics
     - 1 min, 6 min
     - ended
   * - top-eco
     - 8 min
     - no change (0 swaps, 0 nets): setup +22.71 ps, hold +2.44 ps on sign-off's
       extraction, as in release 1.0

The top's route was killed for memory because another run shared the machine: the
scan ECO's second sign-off (run signoff_scan_2, started at 00:53, 13.6 GB at peak in
one process) ran beside both detailed routes, the tile's (11.1 GB at peak) and the
top's. The step's stamp stood as
failed, and ``make`` went on: the top's GDS step started the top's route again from
its global route. At 02:48 the run was stopped, the failed stamp was taken out (its
log is kept as ``top-final.oom.log``), and ``make signoff-resume`` went on from the
stamps of tile-final and tile-eco, running top-final again, and the tile's sign-off and
views, which the stop had cut short, from their beginnings. From then on nothing else
runs beside it but short checks.

signoff-top and project-checks started at 04:37 and were cut short by the end of that
working session at 04:41, before either left a stamp. ``make signoff-resume`` went on
at 04:58 and ran both again from their beginnings.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - signoff-top
     - 50 min (12 jobs)
     - SIGNOFF PASS, 30 checks: setup +22.71 ps at SS, hold +2.44 ps at FF, 100.14 mW,
       record 19 of 19 figures within 2% of ``runs/signoff.csv``
   * - project-checks
     - 57 min
     - passed
   * - flat-timing, ir-total
     - 5 min, 0 s
     - passed
   * - scan-eco, first
     - 1.5 min
     - failed: the ECO's route stopped at once (ORD-0007, no ``eco_placed.odb``)

The scan ECO's make file named its edits and its route as two prerequisites of one
target, and ``make signoff`` calls it inside a make at ``-j 6``, so the two started
side by side. By hand, without ``-j``, they had always run in turn. The step left a
failed stamp, and ``make`` started the ECO's sign-off and its scan checks on a top that
was not there. At 06:00 the run was stopped, and commit 5485e76 makes ``scan-eco`` call
the two in turn. The clone moved to that commit (the only build input that changed
since 3550dd5 is ``eco/scan.mk``; commit ecc400b, in between, changed
``make handoff-retime`` and its script, record handoff_3), the failed stamp was taken
out (its log is kept as ``scan-eco.parallel.log``), and ``make signoff-resume`` went on
at 06:01 with scan-eco from its beginning: the ECO's edits start again from a fresh
copy of the top's ECO database.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - scan-eco, again
     - 1 h 24 min
     - ended: 81 flops swapped and stitched, 4 lockup latches, 22 hold buffers (new
       hops +15.0 ps at worst after repair), 111 cells added or swapped, 208 nets
       routed; detailed route 404, 109, 124, 12, then 0 violations, as in record
       scan_eco_1. The routed ``scan/6_final.odb`` is byte for byte the one that run
       signoff_scan_2 judged (record scan_signoff_1)
   * - signoff-scan
     - 51 min (12 jobs, beside scan-checks)
     - SIGNOFF PASS, 31 checks (below)
   * - scan-checks
     - 47 min
     - passed: floorplan, SLVT 1.87% of 41,823 cells, chains of 10,656, 10,656,
       10,656 and 10,664 flops with 96 bits each and none wrong, the self-test (43 of
       96 bits wrong on chain 1 with one ``reg_clk`` flop's scan input cut) and the
       four-state check
   * - flat-timing-scan, ir-total-scan
     - 5 min, 0 s
     - as run flat_timing_scan_1: skew 98.9 ps at SS and 78.1 ps at FF, 0 of 7,808
       checks over 10 ps (worst +9.70 ps at SS, +5.26 ps at FF); drops 0.516% +
       1.876% = 2.392%
   * - handoff, handoff-retime
     - 6 s, 5 min
     - both sign-off verdicts PASS in the manifest; the twelve re-timed worst slacks
       equal sign-off's to 0.1 ps, and the re-timing's self-test caught 3,983 of 6,675
       register clock pins without a clock edge (record handoff_3)

The ECO's sign-off, ``signoff run signoff/cgra_top_scan.toml -j 12``::

    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=6809.1 wire_length_um=7.3211e+05 power_mw=100.14
    period_ns=1.0172 setup_slack_ns=0.022387 hold_slack_ns=0.002442 timed_endpoints=34350
    exceptions=11 excepted_endpoints=10825 ... throughput_msps=122.88
    SIGNOFF PASS cgra_top-scan: 31 passed; not applicable: antenna, rebuilt, faults

(lines picked from the log). Setup at SS, TT and FF +22.39, +169.0 and +228.9 ps; hold
+23.6, +12.4 and +2.44 ps; shift setup +1.128 ns at SS; worst slew 194.7 ps at SS; IR
1.876% on VDD and 1.785% on VSS; goals 81 resized, 67 moved, 30 added, 0 removed, hold
0.002442 ns against at least 0.0024. These are run signoff_scan_2's figures.

Step times and length
---------------------

``make signoff-resume`` printed each step's own time::

    tile-final  11095 s    top-final       5612 s    signoff-top     2976 s
    tile-eco      825 s    top-gds           62 s    project-checks  3406 s
    views        3482 s    top-parasitics   363 s    scan-eco        5029 s
    views-check     0 s    top-eco          509 s    signoff-scan    3054 s
    signoff-tile 6088 s    flat-timing      321 s    scan-checks     2800 s
    flat-timing-scan 280 s  ir-total, ir-total-scan 0 s  handoff 6 s  handoff-retime 302 s

The top's sign-off waits for the tile's, and everything after it waits for the top's
sign-off, so the longest chain of steps is tile-final, tile-eco, signoff-tile,
signoff-top, scan-eco, signoff-scan, handoff and handoff-retime: 29,375 s, about 8 h
10 min, as the steps ran here. That is longer than a working session, so the release
run cannot end without a stop and ``make signoff-resume`` is part of it. No run from
start to end without a stop has been made.

Commits
-------

The run's steps ran from four commits. tile-final and top-final's first try started at
fa1228f; from 00:53 every step at 3550dd5, whose only build-input change is the ECO's
shift exception (``eco/constraints.patch``, read first by scan-eco); handoff-retime at
75a3426 (commit ecc400b changed that target and its script, record handoff_3); and
scan-eco's second try and every step after it at 5485e76, whose only change is the
order of the two make calls in ``eco/scan.mk``. The release commit adds documents
only.
