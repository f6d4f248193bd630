Sign-off of the tile 2: recorded
================================

``signoff run signoff/cgra_tile.toml --record -j 4`` ran every check again on the same
database as run signoff_tile_1 (the ``eco`` variant of commit 03a4d82) and wrote the
tile's main figures to ``runs/signoff.csv``, which later runs compare within 2%::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cgra_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures equal those of run signoff_tile_1: setup +2.854 ps at SS and hold
+6.754 ps at FF in func, 4,329.3 um2 of cells, 148.9 mm of wire, 3.95 mW in the
workload, 0.36% drop. The mutant draw caught 27 of 30 and 18 of 20 in control, with
the same survivors. The run took 68 minutes on 4 jobs beside the top's routing and
sign-off.
