Top ECO 4: the fifth pass after its ECO stage, routed over the whole die, and its sign-off (run signoff_top_7)
==============================================================================================================

The ECO stage on the fifth pass's routed top (record top_route_5, database of run
rebuild_1) with sign-off's extraction of it, after the ECO database of record
top_eco_3 had failed sign-off on slew and on 28 corner-spacing faults of its bounded
route (run signoff_top_6). The repair ran ``flow/top/eco.tcl`` as at commit e5547d5
(the don't-use list set, slew buffers BUFx6f and larger), and the route
``eco_route_whole.tcl`` of commit 36dcc3d, which routes over the whole die instead
of the bounded route. Sign-off then judged the result in full
(``signoff run signoff/cgra_top.toml -D variant=eco -j 8 --record``) with the views
of the signed-off tile.

Why the bounded route was left for the top
------------------------------------------

The bounded route holds every other net as special wires. Its router judges metal
spacing against them but reported no corner spacing, and sign-off found 28
corner-to-corner faults between the nets that it routed and the nets that it held.
The router's own rule check (``drt::check_drc``) of the merged database finds them:

.. list-table::
   :header-rows: 1

   * - Check of run top_eco_3's databases
     - Time and memory
     - Result
   * - west third of the die (0 to 200 um), after the ECO and before it
     - 235 s and 226 s on 8 threads
     - 458 markers after, 424 before, 34 at a place, layer and type that the
       database before the ECO does not have: 25 corner spacing (the 25 of sign-off's
       28 faults that lie in this third), 7 end-of-line keep-out, 1 end-of-line
       spacing and 1 minimum width
   * - 441 um2 box, after the ECO
     - 24 s, 2.3 GB
     - 14 markers, one of them a sign-off fault
   * - 1,600 um2 box, after the ECO
     - 52 s, 4.9 GB
     - 18 markers
   * - 32 row boxes in one session
     - killed at 30 GB by the sixteenth box
     - each call loads the whole design again and keeps it
   * - union of the row boxes (67,000 um2) in one call
     - stopped at 30 GB
     -
   * - a 100 um column (6,700 um2) beside the route
     - killed for memory at 17 GB
     -

The check takes some 2 GB for every 1,000 um2 of box on the top, and the changed
nets' guides span some 46,000 um2 in 100 um columns, so a round of checks before and
after the ECO needs some 40 sessions of a few GB each. The route that the check would
feed needs a round of 25 to 40 minutes for each set of released nets, and released
nets may meet new held nets. The top's route therefore runs over the whole die,
where every net is a routed net that the router judges and may move. The bounded
route and its check stay for the tile (record tile_eco_3), whose boxes are small.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - repair (``eco.tcl``)
     - 3 min
     - -18.00 ps setup and +6.81 ps hold on sign-off's extraction before, +6.58 ps
       and +8.21 ps after; 23 slew buffers, now BUFx6f (21 LVT, 2 RVT), and 1
       resize; 3 threshold swaps; 13 hold buffers (BUFx2); 40 cells and 82 nets
       changed
   * - bounded route, round 1
     - stopped at 25 min
     - 82 nets in a window of 18.3% of the die, 340 violations after the first
       iteration; stopped in the second when the rule check proved too large for
       the top (above)
   * - route over the whole die (``eco_route_whole.tcl``, 14 threads)
     - 1 h 38 min
     - pin access 4 min; violations 887 after the first iteration (53 min), 47
       after the second (42 min), 33, then 0 after the fourth. No pin without access
       point. The script file was moved while the route ran, and the session,
       reading on from the new file, stopped on an unknown command after writing
       ``6_1_fill.odb``: every net routed, none open (checked on the database),
       and the final steps were run by hand with the stage's own arguments
   * - final report, GDS merge
     - 7 min
     - the flow's final report: setup +10.61 ps, TNS 0, no slew violation

Sign-off (run signoff_top_7)
----------------------------

``SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record`` in 76 min, beside the tile's ECO stage. The pending rows for slew,
routing, drc and the record were taken out before the run, since the ECO's changes
were meant to clear them; a stale row would have failed its check.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_top_6 (record top_eco_3)
     - signoff_top_7 (this record)
   * - setup, func
     - +12.0 ps SS, +149.9 ps TT, +208.0 ps FF
     - +10.6 ps SS (``u_input_writer.write_data[54]`` to gen_feed[2]'s SRAM
       ``wd_in[54]``), +147.5 ps TT, +208.7 ps FF
   * - hold, func
     - +25.4 ps SS, +15.4 ps TT, +8.2 ps FF
     - +25.4 ps SS, +15.4 ps TT, +8.4 ps FF
   * - shift
     - setup +5.58 ns at SS
     - setup +5.58 ns at SS, hold as func
   * - electrical
     - open: 9 slew pins over 200 ps at SS (worst 258.7 ps), 2 at TT
     - pass: worst slew 171.9 ps at SS (``in_ready``), 166.5 ps at FF and 162.3 ps
       at TT on clock leaf buffers; no capacitance or fanout over
   * - routing
     - fail: 28 corner-spacing faults, 3 nets on M8 and V8
     - pass: 0 router violations, no net above M7, 42,961 nets, 740,720 um of wire
   * - drc
     - fail: 27 corner-to-corner faults
     - pass: 0 in 258 rules (220,561 markers in the rules that stock blocks break
       too, not judged)
   * - lvs
     - pass
     - pass: 0 shorts, 0 of 42,963 nets open
   * - ir, bumps as sources
     - 1.88% VDD, 1.79% VSS
     - 1.88% VDD (13.1 mV at gen_feed[1]'s SRAM), 1.79% VSS
   * - power at the workload (TT)
     - 100.07 mW
     - 100.07 mW, each tile at 6.158 mW
   * - clocks
     - pass
     - pass: port skew 21.6 ps at SS (limit 50.9), clock slew 39.6 ps at TT
       (limit 60)
   * - record
     - open (pending row)
     - written: 17 figures in ``runs/signoff.csv``
   * - all others
     - pass
     - pass (lock, size, placement, design, structure, grid, crossings, equiv,
       bench, macros, parasitics, corners, exceptions, constrained, sdc, coverage,
       gatesim, mutants, rtl, levels, goals)

The top is signed off on this database. What it rests on: the tile views committed
in ``views/`` (the signed-off tile of records tile_route_2 and rebuild_1, before the
``scan_out`` port buffers), and a database made partly by hand, since the final
steps after the route were run without make. ``make signoff`` from a clean checkout
has not yet reproduced it.
