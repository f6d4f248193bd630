Sign-off of the tile 4: SIGNOFF PASS on the rebuilt tile
========================================================

``signoff run signoff/cgra_tile.toml -j 12 --record`` on the rebuilt tile after its ECO
stage with setup and slew repair (run tile_route_2), at commit 5889593. It took 18
minutes and passed::

    SIGNOFF PASS cgra_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

    figures: bench_cycles_per_iteration=8 synth_cells=23996 die_area_um2=6852.8 core_area_um2=6477.7
    cell_area_um2=4330.1 wire_length_um=1.4908e+05 power_mw=3.9582 period_ns=1.0172
    setup_slack_ns=0.00543 hold_slack_ns=0.008649 timed_endpoints=18424 exceptions=2
    excepted_endpoints=0

===========  ==============================================================================
Check        Figure
===========  ==============================================================================
slack        func: setup +5.4 ps at SS, hold +8.6 ps at FF; shift: setup +3.73 ns at SS,
             hold +8.6 ps at FF
electrical   no pin over the 200 ps slew limit (run signoff_tile_3 had six, at 202.8 ps)
drc          0 markers beyond the stock rules (deck on 36 of 72 windows; 13,963 markers in
             13 rules that stock blocks break too, not judged)
lvs          metal and vias traced to every pin (the kit has no LVS deck)
ir           0.37% on VDD (2.56 mV), 0.36% on VSS, ideal supplies at the 8 M6 pin shapes
             of each rail
clocks       port skew 32.5 ps at SS (at most 50.9 ps); clock slew 47.9 ps at TT (at most
             60 ps)
power        3.96 mW in the workload
mutants      passes; survivor 4 as before (``rtl/cgra_mul_tree.sv`` line 37)
===========  ==============================================================================

``--record`` rewrote the tile's rows of ``runs/signoff.csv`` with these figures.

The project's own checks on the same database (``make -C flow tile-vt``,
``tile-clock ROUTED=1`` and ``tile-check``):

    SLVT share 7.77% of 31533 cells (limit 28%)
    clk slow   4497 sinks  latency  235.4 to  295.1 ps (mean  272.2)  skew  59.8 ps
    clk fast   4497 sinks  latency  135.9 to  171.9 ps (mean  158.1)  skew  36.0 ps
    clock tree within 350 ps latency and 80 ps skew
    pass  four chains of about equal length (1124, 1124, 1124, 1125)
    check_floorplan: all passed

The views written from this database (``make views``, one corner a session) give the
tile's insertion delay as 191.8 ps (min) and 264.3 ps (max) at SS, and are committed
in ``views/``.
