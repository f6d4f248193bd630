Rebuild 2: make signoff from a clean checkout, the sixth pass of the top
=====================================================================

Commit fa491bd was cloned into a fresh folder with an empty ``build/``, and
``time make signoff`` ran there from 20:15. Eight minutes in, before any step that reads
them had started, the clone moved to commit dfc5c9c, which changes only the top's ECO
stage (``flow/top/eco.tcl`` and its target in ``flow/top/top.mk``): threshold swaps
first, applied without a route when they are the only change. The run is therefore
the rebuild of commit dfc5c9c. It is the first run of the top's sixth pass to its
routed database: the clock trunk routed alone ahead of the signal nets and held
through the detailed route, and a clock buffer of its own for each SRAM.

Sign-off compared the lock in this run (``lock``: 2 of 2 items passed).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - tile-final
     - 7,358 s (2 h 03 min)
     - routed, as in record tile_route_3: the router's detailed route took 1 h 01 min
       at nice 10
   * - tile-eco
     - 1,085 s
     - 76 threshold swaps, setup +5.13 ps in the stage's timing, and no other change,
       so the swaps went onto the routed database without a route, as in record
       tile_eco_3
   * - views
     - 4,938 s
     - abstract and Liberty at SS, TT and FF, one corner a session, beside the top's
       detailed route
   * - views-check
     - 0 s
     - passed: the LEF and the three Liberty files equal the committed ones line for
       line, so the top was built on this tile
   * - signoff-tile
     - 6,684 s
     - **SIGNOFF PASS**, 28 checks passed (run signoff_tile_8): setup +5.13 ps at SS,
       hold +5.63 ps at FF and +14.6 ps at SS, shift setup +3.72 ns, drop 0.516%,
       6.170 mW, drc 0 beyond the stock rules, LVS clean; every recorded figure
       within its tolerance of ``runs/signoff.csv`` (record: 17 of 17 items). The same
       figures as run signoff_tile_7
   * - top-final
     - 13,631 s (3 h 47 min)
     - routed clean; final report: worst setup slack +5.17 ps, TNS 0, and 5 pins over
       the 200 ps slew limit (below)
   * - top-gds
     - 43 s
     - merged with the rebuilt tile's GDS
   * - top-parasitics
     - 340 s
     - sign-off's extraction of the routed top at SS and FF
   * - top-eco
     - stopped
     - on sign-off's extraction: setup +5.17 ps, hold +1.87 ps, 5 slew misses. Slew
       repair added 27 buffers on 25 nets, hold repair 3, no threshold swap: 31 cells
       and 63 nets, so the stage began its route over the whole die. The route and
       ``make`` were stopped six minutes later, at 00:18, since that route (1 h 38 min in
       record top_eco_4) and the top's sign-off (76 min in run signoff_top_7) would
       not have ended within the session. The tile's sign-off ran on to its end
   * - signoff-top, project-checks, flat-timing, ir-total, handoff, handoff-retime
     - not run
     - they wait for the top's ECO stage

The top's stages took: synthesis 2 min 02 s, floorplan 2 min 23 s, global placement
5 min 19 s, resizing 8 min 15 s, detailed placement 2 min 39 s, clock tree 4 min 53 s,
global route 47 min 33 s (repair_design 17 min, repair_timing 23 min), the trunk's
own route and hold 10 min, detailed route 2 h 15 min and the final report 3 min 46 s.
The detailed router left 20,780, 4,686, 3,532, 150, 7, 3, 3 and 0 violations after its
iterations, as on the fifth pass (20,212 after the first, record rebuild_1).

The sixth pass's array clock
----------------------------

``make flat-timing`` on the routed top before its ECO stage, with sign-off's
extraction of it (``signoff_base``) and this run's tile views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers and SRAMs
     - Tiles' registers
     - Array
   * - SS
     - 415.6 to 492.2 ps
     - 397.8 to 474.5 ps
     - 397.8 to 492.2 ps, skew 94.3 ps
   * - FF
     - 252.0 to 324.2 ps
     - 245.7 to 299.0 ps
     - 245.7 to 324.2 ps, skew 78.5 ps

The array's clock is within 595 ps and 100 ps at both corners, against 118.1 ps at SS
on the fifth pass (run flat_timing_3). The latest sink is still gen_feed[2]'s SRAM, now
6 ps later than the latest tile register at SS instead of 41 ps. The tile models agree
with flat timing within 10 ps at all 7,808 checks (worst +9.70 ps at SS, +5.26 ps at
FF). This is the top before its ECO stage, not a signed-off top, so the array_clock row
stays in ``signoff/pending``.

Faults found in the sixth pass
------------------------------

The five slew misses of the final report:

- ``gen_feed[3].u_feeder.u_fifo.u_head_gate.u_icg/ENA``, 557.4 ps at SS. After the
  clock tree its enable ran through six BUFx4f repeaters (wire1364 to wire1359) from
  x = 202.5 um to the gate at x = 501.3 um. Setup repair at global route removed 13
  buffers, those six among them, and left the gate on one BUFx6f 317 um away
  (526.6 ps after global route). No repair follows it in the stage. The enable was
  also the worst setup endpoint at the start of that repair (-110.3 ps).
- ``clkbuf_leaf_5``, ``_6`` and ``_7_clknet_trunk_tap3_8/A`` (202.6 to 203.4 ps) and
  ``clkbuf_sram_gen_feed_2_u_input_u_macro/A`` (212.4 ps). The SRAMs' own clock
  buffers stood beside the SRAMs, up to 46 um from the leaf buffers whose parent net
  they share, and three of them hung on column 3's net
  ``clknet_1_1__leaf_clknet_trunk_tap3_8``, which then spanned 263.6 um with 17
  BUFx12f loads.

Both are mended for the seventh pass (commit 50266fb, judged at global route in
record top_grt_5): setup repair keeps its buffers in the flow
(``SKIP_BUFFER_REMOVAL``), as it already did in the ECO stages, and each SRAM's clock
buffer stands beside the leaf's buffer, so that its own net carries the distance to
the pin.

Time
----

Had the ECO stage changed threshold flavours only, it would have taken about 10
minutes, and the top's chain would have reached sign-off at about 4 h 05 min. With
the 76 min of run signoff_top_7 and about 15 min for flat timing and the hand-off
views after it, the whole rebuild would take about 5 h 35 min; with the whole-die
route, about 7 h. Both are more than a session leaves once its records are written.
The longest step is the top's detailed route (2 h 15 min). Its first iteration leaves
20,780 violations, 12,172 of them on M2 (5,796 end-of-line keep-out, 2,426 shorts).
The router's table gives no places. On this run's global-route database, the eight
fullest 10 um bins lie at x = 50 to 100 um in the spine, with cells over 70 to 87% of
their area (70 to 89% on the fifth pass's), while the top's 6,844 um2 of cells would
fill about a fifth of the 69.12 um spine. A trial on this run's global-route database
is in record top_grt_5.
