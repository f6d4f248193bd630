Tile global route 2: clock nets in overflow
===========================================

Placement 6 (commit c77716b) buffers each ``scan_in`` port at the pin when the chains
are stitched, since the flow's port buffering runs before stitching and left those
ports bare. Hold repair after the tree could then delay the first SI of each chain,
and it ended at +11.9 ps with 4,995 hold buffers, where the previous run sat at
-40 ps on those pins. The tree itself reads (``make -C flow tile-clock`` on
``4_cts.odb``, placement parasitics)::

    clk slow   4497 sinks  latency  227.6 to  284.0 ps (mean  262.4)  skew  56.4 ps
    clk fast   4497 sinks  latency  130.6 to  166.1 ps (mean  151.6)  skew  35.5 ps

Global routing on that database did not converge. Two runs went 30 and 84 rounds of
extra iterations, and every report of the overflow named clock nets, with a usage near
200 against a capacity of 10 to 18 at one cell edge::

    violation type: Horizontal congestion
        srcs: net:clknet_0_g_alu\[0\].u_alu\/u_fetch\/u_context\/g_word\[10\].word_clk
        comment: capacity:12 usage:200 overflow:188
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

Two causes were separated. First, the clock nets were limited to M5 and M6, and M6 is
the only horizontal layer among them and is closed over the band that the top keeps
for its own wires. The first run of this record moved the clock's lowest layer to M4
(the platform's default), and still overflowed on the same nets. Second, the tree
builder gives the root net of each of the 272 subtrees a double-spacing rule, and the
router counts those nets far above their width. A hook before global routing now sets
those nets back to the default rule (``flow/common/clear_ndr.tcl``)::

    [INFO FLW-0980] 272 clock nets set to the default routing rule

The clock nets lose their extra spacing, which sign-off does not judge (it has no
crosstalk analysis). The same hook and layer change went into the top's flow, whose
trial route on the tile's clock-tree views overflowed on its own gated-clock roots in
the same way.

===========  ============  ==================  ======================  ========================
Run          Clock layers  Rule on root nets   Extra rounds            Result
===========  ============  ==================  ======================  ========================
grt_2a       M5 to M6      double spacing      30 + 30, stopped        overflow on clock roots
grt_2b       M4 to M6      double spacing      30 + 30 + 24, stopped   overflow on clock roots
grt_2c       M4 to M6      default             none                    no overflow, 12 s
===========  ============  ==================  ======================  ========================

Run 2c routed 31,455 nets with no overflow in any layer, 199,585 um of wire, in 12
seconds of global routing::

    Total           823111        253364           30.78%             0 /  0 /  0
