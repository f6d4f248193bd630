Tile ECO 1: port buffers on two scan outputs
============================================

Sign-off of the routed tile (run tile_route_1) failed ``electrical`` on two ports::

    FAIL  electrical   18 of 19 items passed, 336 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[1], scan_out[3]

The flow's port buffering runs before the chains are stitched, while the RTL ties the
scan outputs low, so only some of them got a buffer. The stitch then wired the last
flop of chains 1 and 3 straight to the pin. The ECO stage (``make -C flow tile-eco``,
``flow/tile/eco.tcl``) works on a copy of the routed database as the variant ``eco``:
it removes the fill, puts a BUFx2 beside every output pin whose driver is not a
buffer, legalizes only the new cells, destroys the touched nets' wires, routes
incrementally and refills. The flow's final report and GDS steps then run on the
variant::

    [INFO FLW-0990] scan_out[1]: port buffer eco_port_buffer_scan_out_1_ after g_alu\[0\].u_alu/u_fetch/u_context/g_word\[7\].word\[11\]$_DFF_P_
    [INFO FLW-0990] scan_out[3]: port buffer eco_port_buffer_scan_out_3_ after u_mul/low_carry_q\[2\]$_DFF_P_
    max displacement            0.3 u
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The detailed router assigned tracks to the whole tile again rather than to the two
nets, so the stage took 43 minutes on 4 threads, as long as a full route. Setup in the
flow's report moved from +2.97 to +2.85 ps.

==========================  ==============  ==============
Figure                      tile_route_1    tile_eco_1
==========================  ==============  ==============
ports without a buffer      2               0
router violations           0               0
setup WNS at SS (flow)      +2.97 ps        +2.85 ps
==========================  ==============  ==============

Sign-off reads the ``eco`` variant from now on (``variant`` in the tile's
configuration), and ``make signoff`` runs the stage after the flow. The stitch script
itself still leaves the bare pins, which the stage then buffers.
