Sign-off of the tile 1: the routed tile after its ECO stage
===========================================================

``signoff run signoff/cgra_tile.toml -j 6`` ran every check on the tile of run
tile_eco_1 (commit 03a4d82, ``eco`` variant), in 40 minutes. Every check passed
except ``record``, which had no row to compare with::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cgra_tile: run once with --record, and commit it
    SIGNOFF FAIL cgra_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

A second run with ``--record`` writes that row (run signoff_tile_2).

===========  ==========================================================================
Check        Figures
===========  ==========================================================================
slack        func: setup +2.9 ps at SS, hold +6.8 ps at FF; shift: setup +3.73 ns at
             SS, hold +6.8 ps at FF; 18,424 endpoints timed, none excepted
clocks       latency 258 ps at SS (mean arrival), skew 54 ps, clock slew 49.6 ps,
             port skew 33 ps
ir           0.36% (2.5 mV) static, supplies ideal at the eight M6 pin shapes of each rail
drc          no marker beyond the rules that stock blocks break (36 of 72 windows;
             14,589 markers in 13 stock rules are not judged)
lvs          metal and vias traced to every pin (the kit has no LVS deck)
power        3.95 mW in the workload, 1.60 mW of it in the clock tree
size         23,996 cells at synthesis, 22,204 logic cells and 31,533 placed cells,
             4,329 um2 of cells (67.2% of the core)
routing      148.9 mm of wire, 315,630 vias, router violations 0
mutants      27 of 30 and 18 of 20 in control (survivors as in run signoff_function_2)
coverage     lines 100%, branches 100%
===========  ==========================================================================

The project's own Vt count on the same database (``make -C flow tile-vt``) gives an
SLVT share of 7.69% of 31,523 cells, against 28%.

The ``equiv`` and ``rtl`` checks compare only with ``scan_en`` = 0 and leave out
the scan outputs, which the flow adds. The chains themselves are checked by the
project's scan shift simulation. ``crossings`` did not search the shift mode, whose
only change is the shift path.

The earlier drop estimate of the top put the tile's budget at 1% of the supply. The
tile uses 0.36%, with the supply taken as ideal at its pins, so the top's own drop to
those pins must stay under 2.64% for the 3% total.

The project's scan shift on this database (``tests/scan/run.py --tile-odb`` on the
``eco`` variant's ``6_final.odb``) traced four chains of 1,124, 1,124, 1,124 and 1,125
flops and shifted 96 bits through each with none wrong, in 80 seconds.

The four-state reset check on netlists (``tests/fourstate/run.sh --netlist-only``)
passed on this tile's netlist inside the top's clock-tree netlist (run top_cts_2), in
4.8 minutes: 32 writes and 4 reads, the stream word taken and the kernel ended, with no
control output unknown after reset.
