Design review
=============

The design review worked concrete cases through the plan and recomputed its budgets.
Each row below is a fault that it showed, with the failing case, its severity, the fix
that the specification now carries (or the reason for none) and the test or run that
covers it. Rows S1 to S5 come from the design review of the revised plan. A row's
status stays open until its covering run passes, and the run records hold the figures.

Every bench case runs twice in sign-off. The bench check runs it on the RTL, and
gatesim runs it again on the synthesized and the final netlist. The tile's run uses
the top's bench, with the tile's netlist in all eight places for gatesim. Both checks
pass in run signoff_tile_5, which gives SIGNOFF PASS, and in run signoff_top_4. The
top's first full pass of sign-off is run signoff_top_7. A row whose cover needs the
top's sign-off stayed open while the top's run failed on other checks, even where the
check that covers it passed.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 22 16 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A complex multiply of packed {Q, I} samples. The multiplier pairs low with low
       and high with high, and every ALU operation works per half, so the real part
       xI wI - xQ wQ and the imaginary part xI wQ + xQ wI cannot be formed.
     - high
     - Operand B can swap its halves in every unit, and the ALU has a PACK operation.
     - bench run ``cmul``
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - R2
     - A three-stage kernel with N = 100 and a pop in stage 1. The spine context pops
       in all 102 kernel iterations, so the prologue consumes sample 0 and the
       epilogue waits for a sample that never arrives.
     - high
     - Every spine-context action carries a stage number and is suppressed when its
       stage is not valid. The top keeps its own stage-valid register.
     - bench run ``stages``
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - R3
     - One feeder with a count of 1 and N = 1. The FIFO holds one sample, under the
       threshold of two, and the feeder has nothing left to fetch, so the stall never
       drops. The last two iterations of any kernel, and any unused feeder, hang the
       same way.
     - high
     - A FIFO raises the stall only while its feeder is enabled and still has
       samples to fetch.
     - bench run ``short``
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - R4
     - ``out_ready`` low with one output buffer full at II = 1. The stall acts three
       edges after the 256th word, and the two writes before it have no buffer. A
       block of 2,192 words also leaves 144 words in a buffer that drains only when
       full.
     - high
     - The stall rises at 254 words while the other buffer has not drained. At a
       kernel's end the filling buffer closes with its word count.
     - bench run ``backpressure``
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - R5
     - A recurrence ``acc = acc + x`` in the rotating file. Its first iteration reads
       an entry left from the previous kernel, and no operation can take a live-in
       instead.
     - medium
     - A first-iteration predicate from the stage-valid register, used by SELFIRST.
     - bench run ``accumulate``
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - R6
     - ``reg_rst_n`` asserted while the core samples a host write to the central
       file. Resetting the held address and data makes the core write a mixed word
       to a mixed address. A core reset alone clears the read data while the
       acknowledge is still on its way.
     - medium
     - The held address, write data and read data have no reset and load only at the
       start of a request. A reset drops only its own request or acknowledge.
     - bench run ``resets``
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - R7
     - A lockup latch at each tile's ``scan_out`` launches on the falling edge. The
       scan-in arcs are timed in ``func`` at 983 MHz, so the hop to the next tile
       misses the 40% port budget by about 150 ps.
     - medium
     - No lockup latch on hops between tiles, which are same-clock paths with hold
       repair. A lockup latch only where a chain passes from ``reg_clk`` to ``clk``
       flops.
     - sign-off slack in ``func`` and ``shift`` at both levels, and the shift
       through every chain of the array (``make scan-sim-top``)
     - closed: on the released seventh pass setup and hold are met at SS, TT and FF
       in both modes (run signoff_top_8: setup +22.7 ps at SS in func, +5.59 ns in
       shift; hold +2.4 ps at FF; earlier in run signoff_top_7). The tile's slack passes in
       both modes (run signoff_tile_5). The shift through all four chains passes on
       the routed databases of both levels (runs top_route_4 and top_route_5). The ``reg_clk`` flops are not
       scan flops, so no chain leaves ``clk`` and the array has no lockup latch.
   * - R8
     - The tile's M6 band in the south third. Its cells are fed by M5 from one side
       only, about 6.6 mV at the far edge against the tile's 7 mV, before rails and
       vias.
     - high
     - The band moves to the middle third, with M5 straps over the whole height and
       M6 straps in the outer thirds.
     - tile sign-off ir (1%), top sign-off ir (2%)
     - closed: the top's ir passes at 1.88% on VDD and 1.78% on VSS fed at the bumps,
       with each tile's current at its pins, in run signoff_top_8, which gives SIGNOFF
       PASS (first in run ir_bumps_1, power and ir only). The tile's drop is 0.50% and
       0.52% (run signoff_tile_9), so the two levels together reach 2.39% of the 3%.
   * - R9
     - A depth-16 kernel with the spine context also in the image. The 32 x 16 unit
       words fill all 256 rows, so the spine context does not fit.
     - medium
     - The spine context is written directly over the register port, and the image
       holds unit words only.
     - bench run ``fulldepth``, a 16-slot kernel from one image fill and
       ``CTX_DEPTH`` = 20 from two
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - R10
     - A spine 30 um tall. About 710 wires cross its busiest cut against about 820
       usable M4 and M6 tracks, before the top's own logic.
     - medium
     - The spine's height comes from a track count at no more than 60% use, at least
       48 um. Both output buffers go to the east end and the image to the west end.
     - top global route with no overflow and a clean detailed route, with the
       router's usage table in the run record (it holds no congestion map)
     - closed: on the 69.12 um spine, with the buses at 45% of the tracks, global
       routing has no overflow at a derate of 0.20 (run top_grt_4) and detailed
       routing ends clean in 2 h 31 min (run top_route_4). The 51.84 um spine did not
       finish detailed routing (runs top_grt_2 and top_route_2).
   * - R11
     - ``clk`` entering at the west edge. About 455 um of wire to the farthest tile
       pin costs 235 to 270 ps against the 245 ps that 595 - 350 leaves.
     - medium
     - ``clk`` enters at the middle of the north edge and runs down the centre
       channel, about 140 ps to the farthest tile pin.
     - the tile's clock script (``make -C flow tile-clock``) and the array's clock in
       ``make flat-timing``
     - closed: on the released seventh pass the array reaches every flop within
       595 ps with skew under 100 ps: 395.1 to 493.9 ps, skew 98.9 ps at SS and
       243.3 to 321.4 ps, skew 78.1 ps at FF, on sign-off's extraction of the
       signed-off top (run flat_timing_5, record release_1_0, run signoff_top_8 SIGNOFF
       PASS). The trunk is routed alone ahead of the signal nets and each SRAM has a
       clock buffer of its own. The fifth pass had 120.6 ps (run top_route_5) and the
       fourth 144.8 ps. The tile's tree is within 350 ps and 80 ps (237.7 to 295.2 ps,
       skew 57.5 ps at SS, release_1_0's project checks).
   * - R12
     - A power density of 4 W/mm2 with feed points every 40 um gives a top drop of
       about 4.3% against 2%. The realistic estimate is about 1.4 W/mm2.
     - low
     - Power is estimated at about 100 mW, the feed pitch is derived from it, and the
       pitch is corrected from the first measured run.
     - top sign-off power and ir figures in the run record
     - closed: power is 100.14 mW with every tile at the busiest tile's 6.170 mW, and
       the drop fed at the 50 um bump lattice is 1.88% against 2% (run signoff_top_8,
       SIGNOFF PASS; 100.07 mW and 1.88% in run signoff_top_7). The array draws about 75 mW with each tile at its own activity
       (estimate, run power_workload_1).
   * - S1
     - A kernel started before the previous kernel's output drained. Both buffers are
       closed and waiting, and the new kernel's output writes over one of them.
     - high
     - The output stall also holds whenever no buffer is free to fill, including from
       a kernel's end until a buffer drains.
     - bench run ``backpressure``
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - S2
     - The top's IR analysis carried no current for the eight tiles, so its drop was
       far too low.
     - high
     - Each tile's own run power is placed at its supply pins in the top's analysis,
       and the analysed total is checked against the array's power.
     - top sign-off ir
     - closed: the top's ir carries every tile at the busiest tile's 6.158 mW and
       passes in run signoff_top_7 (SIGNOFF PASS). Its logs give a total power of
       1.00e-01 W for each rail, against the power check's 100.07 mW in the same run,
       as on the mended third pass (run power_workload_1).
   * - S3
     - The output buffers and the context image were placed rotated by 90 degrees,
       which cannot be built in a FinFET process.
     - high
     - Every SRAM stands unrotated, the spine's ends are sized for the 42 um macro
       height, and the floorplan check rejects any rotation.
     - the top's floorplan check (``make top-check``)
     - closed: passes on the routed top (run top_route_4). It failed once on an SRAM
       turned R90 (run top_place_1), and its self-test in ``make self-tests`` plants an
       M6 obstruction instead. CI places only the tile, so this check runs with the
       top's flow.
   * - S4
     - A stream whose block does not fill a 128-word input half. The half never
       closes, the feeder never reads it, and the array hangs.
     - high
     - Each feeder has its own block length, a half closes at its block's last word,
       and the last block may be partial.
     - bench runs ``streams`` and ``short``
     - closed: passes in run signoff_tile_5, and in the same checks of run
       signoff_top_4
   * - S5
     - Tile timing models against flat timing with 5% OCV. The flat run derates the
       tile's internal clock and data paths, which a plain model leaves out, so the
       two cannot agree within 10 ps.
     - medium
     - The models' arcs are written from the routed tile's own timing tables: setup
       and hold against clock and data slew with the 5% derates on, the latest and
       earliest clock-to-output against clock slew and load without them (the top
       derates those once), and the clock pin's insertion delay.
     - flat-timing comparison (``make flat-timing``)
     - closed: with the views of the port-buffered tile (runs signoff_tile_7 and
       signoff_tile_9), none of the 7,808 checks differs by more than 10 ps at SS
       (worst 9.70 ps) or FF (worst 5.26 ps) on the released top's netlist and
       extraction (run flat_timing_5; 9.86 and 5.45 ps in run flat_timing_3). The earlier views missed on the ``scan_out[0]`` and
       ``scan_out[2]`` hops (60 at SS, 30 at FF, worst -31.6 ps, runs top_route_4 and
       top_route_5), whose pins hung on the chain's last wire inside the tile.
