Tile route 2 and ECO 2: the tile rebuilt from RTL
=================================================

The build folder did not survive between sessions, so the tile was rebuilt from RTL to
GDS with ``make -C flow tile-final NUM_CORES=8`` at commit 494efd9. Its flow files are
those of run tile_route_1 (commit c77716b); only the ECO stage came later.

The rebuild
-----------

The clock tree and its hold repair came out as in run tile_grt_2 (4,995 hold buffers),
but global routing differed slightly (199,620 um of wire against 199,585 um), and so
did every stage after it. Detailed routing took 43 min 30 s on 8 threads and ended
clean::

    [INFO DRT-0199]   Number of violations = 9354.    (iteration 0)
    ...
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report closed at -7.06 ps at SS (``spine_q[3]`` to ``west_out[20]``)
where run tile_route_1 had +2.97 ps, with hold +6.65 ps at FF. The flow does not
repeat the earlier run exactly, so the views committed in ``views/`` (from run
tile_eco_1) are not those of this tile; see below.

ECO 2: setup repair
-------------------

The ECO stage (``make -C flow tile-eco``, ``flow/tile/eco.tcl``) now also repairs
setup on the routed database, against the final report's own extraction read as SPEF,
with a 5 ps margin. It only sizes cells and adds buffers: pin swaps, clones and buffer
removal rewire nets of cells whose master stays, which the reroute would not pick up.
Every new or resized cell is legalized with the rest locked, and the nets on its pins
are rerouted::

    worst slack max -7.06
    [INFO RSZ-0051] Resized 63 instances: 2 up, 0 up match, 0 down, 61 VT
    worst slack max 5.46
    [INFO FLW-0992] 65 cells added or resized

(the two others are the port buffers on ``scan_out[1]`` and ``scan_out[3]``, as in
run tile_eco_1). A first version extracted the parasitics again inside the ECO
session; its detailed routing then reported 923,725 violations and crashed on the
clock net (``checkConnectivity break, net clk``). Reading the final report's SPEF
instead, the router ended clean, and sign-off of that database (run signoff_tile_3)
found six pins 2.8 ps over the slew limit.

The stage now repairs slew on the same extraction after setup, with 10% kept off the
limit::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO FLW-0992] 68 cells added or resized

Its detailed routing took 25 minutes on 4 threads and ended clean::

    [INFO DRT-0199]   Number of violations = 676.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report on this ECO database: setup +5.43 ps at SS, TNS 0, hold
+6.65 ps at FF. Its sign-off is run signoff_tile_4.
