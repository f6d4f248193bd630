Top route 1: the first routed top
=================================

The top went on from global route (run top_cts_2) through detailed routing, fill,
the final report and the GDS merge, at commit ced9b77 with the tile's clock-tree
views, on 6 threads. Detailed routing took 2 h 44 min and 24 GB, and ended clean in
the router's own check::

    [INFO DRT-0199]   Number of violations = 18049.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 3952.
    [INFO DRT-0199]   Number of violations = 3340.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

The flow's own drop analysis in the final report stopped the step without a message
after the VDD grid's connectivity check. The drop analysis is now left to sign-off
(``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty in the top's settings), and the
step was run again. The GDS merge took the routed tile's GDS from its ECO variant.

The flow's final report (its own extraction, both corners in one session)::

    tns max -587.42
    wns max -49.22
    u_tile4/test_mode                     200.00 1835.73 -1635.73 (VIOLATED)

Two causes stand out. The worst path is a crossing from ``reg_clk`` to ``clk``
(``u_regport.access_addr`` to ``u_control.spine_read``), which the constraints bound
to one core period without clock latency. It misses by 49 ps over long wires and three
hold buffers that it shares with paths inside ``clk``. Second, ``test_mode`` reaches
the eight tiles unbuffered, since the flow holds it by case analysis and repair takes
it as a constant, so its slew reaches 1.8 ns at the tiles' pins. Both call for an ECO
on the routed top (a buffer tree on ``test_mode``, and setup repair on the crossing),
which was not run in this pass.

The sign-off run on this database is recorded in run signoff_top_1.
