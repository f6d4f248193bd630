Sign-off of the tile 3: the rebuilt tile after its setup ECO
============================================================

``signoff run signoff/cgra_tile.toml -j 4 --record`` on the database of run
tile_route_2 after ECO 2 (port buffers and setup repair). The run was stopped after 16
minutes, once electrical had failed, to repair it; the checks that had reported:

===========  ========  ===============================================================
Check        Verdict   Figure
===========  ========  ===============================================================
slack        PASS      func: setup +5.4 ps at SS, hold +8.6 ps at FF; shift: setup
                       +3.73 ns at SS, hold +8.6 ps at FF
electrical   FAIL      6 pins over the 200 ps slew limit at SS, worst 202.8 ps
                       (``place5885/A``, ``g_alu[1].u_alu/u_select_b/_212_/B2``)
lvs          PASS      metal and vias traced to every pin (no device extraction)
routing      PASS
equiv, rtl   PASS      compared with ``scan_en`` = 0
crossings    PASS
placement,   PASS
grid, size,
structure,
design,
parasitics,
corners
===========  ========  ===============================================================

drc, power, ir, bench, coverage, mutants, gatesim and record had not reported.

The slew misses are new with the rebuild (run tile_route_2); the flow's own check
found none over the limit, on its own extraction. The ECO stage now also repairs slew
on that extraction with 10% kept off the limit, ahead of the reroute, and the tile's
next sign-off is run signoff_tile_4.
