Top placement 5 and clock tree 3: the second pass
=================================================

The second pass of the top was started from synthesis on the routed tile's views
committed in ``views/`` (written from the tile's ECO database of run tile_eco_1), on 7
threads, with the fixes that run signoff_top_1 called for. This record covers
placement (run top_place_5) and three clock-tree runs (top_cts_3a to 3c); the last is
the one the pass goes on from.

Placement 5
-----------

``test_mode`` is now a live net in the flow, as ``scan_en`` is, with its paths false;
sign-off still holds both by case analysis. Repair keeps 15% off the slew limit
(``SLEW_MARGIN``). After placement it buffered 1,352 nets::

    [INFO RSZ-0034] Found 1420 slew violations.
    [INFO RSZ-0035] Found 28 fanout violations.
    [INFO RSZ-0038] Inserted 5557 buffers in 1352 nets.

The top's scan segments are now stitched out and back from the west edge, where both
``u_tile7`` and the scan ports sit: the top's scan flops are split into four bands of
equal count by y, and each band is walked east along one half and back west along the
other. The first and last hops of the four segments (``u_tile7`` pin to first flop,
last flop to port) fell from up to 532 and 571 um to::

    [INFO FLW-0975] top scan segments of 1643, 1644, 1644, 1644 flops stitched after
    u_tile7; first and last hops 38/15, 47/5, 45/33, 51/55 um

Setup after detailed placement, ideal clocks, was -76.7 ps WNS and -1.31 ns TNS at SS
(placement 4: -17.3 ps), worst on ``u_output.fill_words`` to
``u_sequencer.slot_select`` across the spine. The repair after the tree closed it
(below).

Clock tree 3a: hold repair out of buffers
-----------------------------------------

With the hold margin raised to 20 ps, the repair after the tree stopped::

    [INFO RSZ-0046] Found 6386 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9221 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Nearly every miss was a scan input: the band walk, like the x strips before it, puts
neighbours on different leaves of the tree and on different clock gates, and each such
hop carries the skew between the two leaves and the derate of the clock paths below
their common point. The repair also sat for 740 rounds on one SI pin
(``gen_feed[3].u_feeder.u_fifo.read_ptr[0]``) fed from a flop behind a FIFO's clock
gate.

Clock tree 3b: segments reordered by clock leaf
-----------------------------------------------

After the tree, each segment now keeps its flops, its first and its last, and the
flops in between are grouped by the net at their clock pin, the groups in the order
of the walk (``flow/top/scan_reorder.tcl``, before the repair)::

    [INFO FLW-0987] scan segments reordered by clock net (0: 1643 flops, hops between
    clock nets 1226 -> 218; 1: 1644 flops, hops between clock nets 1342 -> 273;
    2: 1644 flops, ... 1020 -> 168; 3: 1644 flops, ... 817 -> 123)

Hold then needed 2,791 buffers at a 15 ps margin (1,545 endpoints, worst -80.7 ps
before repair). Setup met with the 10 ps margin (WNS and TNS 0).

The tree itself, read at every clock pin with placement parasitics (SS, an ad hoc
query on ``4_cts.odb``), had leaves that span a tile or an SRAM: one leaf drove two
tiles' clock pins 112 um apart (slew 162 and 168 ps), another ten feeder flops over
137 um (111 ps). The clock pins' limit in sign-off is 60 ps.

Clock tree 3c: far leaf sinks buffered
--------------------------------------

``flow/top/clock_split.tcl`` gives each group of sinks more than 30 um from their leaf
buffer a buffer of its own, at the group's centre. A first version also did this on
the tree's inner nets and delayed whole subtrees by about 50 ps; it now touches leaves
only::

    [INFO FLW-0991] 21 buffers for far sinks of 17 of 157 leaves

Clock arrival at SS, placement parasitics, after the repair:

==============  =====  ==============  ==========  ===============
Sinks           Count  Latency (ps)    Mean (ps)   Slew max (ps)
==============  =====  ==============  ==========  ===============
tile clk pins       8  291 to 338        316          25
clk flops        6577  563 to 720        608          66
clock gates       135  463 to 553        519          50
reg_clk flops      83   83 to 96          89          41
==============  =====  ==============  ==========  ===============

Of the clk flops, 1% arrive before 568 ps and 1% after 648 ps; the latest are 24
feeder flops near 708 ps and one loader flop at 720 ps. 17 flops still read over 60 ps
of slew in this estimate (66 ps at most), on two leaves beside the SRAMs. The output
queue's registers arrive 563 to 613 ps (mean 584 ps) against a mean of 608 ps over all
clk flops, so at most 45 ps ahead.

After the repair::

    [INFO RSZ-0032] Inserted 2811 hold buffers.
    tns max 0.00
    wns max 0.00
    worst slack min 14.18

against 6,576 hold buffers in the first pass (run top_cts_2).

Scan shift on this database
---------------------------

``make scan-sim-top`` with ``TOP_ODB`` set to this run's ``4_cts.odb`` and
``TILE_ODB`` to the signed-off tile (run signoff_tile_4) traced the four chains of the
whole array through the reordered segments and shifted through them::

    top chain 3: 10644 flops (8 tiles and 1644 of the top's own), 0 lockup latches, 184 buffers or inverters, not inverting
    top: SCAN chain 3: length 10644, inverting 0, 96 bits checked, 0 wrong
    top: SCAN PASS
    scan top: PASS (build/flow_top/results/asap7/cgra_top/base/4_cts.odb, 1705 s)

Chains 0 to 3 run through 315, 311, 251 and 184 buffers or inverters over the whole
array, tiles included; chain 0 inverts, as its tile chains do.

Four-state reset check on this database
---------------------------------------

``make fourstate-netlist`` with the same two databases::

    netlist: FOURSTATE samples: 1455 on clk, 361 on reg_clk
    netlist: FOURSTATE PASS
