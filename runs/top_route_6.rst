Top route 6: the trunk routed first, and the SRAMs' own clock buffers (stopped)
================================================================================

The sixth pass of the top, from commit d09c004 on the committed tile views, was to
measure two changes against the array's skew at SS (120.6 ps in the fifth pass,
record top_route_5):

- the trunk's ten nets routed alone after the global route and held as special
  wires through the detailed route (``flow/top/trunk_route.py``, commit 1e2f99b);
- a BUFx12f for each SRAM's clock pin, driven by the driver of its nearest register
  leaf (``flow/top/cts_post.tcl``, commit d09c004), in place of the pin on the leaf.

It ran beside the tile's seventh flow and the fifth pass's ECO (record top_eco_2) on
15 cores, and was stopped 30% into the detailed router's first iteration, to give
the cores to the ECO's sign-off. No routed database, extraction or flat timing of
this pass exists. Its figures up to the global route follow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 25 min
     - as the fifth pass
   * - clock tree
     - 5 min 56 s
     - columns 0, 1 and 3 with 1,661, 596 and 337 registers on 4, 6 and 8 tap
       stages; each SRAM on a buffer of its own, 5.9 to 45.5 um from the leaf
       buffer it was hung on before; setup -14.13 ps (TNS -21.84 ps) and hold
       +12.56 ps after repair, against 0 and +11.00 ps in the fifth pass
   * - global route
     - 57 min 29 s
     - no overflow, 817,483 um, 14.98% usage; 1,049 slew violations repaired with
       1,548 buffers; worst setup +1.66 ps after repair (+2.92 ps in the fifth
       pass); 59 hold buffers
   * - trunk route
     - 12 min 34 s
     - the trunk alone in a scratch design (7.2% of the die kept): 2 violations
       after the first iteration, none after the second
   * - detailed route
     - stopped
     - the first start crashed loading the guides (below); the second was stopped
       at 30% of its first iteration

The trunk's nets as routed alone (the same lengths came from a trial on the fifth
pass's global-route database):

.. list-table::
   :header-rows: 1

   * - Net
     - Routed alone
     - In the fifth pass, with the signal nets
   * - half, west and east
     - 62.5 and 61.4 um, M4
     - 89.1 um (M5 26.3, M6 62.3) and 62.4 um (M4)
   * - pair, west and east
     - 125.3 and 124.7 um, M4
     - 156.6 um (M5 31.3, M6 123.2) and 125.4 um (M4)
   * - center
     - 124.5 um, M4
     - 144.7 um
   * - columns 0 to 3
     - 73.2, 73.3, 69.4 and 73.2 um, M5 (column 2 has no tap)
     - 73.8 (M7), 73.0, 69.5 and 73.4 um

A fault found
-------------

The detailed-route stage stopped at once with signal 11 in the router's
``mergeSegments``, loading the guides of the held trunk: the held nets kept their
global routes. The hold step now clears them, and a copy of this pass's database
loads its guides with them cleared (``grt::have_routes`` returns 1). The restore step,
which turns the held trunk back into regular wires after the detailed route, was run
on a copy of this pass's held database: the ten nets came back with the same shapes,
and a second run left it as it was.

Next
----

A full pass with both changes, then flat timing of the routed array at SS and FF,
decides whether the array's skew comes within 100 ps at SS. The SRAMs of
``gen_feed[0]`` and ``gen_feed[2]`` have their nearest leaf buffers 45 um away, so their
own buffers hang on the taps' nets far from the tap; their arrivals need that flat
timing.
