Top ECO 3: the fifth pass after its ECO stage, and its sign-off (run signoff_top_6)
===================================================================================

The ECO stage with the bounded route (record top_eco_2) and the don't-use list set,
run with ``make -f flow/top/top.mk top-eco`` at commit 0d65f08 on the fifth pass's
routed top (record top_route_5, database of run rebuild_1) and sign-off's extraction
of it. Sign-off then judged the result in full (``signoff run signoff/cgra_top.toml
-D variant=eco -j 8``) with the views of the signed-off tile.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - repair (``eco.tcl``)
     - 4 min
     - -18.00 ps setup and +6.81 ps hold on sign-off's extraction before; 23 slew
       buffers (BUFx2, no delay cells now) and 1 resize, 3 Vt swaps, 13 hold
       buffers; 40 cells and 82 nets changed
   * - route, round 1
     - 40 min (router 37 min 27 s)
     - window 18.2% of the die, 82 nets; 10 violations left after 20 iterations,
       naming 9 held nets, which were released
   * - route, round 2
     - 25 min (router 22 min 29 s)
     - window 19.0%, 91 nets; clean
   * - copy, final report, GDS merge
     - 6 min
     - 91 nets, 4,920.3 um of wire, equal to the scratch route shape by shape;
       the flow's final report: setup +12.01 ps at SS, 9 slew violations (worst
       258.7 ps at ``spine_rep_235_940/A``)

The stage took 76 min in all, beside the tile's ECO stage and the stopped sixth pass.

Sign-off (run signoff_top_6)
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup met: func +12.0 ps at SS (-18.0 ps before the ECO), +149.9 ps at TT,
       +208.0 ps at FF; shift +5.58 ns at SS. Hold met: +25.4 ps at SS, +15.4 ps at
       TT, +8.2 ps at FF. The check fails only because the pending row for the setup
       miss no longer matches a miss; the row is removed
   * - electrical
     - open: 9 pins over 200 ps at SS (worst ``spine_rep_235_940/A`` 258.7 ps) and 2
       at TT (216.6 ps), against 5 at SS (208.5 ps) before. The slew repair put
       BUFx2 cells on spine nets of up to 133 um, judged on wire estimates
       (EST-0027). It now buffers with BUFx6f and larger (commit 65df9a5), not yet
       run
   * - routing
     - fail: 28 corner-spacing violations on M2 to M4, each between a net that the
       bounded route routed and one that it held, and 3 of its nets on M8 and V8,
       above the top's M7. The scratch route had no layer bound (it now keeps to M2
       to M7, commit 29036e6), and its router did not report corner spacing against
       the held special wires. A design-rule check of the merged database that
       releases the nets it names is still to be written
   * - clocks, sdc, constrained, exceptions, corners, parasitics, macros
     - pass
   * - size, design, placement, structure, grid, equiv, crossings
     - pass
   * - bench, coverage, gatesim, power, ir, lvs
     - pass; ir with the bumps as sources
   * - mutants
     - pass
   * - drc
     - fail: 7 M2.S.6 and 20 M3.S.6 corner-to-corner spacing faults in 228 of 1,140
       windows, the same faults as the routing check's; 220,524 markers in 22 rules
       that stock blocks break too are not judged
   * - rtl, levels, goals
     - pass; faults not applicable
   * - record
     - open (pending row)

Verdict: SIGNOFF FAIL, 24 checks passed; failed routing, drc and slack (the last only
for the stale pending row); open electrical and record. The run took 85 min 50 s,
longer than run signoff_top_4, because it shared the machine with the tile's views
and flat timing and with CI.

Next
----

A second ECO round on this database with the slew repair's larger buffers and the
route's layer bound, and a design-rule check of the merged database (the router's
own ``drt::check_drc``) whose named nets go back to the route, before sign-off is run
again.
