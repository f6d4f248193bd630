Rebuild 1: make signoff from a clean checkout
=============================================

The machine had been replaced, so ``build/`` was empty. We cloned commit 135b598 into
a fresh folder and ran ``time make signoff`` there, starting at 02:51. That commit
runs the rebuild as two chains side by side. The tile's chain runs its flow, its ECO
stage, then its sign-off beside its views, all at nice 10. The top's chain starts its
flow at once on the committed views. A CI dry run (record ci_time_2) shared the
machine for the first 23 minutes.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - tile-final
     - 10,160 s (2 h 49 min)
     - routed, final report -7.06 ps at SS as in run tile_route_2; router 9,354,
       1,371, 1,101, 26, 3, 3, 0 violations (9,354 after the first iteration there
       too); detailed route 1 h 50 min at nice 10 (43.5 min alone in tile_route_2)
   * - tile-eco
     - 3,628 s
     - routed
   * - top-final
     - 10,581 s (2 h 56 min)
     - routed clean (record top_route_5), then failed at the GDS merge, which needs
       the tile's GDS, and the tile's ECO stage had not written it yet
   * - views
     - 1,508 s
     - the abstract and Liberty at SS, TT and FF
   * - views-check
     - by hand
     - passed: the LEF and the three Liberty files written from the rebuilt tile
       equal the committed ones line for line, so the top was built on this tile
   * - signoff-tile
     - 3,417 s
     - SIGNOFF PASS, 27 checks passed (run signoff_tile_6): setup +5.43 ps, hold
       +8.65 ps, power 6.158 mW at ``u_tile2``, drop 0.49% on VDD and 0.52% on VSS,
       and every recorded figure within 2% of ``runs/signoff.csv``. Lock was not
       applicable, since the clone lay outside the project's own folder

The top's stages took: synthesis 1 min 42 s, floorplan 2 min 35 s, global placement
7 min 03 s, resizing 6 min 49 s, detailed placement 2 min 20 s, clock tree 4 min 08 s,
global route 31 min 22 s, detailed route 1 h 51 min and the final report 4 min 16 s.
The tile's clock tree took 21 min 54 s, its global route 18 min 30 s.

Where the run was stopped
-------------------------

The top's chain would have signed off a top without a GDS, and the early look at its
timing (record top_route_5) showed setup 18 ps short at SS on two endpoints. We
stopped ``make`` at 06:41, 230 minutes in, once the tile's sign-off and views had
started, and let those two steps run to their end. The top's ECO trial, its timing in
sign-off, the project checks and flat timing were then run by hand on the same
databases (record top_route_5). The top's sign-off, hand-off and re-timing steps of
``make signoff`` did not run.

The GDS merge is now a step of its own after the tile's ECO stage (commit 6a9cd17),
and ``make signoff`` adds ``ir-total``, which sums the worst drops of both levels.

Repeatability
-------------

The tile came out as in runs tile_route_2 and tile_eco_2: the same final slack, the
same router counts, the same clock (235.4 to 295.1 ps at SS, mean 272.2 ps, skew
59.8 ps; 135.9 to 171.9 ps at FF, skew 36.0 ps, by ``make -C flow tile-clock``) and
the same SLVT share (7.77%), and its views equal the committed ones. The fixed thread
counts carry a rebuild over to another machine of the same kind.

Time
----

The flows of both levels to routed databases took 2 h 56 min side by side, and the
tile's chain to its views 3 h 50 min. With the GDS merge in order, the top's
sign-off (48 min in run signoff_top_4) would follow at about 4 h 40 min, and the
project checks and flat timing beside it. The whole rebuild would then take about
5 h 30 min, inside a working session, but that has not been run end to end yet.

Open
----

- ``make signoff`` has not run to its end. Its next run is from commit 6a9cd17 or
  later.
- The tile's sign-off ran at nice 10 until 06:47 and at normal priority after, beside
  the checks of record top_route_5.
