Scan ECO on the released top: the register port's flops on the chains
=====================================================================

Release 1.0 left the 81 flops on ``reg_clk`` off the scan chains. This run adds them
by the scan ECO (``make -f eco/scan.mk scan-eco``) on the released routed top, the
``eco`` variant of a clean rebuild of the release commit 06e4520 in a fresh folder.
That rebuild's top and tile came out as in release 1.0: the top's detailed route left
21,127, 4,787, 3,715, 125 and 0 violations, its ECO stage read +22.71 ps of setup and
+2.44 ps of hold on sign-off's extraction and changed nothing, and the tile's sign-off
passed with the figures of signoff_tile_9.

Edits
-----

``eco/scan_eco.tcl`` ran in 3 min on 14 threads:

.. code-block:: text

   chain 3: 20 flops from u_regport.reg_rdata[0] to u_regport.reg_rdata[14], lockup latch on clknet_3_0__leaf_reg_clk
   chain 0: 21 flops from u_regport.reg_rdata[20] to u_regport.access_addr[3], lockup latch on clknet_3_6__leaf_reg_clk
   chain 1: 20 flops from u_regport.access_wdata[4] to u_regport.access_wdata[6], lockup latch on clknet_3_2__leaf_reg_clk
   chain 2: 20 flops from u_regport.access_addr[5] to u_regport.access_wdata[14], lockup latch on clknet_3_3__leaf_reg_clk
   top segments of 1643, 1644, 1644, 1644 flops now 1664, 1664, 1664, 1664
   new hops before repair: hold 9.7 ps at worst
   new hops after repair: hold 15.0 ps at worst, 22 hold buffers
   111 cells added or swapped, 208 nets to route

The 81 SDFH flops moved 9.9 um at most from their DFFHQN places. Hold repair ran on
placement estimates with every other net held, so the 22 hold buffers sit on new hops
alone. The trial of the same script on the rebuild's ``4_cts`` database gave the same
split and the same 22 buffers.

Route
-----

The whole-die route (``flow/common/eco_route_whole.tcl``, 14 threads) was first
started beside the rebuild's own top sign-off, bench runs and two shift simulations.
The kernel killed it 33 min in, at 24 GB of its own, for want of memory (exit 137).
The rebuild's remaining steps (the release top's sign-off, project checks, flat
timing and hand-off) were then stopped, so that rebuild is not a full ``make
signoff``, and the route ran again from the same hand-over at 20:49. Its first
iteration took 42 min and left 404 violations.

The second route ended clean after five iterations (404, 109, 124, 12 and 0
violations) in 1 h 06 min, at a peak of 29.2 GB. The flow's final report of the
ECO's top then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's top after its ECO stage
     - Scan ECO's top
   * - setup WNS, flow's final report
     - +22.71 ps
     - +22.39 ps
   * - TNS
     - 0
     - 0
   * - slew and capacitance misses
     - 0 and 0
     - 0 and 0

The route reroutes any net that it finds in the way, so the 0.32 ps of setup lost
lies on a path that the ECO did not edit. Whether sign-off reads the same has not
been checked.

Checks
------

The shift simulation (``scan-sim-eco``), its self-test on a cut scan input
(``scan-self-test-eco``) and the four-state check (``fourstate-eco``) ran on the ECO's
hand-over database ``eco_placed.odb``, beside the route, with the rebuilt tile after
its ECO stage. The route changes wires and filler cells only, so these netlists are
the routed top's logic. Each top simulation took 47 min with both clocks driven in
phase.

.. code-block:: text

   top chain lengths: 10656 10656 10656 10664 (longest 0.08% over the shortest)
   top chain 0: 21 flops on reg_clk, positions 10636-10656 of 10656 from scan_in (1644-1664 of the top's own 1664)
   top chain 1: 20 flops on reg_clk, positions 10637-10656 of 10656 from scan_in (1645-1664 of the top's own 1664)
   top chain 2: 20 flops on reg_clk, positions 10637-10656 of 10656 from scan_in (1645-1664 of the top's own 1664)
   top chain 3: 20 flops on reg_clk, positions 10645-10664 of 10664 from scan_in (1645-1664 of the top's own 1664)
   top: SCAN chain 0..3: 96 bits checked, 0 wrong
   top: SCAN reg_clk flops: 81 watched, 0 never changed
   scan top: PASS

   top_cut: SCAN chain 1: length 10656, inverting 0, 96 bits checked, 43 wrong
   top_cut: SCAN reg_clk flops: 81 watched, 10 never changed
   scan self-test: PASS (the length check and the simulation both caught the broken chain)

   netlist: FOURSTATE samples: 1455 on clk, 361 on reg_clk
   fourstate netlist: PASS

The self-test tied the scan input of ``u_regport.access_addr[9]`` (chain 1) low; the
ten flops behind it never changed and chain 1 read 43 of 96 bits wrong. Before the
patch to the bench, the unpatched shift failed every chain by one bit on a trial ECO
database, because it strobed ``scan_out`` at the falling edge at which the lockup
latches open.

The released top's clock trees, read on sign-off's extraction at SS and FF, reach the
``reg_clk`` flops 38.6 to 89.1 ps after the pin and the ``clk`` registers 239.3 ps or
more after it. In shift, the worst hold from ``clk`` into ``reg_clk`` on the released
top was +234.3 ps at FF, on ``u_regport.reg_rdata[0]``'s D pin.

Sign-off
--------

The full sign-off of ``cgra_top-scan`` has not run on the routed ECO top, nor have
flat timing, the IR total and the hand-off. The release 1.0 margins (hold at FF
+2.4 ps, the array's skew at SS 98.9 ps) are therefore not yet shown to hold, and
release 1.1 is not declared. The ECO's hand-over for ``make signoff`` misses
``5_route.sdc``, which the flow's final steps copy: it was copied by hand here, and
``eco/scan.mk`` now copies it.

A partial run on the routed ECO top (``--only frozen,structure,crossings,goals``)
passed structure (the four latches listed), crossings and frozen (outline, pins, pin
order and placement kept, with the register port's flops excepted). Its goals on the
ECO's size passed: 81 cells resized, 67 moved, none removed and 30 added (4 latches,
4 scan-enable buffers and 22 hold buffers), with 267 nets rerouted. The goals on
figures that only a full run measures (hold slack, throughput, die area) could not be
judged there, so that partial run ended SIGNOFF FAIL on them.
