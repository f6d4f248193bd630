Release 1.1 candidate: make signoff from a clean checkout with the scan ECO
==========================================================================

Status: not ended. This record is kept up to date as the run goes on.

The run is ``make signoff`` in a fresh clone of commit fa1228f, with an empty build
folder and the lock beside it, started at 23:03. At 00:53, before any step that reads
``eco/`` had started, the clone moved to commit 3550dd5, whose only change to a
build input is ``eco/constraints.patch`` (the shift mode's hold exception, record
scan_signoff_1). The whole run takes about 7 h on this machine, longer than the
working session in which it started, so it goes on with ``make signoff-resume``.

Steps so far
------------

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
