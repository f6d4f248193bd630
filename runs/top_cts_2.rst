Top clock tree 2: on the tile's clock-tree views
================================================

The top was taken from the placement of trial 1 (run top_cts_1) through its clock
tree and global routing, with the tile's views written from the tile's clock-tree
database of run tile_cts_4 (``make views VIEWS_STAGE=4_cts``, one corner a session)
and the fixes of trial 1: clocks on M4 to M6 with the subtree roots at the default
rule, and a buffer distance of 60 um for the tree builder.

The views were used ahead of the routed tile to save its routing time. The tile's pins,
outline and routing obstructions are the same in both abstracts (they differ only in
implant shapes), so the top's database keeps a valid master. The tile's insertion
delay in these views is 190 ps (min) and 264 ps (max) at SS.

Latency at SS after the tree and its repair (placement parasitics, ``4_cts.odb``):

==============  =====  =========  =========  ==========
Sinks           Count  Min (ps)   Max (ps)   Mean (ps)
==============  =====  =========  =========  ==========
tile clk pins       8      291.2      311.0       303.6
gated flops      1980      579.3      627.8       603.2
ungated flops    4597      546.6      733.2       590.0
SRAM clk pins       7      610.2      653.4       631.6
==============  =====  =========  =========  ==========

The tree builder's report after the tree::

    Clock clk
     695.35 source latency u_loader.ctx_we[4]$_SDFF_PN0_/CLK ^
    -272.07 target latency u_tile1/clk ^

The buffer distance shortened the register tree from 7 to 8 levels to 5 to 6, but the
repair after the tree still found five long wires and buffered them outside the
tree's balancing, so the latest flops remain near 730 ps. With the tiles' own 228 to
284 ps, the array's registers span about 530 to 733 ps at SS, over both the 595 ps
latency and the 100 ps skew of the plan. The top's flops on the die's ends are the
cause, not the tiles.

Repair after the tree met setup and left hold at +12 ps with 6,576 hold buffers.
Global routing had no overflow; its repair left setup at -16.7 ps (TNS -26 ps, three
endpoints, a clock-gate enable in the input writer) and hold at +12 ps with 1,017
more hold buffers::

    Total         10830761       1198636           11.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 775232 um

The global router's final report for the top, by layer (the spine's busiest cut is
not reported apart, so the R10 map of the spine is still to be drawn)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1106475        371849           33.61%             0 /  0 /  0
    M3             2205188        222149           10.07%             0 /  0 /  0
    M4             2289610        277317           12.11%             0 /  0 /  0
    M5             2309373        162685            7.04%             0 /  0 /  0
    M6             1586397        158675           10.00%             0 /  0 /  0
    M7             1333718          5961            0.45%             0 /  0 /  0
    Total         10830761       1198636           11.07%             0 /  0 /  0

The routed tile's views, written later from its ECO database, give an insertion delay
of 190.1 and 262.3 ps at SS, against 189.4 and 264.0 ps in the views that this run
used, so the top's balance holds for the routed tile to within 2 ps.
