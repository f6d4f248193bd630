Sign-off of the tile 5: power at the workload's steady window
=============================================================

The tile's sign-off configuration now takes its power where the array works hardest:
the bench's instance is ``u_tile2``, the busiest tile in the top's workload (record
power_workload_1), and both levels count activity over the workload's steady window
(the bench's 512-iteration throughput window) rather than over the whole run. The
database is the signed-off one of run signoff_tile_4 (rebuild at commit 5889593),
unchanged. Run at configuration commit 8c3924c, ``-j 4`` beside the top's detailed
route, with ``--record``; it took 107 minutes::

    PASS  power        3 of 3 items passed, 4267 s
            note: activity is counted from 14037.1 to 18202.8 ns of the run's 18601.4
    PASS  ir           2 of 2 items passed, 5235 s
    SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_tile_4 (u_tile0, whole run)
     - signoff_tile_5 (u_tile2, steady window)
   * - power at TT
     - 3.958 mW
     - 6.158 mW
   * - IR drop, VDD / VSS
     - 0.37% / 0.36%
     - 0.49% / 0.52% (3.61 mV at a unit clock buffer)
   * - setup, hold (func)
     - +5.4 ps SS, +8.6 ps FF
     - the same
   * - drc windows
     - 36 of 72
     - 36 of 72, 0 beyond the stock rules

The top counts every tile copy at this run's power, so its analysis now carries the
busiest tile's current eight times (an upper bound, since tiles 4 to 7 switch at a
sixth of it in the workload).
