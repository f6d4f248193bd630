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
   * - top-final
     - 2 h 12 min
     - failed: the kernel killed its detailed route at 26.3 GB (01:15), in its
       first optimization iteration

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

Still to run: top-final, views, views-check, signoff-tile, top-gds, top-parasitics,
top-eco, signoff-top, project-checks, flat-timing, ir-total, scan-eco (the ECO and its
whole-die route), signoff-scan, scan-checks, flat-timing-scan, ir-total-scan, handoff
and handoff-retime.
