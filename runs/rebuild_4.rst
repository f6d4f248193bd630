Rebuild 4: the new top's first sign-off
======================================

``make signoff-resume`` at commit 62a3a4d, in the clone of record rebuild_3, from
23:58. The tile's steps of rebuild_3 kept their stamps (their inputs are unchanged
since de3bccb), and every top step was cleared with its results, so the top was
built again from synthesis with the cell move of commit ea55b2f. This is a working
run, not a clean rebuild.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - top-final
     - 5,971 s
     - ended; detailed route 50 min 18 s at a peak of 27.6 GB, 0 violations; fill passed
   * - top-gds, top-parasitics
     - 28 s, 152 s
     - the extraction step failed its parasitics check (below) but wrote the SPEF
   * - top-eco
     - 2,148 s
     - ended (below)
   * - signoff-top (12 jobs), project-checks beside it
     - 1,343 s
     - SIGNOFF FAIL (below). The project checks had passed the floorplan, Vt and
       tile clock checks and counted the chains (10,681, 10,680, 10,680 and 10,688
       flops, 81 on ``reg_clk`` at their ends) when the next run cleared their
       databases, so they have no verdict
   * - flat-timing, ir-total, handoff, handoff-retime
     - 131 s, 1 s, 3 s, 105 s
     - flat timing failed at SS (below); the IR total passed (2.390%); the re-timing
       stopped on the open trunk nets

The trunk step moved the same 10 cells as in rebuild_3. The ECO stage read 7 slew
misses on sign-off's extraction and put in 29 slew buffers, swapped 2 cells' Vt for
setup and put in 7 hold buffers (8 hold misses, the worst -23.4 ps at
``u_output.u_queue.count[0]``), then routed 77 nets over the whole die to 0
violations.

Sign-off
--------

25 checks passed, drc, LVS's other items, ir, levels and goals among them. Setup at
SS +5.22 ps, hold at FF +8.16 ps, power 100.21 mW, 31,280 cells at synthesis. It
failed five checks::

    FAIL  parasitics   2 of 43901 loaded nets have no or partial parasitics: clknet_trunk_half_w, clknet_trunk_pair_w
    FAIL  electrical   slew/func/SS: 6 pins over; worst wire3276/A 0.2611 ns, wire10628/A 0.2577 ns (at most 0.2)
    FAIL  lvs          1 short (_04863_, _06559_, clknet_trunk_half_w, a filler); 2 opens: clknet_trunk_half_w, clknet_trunk_pair_w
    FAIL  routing      the same opens and shorts
    FAIL  record       6 of 19 figures moved: synth_cells, cell_area_um2, wire_length_um,
                       exceptions, excepted_endpoints, max_delays_ns (the new RTL and constraints)

Causes
------

*Trunk.* The cell move of ea55b2f ran ``detailed_placement`` with the trunk's buffers
left PLACED. A blockage over a stub of ``clknet_trunk_pair_w`` covered the buffer
``trunk_pair_w``, and the placer moved it 0.378 um, off the ends of its held wires.
Commit 668ae63 moves the cells in a step of its own (``TRUNK_STEP=clear``) with every
cell on a trunk net held FIRM, and fails if a trunk cell moved. Its first trial left
``spine_rep_212_850`` under another stub, which its own check caught; commit e6ffb9f
blocks every trunk shape on M1 to M3. On rebuild_3's held global route it moved the
same 10 cells, 8.4 um in all, with the trunk's 21 cells in place.

*Slew.* The pins over 200 ps are inputs of the flow's long-wire buffers at the far
end of two-pin nets between two channels of the north row, for example ``wire9836``
at x = 282.8 um to ``wire3276`` at x = 403.0 um. Read in the next run's database,
which routes them alike, each runs 120 um on M2 at y = 187.6 to 187.8 um, inside the
0.5 um strip along the north tiles' outer edge (y = 187.444 to 187.944 um) that the
tile cover leaves open for pins, though that edge has none, and 10 to 12 um on M3 in
the channels. No buffer can stand over a tile, and the ECO's ``repair_design``, which
judges its buffers without wire parasitics (EST-0027), did not mend them. Commit
1a75e59 closes the cover on M1 to M6 from that edge to the die's edge over each
tile.

*Flat timing.* At SS the models agreed with flat timing at all 7,808 checks (worst
+9.65 ps), but the array's clock read 369.3 to 480.6 ps, skew 111.3 ps, against
100 ps; the earliest sinks are ``u_control`` registers in the west of the spine, fed
behind the open trunk nets, which had no parasitics. With the trunk whole, record
rebuild_5 reads 76.5 ps at SS. At TT: 0 of 7,808 over 10 ps
(worst +7.03 ps), clock 275.6 to 372.3 ps, skew 96.7 ps. The FF comparison did not
start, because make stopped at the SS failure; commit d882566 runs the corners with
``-k``.
