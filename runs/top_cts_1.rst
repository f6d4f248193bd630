Top clock tree 1: trial on the tile's clock-tree views
======================================================

This trial took the top from synthesis to global routing on the committed tile views
(written from an earlier tile clock-tree database), with the top's scan inserted for
the first time. Its placement was kept for the final top run, because the top places
by wire length alone (``GPL_TIMING_DRIVEN = 0``) and the tile's pins and outline are
the same in every view.

Scan. The swap leaves out the flops on ``reg_clk`` and the reset synchronizers' flops
with an asynchronous reset, and the stitch puts the rest into four segments behind
``u_tile7``::

    [INFO FLW-0913] 6575 flops swapped to scan flops; 81 on reg_clk and 4 with an asynchronous reset left out
    [INFO FLW-0975] top scan segments of 1643, 1644, 1644, 1644 flops stitched after u_tile7

Clock tree. The builder makes one tree for the macros (the eight tiles and the 135
clock gates) and one for the ungated registers, and balances the register tree against
the tiles' insertion delay from their Liberty (``max_clock_tree_path`` 263 ps at SS).
It did so with a chain of 18 delay buffers (390 ps) ahead of the register tree's root.
Latency at SS on placement parasitics, by group of sinks:

==============  =====  =========  =========  ==========
Sinks           Count  Min (ps)   Max (ps)   Mean (ps)
==============  =====  =========  =========  ==========
tile clk pins       8      315.1      350.5       324.6
gated flops      1980      598.7      655.1       631.5
ungated flops    4597      558.8      743.3       603.1
SRAM clk pins       7      618.9      662.1       640.3
==============  =====  =========  =========  ==========

The 24 latest flops (740 ps) sit behind four buffers that the repair after the tree
put on a long branch to a feeder at the die's west end. With the tiles' own 263 ps,
the tiles' flops sit near 590 ps, so the array is balanced to some 50 ps on average,
but its latency is over the plan's 595 ps at the top's flops. Hold repair after the
tree inserted 5,368 buffers, most of them on SI pins between flops whose clocks differ
by up to 185 ps.

Global routing overflowed on the roots of the gated subtrees (the spine context's 80
clock gates), as the tile did (run tile_grt_2), and was stopped.

Fixes for the next run: clocks on M4 to M6 and the subtree roots at the default rule
(as in the tile), and a buffer distance of 60 um for the tree builder so that long
branches are buffered inside its balancing.
