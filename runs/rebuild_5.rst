Rebuild 5: the new top with its trunk held in place
==================================================

``make signoff-resume`` at commit e6ffb9f, in the clone of records rebuild_3 and
rebuild_4, from 02:45. The tile's steps kept their stamps. The top started from
rebuild_3's global route with the trunk held (``5_1_grt.odb`` as the trunk's hold
step wrote it, before any cell was moved), on which the new clear step
(``TRUNK_STEP=clear``) was run once by hand with the committed script: it moved the
same 10 cells as in rebuild_4, 8.4 um in all, and kept the trunk's 21 cells in place.
Everything after the global route ran from the make file. The top's sign-off ran with
``--record``, in this clone only, so that it renewed the top's figures in
``runs/signoff.csv``. This is a working run, not a clean rebuild.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - top-final (detailed route on)
     - 2,963 s
     - detailed route 43 min 44 s at a peak of 27.4 GB, 0 violations; fill and the
       trunk's restore passed
   * - top-gds, top-parasitics
     - 24 s, 190 s
     - the extraction passed its parasitics check
   * - top-eco
     - 3,839 s
     - held about 7 min while its database was read for the slew analysis below,
       and routed beside another run's global route
   * - signoff-top (12 jobs)
     - 1,690 s
     - SIGNOFF FAIL on electrical alone (below)
   * - project-checks, beside the sign-off
     - over 45 min
     - the floorplan checks of both levels, the Vt shares (tile 7.25%, top 1.61%),
       the tile's clock check and its self-test, and the shift through the top's
       four chains (10,681, 10,680, 10,680 and 10,688 flops, 96 bits each, 0 wrong,
       1,670 s) passed; the scan self-test and the four-state check were still
       running when this record was written, and have no verdict here
   * - ir-total, handoff, handoff-retime
     - 0 s, 2 s, 197 s
     - passed (2.390% in all; the re-timing reads sign-off's slacks and its
       self-test catches the kit's clock-gate arcs)
   * - flat-timing
     - 349 s
     - passed at SS, TT and FF (below)

The ECO stage read on sign-off's extraction setup -6.08 ps, hold +1.29 ps and 7 slew
misses. It put in 32 slew buffers (BUFx6f and larger) and swapped 6 cells' Vt for
setup, then routed 78 nets over the whole die to 0 violations (45 min 44 s, peak
30.4 GB). Its final report read setup +8.39 ps and four slew misses, the worst
259.15 ps at ``wire5389/A``.

Sign-off
--------

28 checks passed; electrical failed, and record, run with ``--record``, wrote the 17
figures without comparing them::

    FAIL  electrical   slew/func/SS: 4 pins over; worst wire5389/A 0.2592 ns, wire10628/A 0.2577 ns (at most 0.2)
                       slew/func/TT and FF: 3 pins over, the same nets
    SIGNOFF FAIL cgra_top (not signed off): 28 passed; failed: electrical

Setup +8.39 ps at SS, +156.4 ps at TT and +223.9 ps at FF; hold +11.8 ps at SS,
+7.5 ps at TT and +1.30 ps at FF (the ECO repairs hold only below 1 ps). Shift setup
+1.14 ns at SS. 31,280 cells at synthesis, 7,012.4 um2 of the top's cells,
756,032 um of wire, 100.23 mW, static drop 1.874%, sign-off's clock skew 71.4 ps and
port skew 26.0 ps. drc, lvs, routing, parasitics, levels and goals pass.

Flat timing on sign-off's extraction (make's flat-timing step):

- SS: the array's clock 412.5 to 488.9 ps, skew 76.5 ps; the models within 10 ps
  of flat timing at all 7,808 checks (worst +9.55 ps).
- TT: 313.3 to 372.9 ps, skew 59.6 ps; all 7,808 within 10 ps (worst +7.02 ps).
- FF: 257.9 to 313.1 ps, skew 55.1 ps; all 7,808 within 10 ps (worst +5.20 ps).

With the trunk whole, the skew at SS is 76.5 ps, where rebuild_4, whose west trunk
nets had no parasitics, read 111.3 ps.

Routing, lvs and parasitics pass, so the clear step keeps the trunk whole.

Slew
----

Read in this run's base database (``6_final.odb`` with sign-off's extraction of it),
the seven pins over 200 ps are inputs of the flow's long-wire buffers at the far
ends of two-pin nets between two channels of the north row, for example::

    wire9836 (282.8, 186.7) -> wire3276 (403.0, 176.7): M2 120.0 um, M3 12.1 um
    _33142_  (158.9, 176.4) -> wire10628 (279.1, 187.5): M2 120.0 um, M3 11.4 um

The M2 runs lie at y = 187.6 to 187.8 um, inside the 0.5 um strip along the north
tiles' outer edge (y = 187.444 to 187.944 um) that the tile cover leaves open for
pins, though that edge has none. 16 nets had 1,915.5 um of wire in such strips. The
ECO's ``repair_design`` judges its buffers without wire parasitics (EST-0027), and no
buffer can stand over a tile to split these nets, so the ECO cannot mend them.

A trial in the ECO that closed the strips and took those nets' wires off was
dropped before it ran: the incremental global route keeps the guides stored in the
database, which run through the strip, and the die's margin beyond the tile's edge
(y = 187.944 to 190.08 um) was still open on M2.

Commit 1a75e59 closes the cover from that edge on to the die's edge, on M1 to M5 and
M6 outside the band, in the flow's global route. Run on this rebuild's ``4_cts.odb``
in another clone (global route and the trunk's steps only), it gave 0 overflow,
1,081 slew repairs at global route against 1,096, setup +10.25 ps and hold +15.02 ps
by the flow's estimate (this run: +10.51 ps and +15.02 ps), and no guide of M1 to M5
longer than 5 um in the outer strips or the margin beyond them, where this run had
16 nets. Its detailed route and sign-off have not run.
