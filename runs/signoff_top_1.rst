Sign-off of the top 1: the first routed top
===========================================

``signoff run signoff/cgra_top.toml -j 8`` was started on the top of run top_route_1
(commit 621a4e9), with the routed tile's views from ``make views`` on the tile's ECO
database. The record was written while the run's last groups (drc, mutants, levels and
record) were still going, so their verdicts are not given here. Its lvs verdict
came in last::

    FAIL  lvs          6 of 7 items passed, 1577 s
            fail shorts: 28 shorts: _01123_ to _08863_ to _08869_ to _08953_,
            gen_feed[0].u_feeder.sample[29] to spine_out[247], ctx_we[4] to ctx_we[6] to net3729,
            clknet_leaf_26_clk to net2201 to scan_chain[26] to scan_chain[27], ... and 23 more

What had reported by then:

===========  ========  ==============================================================
Check        Verdict   Figure or cause
===========  ========  ==============================================================
design       PASS
size         PASS
placement    PASS
structure    PASS
grid         PASS
crossings    PASS      the reset entries are listed with a reason and not verified
equiv        PASS      compared with ``scan_en`` = 0
bench        PASS      15 of 15 items
parasitics   PASS
corners      PASS
constrained  PASS
sdc          PASS
gatesim      PASS
power        PASS      the tiles' and SRAMs' power only as their views state it, so
                       power and drop are estimates
ir           PASS      0.80% on VDD and 0.85% on VSS, with ideal supplies at the 55
                       pin shapes of each rail on M9
routing      PASS
macros       FAIL      the tile's LEF differs from the one the top was built with, in
                       implant obstructions only (the top used the clock-tree abstract)
electrical   FAIL      1,290 pins over 200 ps slew at SS; ``test_mode`` reaches the
                       tiles at 1.84 ns, since the flow holds it and never buffers it
slack        FAIL      func setup -49.2 ps at SS (35 endpoints, the ``reg_clk`` to
                       ``clk`` crossing); hold -11.3 ps at FF (113 endpoints, from
                       ``in_data``) and -2.6 ps at SS (2, SI pins); shift hold
                       -503 ps at SS on 2,749 endpoints
clocks       FAIL      port skew 68 ps against 51 ps at SS (output queue registers);
                       clock slew 218 ps at TT on 45 gated ``ctx_we`` registers
lvs          FAIL      28 shorts, most naming tile pins (``ctx_we[4]`` to
                       ``ctx_we[6]``, ``scan_chain[26]`` to ``scan_chain[27]``);
                       the tiles are traced to their pins only; cause not analysed
===========  ========  ==============================================================

The shift-mode hold misses were all paths from ``reg_clk`` to ``clk``. The constraints
bounded those crossings only in func, so in shift the two trees were timed as one
clock, with ``reg_clk``'s registers some 500 ps ahead of ``clk``'s. No scan chain
crosses between the clocks, so the crossings now keep the same bounds in shift. A
timing-only run with the new constraints (``--only
slack,sdc,constrained,exceptions,clocks,electrical,crossings --out
build/so_top_timing2``) shows shift hold equal to func hold::

    fail hold/shift/SS: -0.002605 ns (at least 0), u_central_file.gen_entry[14].word[15]$_DFF_P_/QN to u_central_file.gen_entry[10].word[15]$_DFF_P_/SI; 2 of 16973 endpoints miss
    fail hold/shift/FF: -0.011314 ns (at least 0), in_data[63] to u_input_writer.u_hold.gen_body[1].word[63]$_DFF_P_/D; 113 of 16973 endpoints miss

Every miss stands in ``signoff/pending``. The fixes for the next pass: rebuild the top
on the routed tile's views (macros, and the hold that the flow repaired against the
clock-tree views), buffer ``test_mode`` in the flow as ``scan_en`` is, repair setup
on the crossing, and balance the output queue's registers and the loader's gated
branch in the tree.
