Tile route 3: a port buffer at each scan_out pin (ECO stage not finished)
==========================================================================

The tile's third routed pass, from commit a2a9796, adds a BUFx2 at each ``scan_out``
pin when the chains are stitched (``flow/tile/scan_stitch.tcl``). Without it the pin
hung on the chain's last flop wherever the chain ended, up to 100 um away, and flat
timing read the ``scan_out[0]`` and ``scan_out[2]`` hops about 31 ps away from the
tile's Liberty tables (60 of 7,808 checks over 10 ps at SS, record top_route_5). With
the buffer the long wire stays inside the tile, where repair can buffer it and the
tables see it.

Flow
----

``make build/signoff_steps/signoff-tile build/signoff_steps/views`` in a clean clone, at
nice 10, beside the top's sixth pass and the fifth pass's ECO (records top_route_6 and
top_eco_2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 7 min
     - chains of 1,124, 1,124, 1,124 and 1,125 flops; the floorplan check
       (``make -C flow tile-check`` on the global placement) passes, chains from
       ``scan_in[k]`` to ``scan_out[k]`` included
   * - clock tree
     - 22 min 31 s
     -
   * - global route
     - 34 min 24 s
     -
   * - detailed route
     - 1 h 27 min 32 s
     - 9,497 violations after the first iteration (9,354 in run rebuild_1), then
       1,353, 1,197, 41, 3, 3 and 0
   * - final report
     - 16 min 7 s
     - setup -8.56 ps at SS (-7.06 ps in rebuild_1); the flow as a whole took
       10,575 s
   * - ECO stage, first start
     - 392 s
     - stopped: slew repair could not build a net's tree from its loaded global
       route (RSZ-0074, ``net3818``, 2 of 11 pins). It now works on placement
       estimates (commit 0d65f08), and sets the don't-use list (record top_eco_2).
   * - ECO stage, second start
     - 4,782 s
     - setup repair +5.14 ps (76 cells resized, 69 of them in Vt), slew repair,
       74 cells changed; the detailed route stopped in its third iteration with
       DRT-1231: ``spine_q[76]$_DFF_P_/SI`` has no access point, a pin of a net
       the ECO had not touched

No ECO database, sign-off run or committed views come from this pass. The committed
views are still those of the signed-off tile (record rebuild_1).

Views from the pass's final database
------------------------------------

To measure the port buffers before the ECO stage is mended, views were written from
this pass's final database before its ECO stage (``make views
VIEWS_FROM=build/flow_tile/results/asap7/cgra_tile/base``, 25 min), and flat timing
compared them on the fifth pass's top (``make flat-timing`` with that top's sign-off
netlist and extraction from ``signoff run --only parasitics``), whose tile pins are
the same.

.. list-table::
   :header-rows: 1

   * - Class (model - flat)
     - SS, this pass
     - FF, this pass
     - SS, fifth pass with the signed-off tile (top_route_5)
   * - input setup, 3,064
     - -8.32 ps worst, 0 over
     - -3.76 ps, 0 over
     - within 9.73 ps, 0 over
   * - input hold, 3,064
     - +9.86 ps, 0 over
     - +5.45 ps, 0 over
     - 0 over
   * - output setup and hold, 776 each
     - -8.32 and +9.86 ps, 0 over
     - -3.76 and +5.45 ps, 0 over
     - 0 over
   * - scan setup and hold, 64 each
     - +2.16 and +3.29 ps, 0 over
     - +1.33 and +1.79 ps, 0 over
     - -31.62 and +31.34 ps, 30 and 30 over
   * - all checks over 10 ps
     - 0 of 7,808
     - 0 of 7,808
     - 60 of 7,808 (30 at FF)

The scan_out hops now agree within 3.3 ps. The worst check of any class is 9.86 ps,
a hold check from ``east_out[0]`` to the next tile's ``west_in[0]``, which leaves
0.14 ps to the 10 ps target. These views come from a database before the ECO stage
that the tile's sign-off judges, so the figure is to be taken again on the signed-off
tile.

The same run gives the array's clock with this tile on the fifth pass's top: 398.5 to
516.5 ps at SS (skew 118.0 ps; the tiles' flops 398.5 to 472.1 ps) and 247.6 to
336.4 ps at FF (skew 88.9 ps). The latest sink is still ``gen_feed[2]``'s SRAM.

Next
----

The tile's ECO route is to be bounded as the top's is (record top_eco_2), which
holds every untouched net as fixed wires and so never asks the router for access to
their pins; ``signoff help closing`` reports the same DRT-1231 on an ECO route, cured
by removing those nets' wires as well.
