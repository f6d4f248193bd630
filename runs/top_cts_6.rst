Top clock trees 5 and 6: the scripted trunk
===========================================

The fourth pass of the top starts from the third pass's placement (``3_place.odb`` of
run top_place_6, unchanged, on the same views and 14 threads) at commit 4009146. It
replaces the tree builder's balancing of the whole clock by a trunk of our own
(``flow/top/clock_trunk.tcl``), moves the clock gates beside their registers, and puts
one repeater per tile column on every broadcast to the tiles
(``flow/top/spine_repeaters.tcl``). The budget is in the specification, section
Clocking.

Trials on the placement
-----------------------

Each trial ran the clock tree step alone on ``3_place.odb`` and measured every sink
with placement parasitics at SS and FF (sign-off's ``clock_arrival`` procedures). The
tile flops are the tile pin's arrival plus the routed tile's own 235.4 to 295.1 ps at
SS (mean 272.2 ps) and 135.9 to 171.9 ps at FF (mean 158.1 ps).

The tile pins on the trunk, with the builder alone on the top's registers from the
pin, gave::

    slow: tile pins 201.1..201.9; tile flops est 436.5..497.1 mean 473.7
       top regs 6577: 465.8..642.9 mean 507.2
    fast: tile pins 127.7..128.4; tile flops est 263.6..300.3 mean 286.2
       top regs 6577: 288.6..423.7 mean 315.4

The trunk held the eight pins within 0.8 ps, but the builder still split the clock
into a tree of the 135 clock gates and one of the 2,594 registers, and balanced the
second against the first with chains of 14 delay buffers; its registers spread over
177 ps. With the registers and gates on taps of their own and the builder told to
build only below them, it first built nothing there::

    [WARNING CTS-0105] Net "clknet_trunk_tap0_2" already has clock buffer trunk_tap0_2. Skipping...

It skips a net driven by a buffer of its own list whose source type is TIMING. The
trunk's buffers now keep the netlist type. One tap at the spine's centre for all the
top's registers then gave trees of uneven depth (12 to 18 levels, 305 to 442 ps at
SS), since two thirds of the registers sit in the west quarter. The taps therefore
went to the column buffers, one pair for each column's region, with a stage count for
each. With four stages everywhere the regions' registers came at 413, 370 and 377 ps
mean at SS, and each stage beside the column buffer adds about 18 ps at SS and 11 ps at
FF.

Clock tree 5 and 6
------------------

Clock tree 5 took 9, 13 and 12 stages in the three regions with registers (the fourth,
two registers, joins its neighbour) and overshot: the top's registers came at 508.3 ps
mean at SS against the tiles' 468.3 ps. Clock tree 6 takes 7, 9 and 9::

    [INFO FLW-0962] 118 clock gates moved beside their registers
    [INFO FLW-0978] column 0: 1660 registers after 7 stages, 100 clock gates after 5
    [INFO FLW-0978] column 1: 599 registers after 9 stages, 16 clock gates after 7
    [INFO FLW-0978] column 2: tile pins only
    [INFO FLW-0978] column 3: 335 registers after 9 stages, 19 clock gates after 7
    [INFO FLW-0964] u_image.u_macro clk on clknet_leaf_18_clknet_trunk_tap0_9, 7.8 um from its buffer
    [INFO FLW-0942] 316 broadcasts to the tiles rebuilt with 1264 repeaters; 3 left as placed (top logic on their buffers)

The context image's SRAM is on a ``clk`` leaf. On ``4_cts.odb`` (placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Third pass (top_cts_4 routed, flat)
     - Clock tree 5
     - Clock tree 6, SS
     - Clock tree 6, FF
   * - tile pins
     - about 243 to 306 ps
     - 194.6 to 197.0 ps
     - 194.6 to 197.0 ps
     - 122.2 to 123.7 ps
   * - tile flops (pin + tile's own tree)
     - 478.6 to 601.5 ps
     - 430.0 to 492.1 ps
     - 430.0 to 492.1 ps (mean 468.3)
     - 258.1 to 295.6 ps (mean 281.2)
   * - top registers
     - 528.4 to 779.8 ps
     - 478.5 to 540.8 ps
     - 410.0 to 497.8 ps (mean 466.3)
     - 251.8 to 297.1 ps (mean 277.3)
   * - SRAM clock pins
     -
     - 510.7 to 568.3 ps
     - 472.9 to 519.4 ps
     - 281.7 to 313.1 ps
   * - array skew
     - 301.2 ps
     - 110.8 ps
     - 87.8 ps
     - 45.3 ps

By region at SS, the registers and the gated registers come at 467 and 467 ps (west),
468 and 448 ps and 463 and 476 ps mean. The two registers of the empty region sit at
410 ps on the neighbouring column's tap, the earliest sinks of the array. The third
pass's figures are from routed flat timing and the new ones from placement, so the
comparison shows the structure, not the final figure.

Setup and hold before and after the repair that follows the tree::

    worst slack max -419.78
    worst slack min -38.16
    [INFO RSZ-0032] Inserted 1599 hold buffers.
    tns max 0.00
    wns max 0.00
    worst slack min 14.29

Clock tree 4 of the third pass stopped at -37.19 ps setup and -103.4 ps hold with 611
hold buffers. This repair met both at its margins (10 ps setup, 15 ps hold, at SS and
FF) with 1,599 hold buffers; which endpoints took them has not been broken down.
