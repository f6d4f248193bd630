Tile ECO 3: the tile with ``scan_out`` port buffers after its ECO stage
======================================================================

The ECO stage of the tile's third pass (record tile_route_3, database built from
commit a2a9796, whose stitching puts a BUFx2 at each ``scan_out`` pin). That pass's
ECO stage had stopped twice, on RSZ-0074 and then on DRT-1231 (a pin without access
point on ``spine_q[76]``'s SI, a net that the ECO had not touched). Two routes were
tried here.

Bounded route (commit e5547d5)
------------------------------

The repair on the flow's extraction took setup from -8.56 ps to +5.14 ps: 76 cells
resized, 69 of them swaps to another threshold flavour and 7 sized up; the slew
repair found nothing. The stage then routed the nets of every changed cell, 209 of
them, in a scratch design of 31.8% of the tile with every other net held as special
wires (``flow/common/eco_route.py``):

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - 1
     - 209 nets; 515 violations after the first iteration, 6 after the twentieth;
       2 held nets named and released
   * - 2
     - 211 nets; clean after 20 iterations; 2,717.1 um of wire copied into the
       tile's database, equal to the scratch route shape by shape
   * - rule check (``flow/common/eco_check.sh``, 3 boxes of 2,840 um2 in all)
     - 229 markers after the ECO, 163 before it at the same boxes, 76 at a place,
       layer and type that the database before the ECO does not have: 70 corner
       spacing between a routed net and a held one, 2 metal spacing, 4 end-of-line.
       They name 63 held nets

The router judges metal spacing against the held special wires but no corner
spacing, so every round that releases the named nets routes more nets beside more
held ones. The bounded route was left; the stage now routes over the whole tile.

Route over the whole tile (commits 5a1b4a0 to 30631bb)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Repair
     - Route
   * - 1
     - as above: 76 resized, 67 of them threshold swaps kept in place, 7 sized up
     - 690 violations after the first iteration, 55 after the second; in the third,
       DRT-1231 on ``spine_q[76]$_DFF_P_/SI``. The script took the wires of its net
       ``_274_`` and routed again; stopped, since the pin, not the wire, lacked access
   * - 2
     - threshold swaps only: 76 swaps, setup +5.13 ps on the flow's extraction; no
       cell moved
     - no route planned, but 224 nets had no wires: the incremental global route
       takes the wires of every net of a cell whose master changes inside it. The
       stage stopped on its own check of unrouted nets
   * - 3
     - swaps before the incremental global route starts
     - the global router's callback crashed (signal 11) on the first swap
   * - 4
     - swaps inside the incremental route, the 224 nets routed again
     - 727 violations after the first iteration, 63 after the second; DRT-1231 on
       the same pin in the third, with no cell moved. Fill was in place, where the
       flow routes before fill
   * - 5
     - the route took the fill out first (the working tree that became commit
       3adba9d)
     - 727 after the first iteration, 63 after the second, DRT-1231 on the same pin
       in the third: fill was not the cause

The pin's access points were found when the flow routed the tile, and lost in
every route of the ECO database; the cause was not found. The swaps need no route
at all, so the stage now applies them outside any router when they are the ECO's
only change (``flow/common/eco_swaps.py``, commit 3adba9d).

Threshold swaps on the routed tile (commit 3adba9d)
---------------------------------------------------

``make -C flow tile-eco``: 76 swaps give +5.13 ps setup on the flow's extraction;
``eco_swaps.py`` applied them to the routed database, and every one of the 31,527
routed nets kept its wires. The flow's final report: setup +5.13 ps, TNS 0, hold
+2.82 ps, no slew violation. 25 min in all.

Sign-off (run signoff_tile_7)
-----------------------------

``signoff run signoff/cgra_tile.toml -j 8 --record`` at commit 3adba9d:
``SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record`` in 24 min, with the lock compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_tile_5/6 (earlier tile)
     - signoff_tile_7 (this tile)
   * - setup, func at SS
     - +5.43 ps
     - +5.13 ps (``spine_q[246]`` to ``west_out[3]``); +203.7 ps TT, +247.7 ps FF
   * - hold
     - +8.65 ps
     - +5.63 ps at FF, +14.6 ps at SS
   * - shift setup at SS
     - +3.73 ns
     - +3.72 ns
   * - worst slew
     - within 200 ps
     - 188.5 ps at SS
   * - drc, lvs, routing
     - pass
     - pass: 0 beyond the stock rules, 0 shorts and opens, 0 router violations
   * - ir
     - 0.49% VDD, 0.52% VSS
     - 0.50% VDD, 0.52% VSS
   * - clock at SS
     - 235.4 to 295.1 ps
     - port registers' mean 261.8 ps, port skew 30.9 ps (limit 50.9); clock slew
       49.9 ps at TT
   * - power at the workload (TT)
     - 6.158 mW
     - 6.170 mW

Views and flat timing
---------------------

``make views`` wrote the abstract and the Liberty at SS, TT and FF from this tile's
final database, one corner a session, and they were copied into ``views/`` as
``make views-update`` does. Flat timing of the signed-off top (run signoff_top_7's
netlist and extraction) with this tile's netlist and extraction in each tile's
place, against the top timed on these views: 0 of 7,808 tile-boundary checks over
10 ps at SS (worst +9.86 ps, hold at ``u_tile2/west_in[0]``) and at FF (worst
+5.45 ps); the 16 insertion delays within 10 ps. The array's clock: 398.4 to 516.5 ps
at SS (skew 118.1 ps, latest the clock pin of gen_feed[2]'s SRAM) and 247.6 to
336.4 ps at FF (skew 88.9 ps).

The signed-off top (run signoff_top_7) was built on the earlier views and holds the
earlier tile's GDS; a top built on these views has not been run.
