Tile route 1: the first routed tile
===================================

The tile went from global route 2 (run tile_grt_2) through detailed routing, fill and
the final report at commit c77716b, on 8 threads. Detailed routing took 45 minutes
and ended clean in the router's own check::

    [INFO DRT-0199]   Number of violations = 9591.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 1415.
    [INFO DRT-0199]   Number of violations = 1032.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report gave setup +2.97 ps at SS and TNS 0, with 4,354 um2 of cells
(67% of the core, against 56% when the outline was sized).

A sign-off run on this database (``signoff run signoff/cgra_tile.toml -j 6``) was
stopped after 30 minutes, once its layout and timing groups had reported, to give the
cores to the top's routing. What it had reported:

===========  ========  ===============================================================
Check        Verdict   Figure
===========  ========  ===============================================================
slack        PASS      func SS setup +3.0 ps, FF hold +6.8 ps; shift SS setup +3.73 ns
lvs          PASS      metal and vias traced to every pin (no device extraction)
electrical   FAIL      ``scan_out[1]`` and ``scan_out[3]`` meet a flop with no buffer
equiv, rtl   PASS      compared with ``scan_en`` = 0
crossings    PASS
routing      PASS
bench        PASS      tested where it stands in the top's bench
coverage     PASS
power        PASS
===========  ========  ===============================================================

The port buffer miss comes from the stitching: a chain whose ``scan_out`` had no port
buffer (the RTL ties the pin low, so the flow buffered some and not others) ends on
the last flop's QN wired to the pin. The ECO stage (run tile_eco_1) puts a buffer
beside each such pin.

The deck's markers in the windows that it had finished show rules beyond those that
stock blocks break: ``GCUT.AUX.1`` (82 markers, at the abutting edges of AO22x1
cells), ``V1.M2.EN.2`` (39), ``M2.A.1`` (31), ``M3.W.1`` and ``M3.A.1`` (10),
``M1.A.1`` (5) and ``M4.W.5`` (2). The M1 to M4 markers are small patches at cell
pins. Their cause was not analysed in this run, and the DRC verdict is taken from the
full run on the ECO database. The VSS drop read 0.36% of the supply.
