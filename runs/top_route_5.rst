Top pass 5: the clean rebuild's top, and an ECO trial
=====================================================

The fifth pass is the top as the first clean rebuild made it (record rebuild_1), from
commit 135b598 on 14 threads, from synthesis on. It carries the settings of commit
a71639d, which no earlier pass had run: the clk inputs keep sign-off's minimum delay of
0 in the flow, the regions' tap stages are 4, 6, 9 and 8 with the gates 2, 1, 2 and 3
stages ahead, and the small centre-east region joins its neighbour. Repair keeps 35%
off the slew limit, where the fourth pass kept 15% (commit 135b598). The flow read the
committed tile views, which the views written from the rebuilt tile equal byte for
byte (views-check in rebuild_1).

Clock tree
----------

The trunk and the region taps came out as set::

    [INFO FLW-0978] column 0: 1661 registers after 4 stages, 100 clock gates after 2
    [INFO FLW-0978] column 1: 596 registers after 6 stages, 16 clock gates after 5
    [INFO FLW-0978] column 2: tile pins only
    [INFO FLW-0978] column 3: 337 registers after 8 stages, 19 clock gates after 5
    [INFO FLW-0942] 305 broadcasts to the tiles rebuilt with 1220 repeaters; 14 left as placed (top logic on their buffers)

Repair after the tree met setup and left hold at +11.0 ps with 723 hold buffers. The
stage took 4 min 08 s.

Global route
------------

No overflow (817,606 um, 14.98% of the resources). With the 35% margin, repair on
global-route parasitics found 1,046 slew misses and added 1,539 buffers in 964 nets,
in 18 minutes. Setup met at +2.92 ps (report) and hold at +15.0 ps with 455 more
buffers. Two pins stayed over the limit, ``wire3234/A`` at 206.4 ps and
``wire5428/A`` at 203.8 ps. Both are repair buffers about 130 um apart on a net that
runs past a tile between two channels. The stage took 31 min 22 s.

Route
-----

The detailed router ended clean after eight iterations in 1 h 51 min (2 h 31 min for
the fourth pass), beside the tile's flow on eight more threads::

    violations: 20212, 4431, 3764, 206, 15, 9, 4, 4, 0

The flow's final report reads setup -18.0 ps at SS (TNS -20.0 ps, two endpoints), no
hold miss and five pins over the slew limit (worst ``spine_rep_233_932/A``, 208.5 ps).
The GDS merge then stopped, because the tile's GDS was not written yet (record
rebuild_1).

Sign-off's timing of this database
----------------------------------

``signoff run --only parasitics,slack,electrical,clocks -D views=views`` on the
routed database (run signoff_top_5e, partial, so no sign-off) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (signoff_top_4)
     - Fifth pass (signoff_top_5e)
   * - setup, func, SS
     - +0.44 ps
     - -18.0 ps on 2 of 16,984 endpoints (TNS -20.0 ps)
   * - setup, func, TT / FF
     - met
     - +146.5 ps / +208.7 ps
   * - hold, SS / TT / FF
     - -10.2 / -7.9 / -11.5 ps (``in_data``)
     - +21.8 / +12.7 / +8.4 ps
   * - setup, shift, SS
     - +5.55 ns
     - +5.58 ns
   * - pins over 200 ps at SS
     - 179, worst 243.7 ps
     - 5, worst 208.5 ps
   * - port skew, clk, SS
     - 41.9 ps
     - 20.5 ps (limit 50.9 ps)
   * - clock slew, TT
     - 53.3 ps
     - 39.6 ps (limit 60 ps)

The hold misses from ``in_data`` are gone, as the constraints of commit a71639d
expected. The two setup misses are both on the input writer's data to the SRAM of
``gen_feed[2]`` at the east end, a path of some 500 um whose first three cells are
hold buffers (130 ps) that serve the west SRAM's branch of the same net::

    u_input_writer.write_data[54]$_DFFE_PP_/QN to gen_feed[2].u_input.u_macro/wd_in[54]
    hold11837 (BUFx2) 31.8 ps, hold8941 (BUFx2) 38.9 ps, hold8942 (BUFx2) 61.0 ps

The SRAM's timing view is typical only, so sign-off calls paths that touch it
estimates. The pending row for hold no longer matches a miss and must go, and the
slew row now covers five pins.

ECO trial
---------

``make -f flow/top/top.mk top-eco`` ran on this database with sign-off's SS and FF
extraction (commit db7d915 added setup repair, sizing and buffers only). Before
repair it read the same worst setup slack as sign-off (-18.00 ps). Repair then
gave::

    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 23 buffers in 24 nets.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    worst slack max 6.58
    worst slack min 8.21
    [INFO FLW-0932] 40 cells added or resized

So 40 cells close setup (+6.58 ps) and slew at 15% under the limit on sign-off's
extraction, with hold at +8.2 ps. The incremental route did not finish. The router
skips nets that keep their wires in its first three iterations, but it still visits
every region: its first iteration took 47 min (945 violations), longer than the full
route's first, with the tile's sign-off and views running beside it. We stopped it
in the second iteration, to leave the cores and memory (28 GB) to the checks below.
A second try on an otherwise idle machine, with the same repair, reached half of its
first iteration after 19 min 22 s (484 violations), the same pace, and was stopped
too, so the load was not what made the route slow.
The ECO's database was not written, so it has no sign-off. A bounded route (held
nets made special in a scratch session, only the touched nets routed and spliced
back) is still to be written.

Flat timing
-----------

``make flat-timing`` on the netlist and extraction of run signoff_top_5e, with the
tile views written by the rebuild, gave the array's clock at both corners::

    SS  clk   top:   6584 sinks, latency  418.8 to  515.9 ps, skew  97.2 ps
    SS  clk tiles:  35976 sinks, latency  395.3 to  472.6 ps, skew  77.3 ps
    SS  clk array:  42560 sinks, latency  395.3 to  515.9 ps, skew 120.6 ps
    FF  clk array:  42560 sinks, latency  246.2 to  336.3 ps, skew  90.1 ps

.. list-table::
   :header-rows: 1

   * - Array clock at SS
     - Fourth pass (top_route_4)
     - Fifth pass
   * - tile flops
     - 402.7 to 481.1 ps
     - 395.3 to 472.6 ps
   * - top's sinks
     - 425.8 to 547.4 ps
     - 418.8 to 515.9 ps
   * - array, skew
     - 402.7 to 547.4 ps, 144.8 ps
     - 395.3 to 515.9 ps, 120.6 ps
   * - array at FF, skew
     - 250.6 to 345.4 ps, 94.8 ps
     - 246.2 to 336.3 ps, 90.1 ps

The latency is met at both corners, and the skew is met at FF and missed at SS by
20.6 ps. The latest sink at SS is the clock pin of ``gen_feed[2]``'s SRAM at the east
end, which hangs on a leaf of column 3's region (8 stages); the earliest is a tile
flop of ``u_tile5``. With the new tap stages the top's latest sink came 31.5 ps
earlier than in the fourth pass, and the tiles' flops 7 to 9 ps earlier.

Grouped by instance (``clock_ss.tsv`` of the flat run), the tiles of the two west
columns arrive about 21 ps after those of the two east columns, although every tile
has the same tree::

    u_tile0, u_tile1, u_tile6, u_tile7   mean 449.6 to 450.9 ps, latest 472.6 ps
    u_tile2, u_tile3, u_tile4, u_tile5   mean 427.8 to 430.8 ps, earliest 395.3 ps
    gen_feed[2].u_input SRAM clock pin   515.9 ps
    gen_feed[0].u_input SRAM clock pin   493.5 ps
    u_sequencer                          431.8 to 494.2 ps

So the trunk's west half is slower than its east half. Its buffers stand where the
script put them, mirrored about the centre within 0.3 um, but the router made the west
nets longer than their east mirrors (read from the routed database, and the arrivals
at the buffers' outputs at SS on sign-off's extraction)::

    trunk_half_w   113 um  out 107.1 ps      trunk_half_e    99 um  out 105.7 ps
    trunk_pair_w   168 um  out 155.5 ps      trunk_pair_e   129 um  out 144.1 ps
    trunk_column0  171 um  out 214.1 ps      trunk_column3  106 um  out 188.0 ps
    trunk_column1  108 um  out 211.3 ps      trunk_column2   69 um  out 187.2 ps
    tile clk pins, columns 0 and 1: 220.9 to 222.4 ps; columns 2 and 3: 197.7 to 200.4 ps

The region taps are not the cause, since column 3 carries one and is as fast as
column 2, which has none. The west nets run through the spine's west half, where the
top's own logic lies, and the router gave them detours there. With the halves matched
the tiles' flops would spread over about 56 ps, and the skew would then be set by the
top's latest sinks, the east SRAMs' clock pins, at about 100 ps, the limit itself.
Routing the trunk on fixed tracks before the signal nets (or on its own layer), and an
earlier leaf for those SRAM pins, are the next changes to the tree. Matching the loads of each trunk
level (the region taps on buffers of their own, or a matching load in column 2) is
the next change to the tree.

The models still differ from flat timing on the same 60 checks at SS (worst
-31.62 ps at ``u_tile4/scan_out[0]`` setup) and 30 at FF (worst -26.32 ps), all on
the ``scan_out[0]`` and ``scan_out[2]`` hops. Every other class is within 9.73 ps.

Project checks on this database
-------------------------------

``make project-checks``' steps, run one by one on the routed databases (the tile's
ECO database and the top's ``6_final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tile floorplan and scan (``tile-check``)
     - all passed
   * - tile SLVT share (``tile-vt``)
     - 7.77% of 31,533 cells (limit 28%)
   * - tile clock (``tile-clock``)
     - 235.4 to 295.1 ps at SS, skew 59.8 ps; 135.9 to 171.9 ps at FF, skew 36.0 ps
   * - top floorplan (``top-check``)
     - all passed
   * - top SLVT share (``top-vt``)
     - 1.73% of 41,996 cells (limit 28%)
   * - four-state reset check (``fourstate-netlist``)
     - PASS
   * - shift through the array's four chains (``scan-sim-top``)
     - PASS, chains of 10,635, 10,636, 10,636 and 10,644 flops, 96 bits checked on
       each, none wrong (1,780 s)

Open
----

- The top is not signed off. The two setup misses and five slew pins need the ECO's
  40 cells and a route that fits a working session.
- No full sign-off run was made on this database (drc, lvs, power, ir, gatesim,
  equiv and the rest were not run on it).
