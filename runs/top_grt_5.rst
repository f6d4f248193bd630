Top global route 5: the seventh pass's mends, and layer derates for the detailed route
=====================================================================================

Two questions from the sixth pass (record rebuild_2), judged before detailed routing:
do the seventh pass's two mends remove its slew misses, and would a larger derate on
M2 and M3 shorten the top's detailed route, which took 2 h 15 min there?

Seventh pass to global route
----------------------------

The flow of the sixth pass with two changes, from an empty build folder:

- setup repair keeps its buffers (``SKIP_BUFFER_REMOVAL = 1`` in
  ``flow/top/config.mk``);
- each SRAM's own clock buffer stands beside the leaf's buffer whose parent net it
  shares, no longer beside the SRAM (``flow/top/cts_post.tcl``).

Synthesis, placement and the clock tree come out as in the sixth pass up to the SRAM
buffers' places: the same leaves are chosen, up to 46.2 um from the SRAMs' pins.

Slew at global-route parasitics on the clock-tree database, before any repair (a
session of its own: global route with the flow's derates, then
``report_check_types -max_slew``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Sixth pass
     - Seventh pass
   * - ``clkbuf_sram_gen_feed_2_u_input_u_macro/A``
     - 254.9 ps
     - 170.7 ps
   * - ``clkbuf_leaf_7_clknet_trunk_tap3_8/A``
     - 245.1 ps
     - 170.7 ps
   * - ``clkbuf_leaf_5_clknet_trunk_tap3_8/A``
     - 243.5 ps
     - 170.6 ps
   * - ``clkbuf_sram_u_output1_u_macro/A``
     - 226.2 ps
     - 155.5 ps

Column 3's parent net no longer reaches out to the SRAMs, and no clock pin is over
the 200 ps limit. The net still spans the column (17 BUFx12f loads), so its leaves
stay at about 170 ps.

After the global-route stage with its repair (``5_global_route.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass (rebuild_2)
     - Seventh pass
   * - worst setup slack at SS, TNS
     - +10.14 ps, 0
     - +10.05 ps, 0
   * - hold buffers
     - 519
     - 351
   * - repair_design, repair_timing
     - 17 min, 23 min
     - 20 min, 6 min
   * - pins over 200 ps
     - 3: the gate enable at 526.6 ps, ``clkbuf_sram_gen_feed_2_u_input_u_macro/A``
       at 255.2 ps, ``clkbuf_leaf_7_clknet_trunk_tap3_8/A`` at 245.4 ps
     - 2: ``wire3227/A`` and ``spine_rep_262_1050/A`` at 204.8 ps

The enable of gen_feed[3]'s head clock gate keeps its repeaters (its last, wire1359,
77 um from the gate, as after the clock tree). The two pins left over the limit are
inputs of BUFx12f repeaters: ``wire3227`` at the far end of a 120 um net from another
BUFx12f along the die's north edge, and the spine repeater of ``spine_cf[58]``,
driven by an INVx8 124 um away together with the column's first repeater. Neither
was over the limit in the sixth pass. Detailed routing of the seventh pass began
from this database; it had not ended when this record was written.

Layer derates
-------------

The first iteration of the sixth pass's detailed route left 20,780 violations, 12,172
on M2 (record rebuild_2). Global routing there used a derate of 0.20 on every layer,
and M2 carried the most demand (28.6% of its derated tracks). The trial used 0.50 on M2,
0.35 on M3 and 0.20 above, as the detailed router then finds more of M2 and M3 free
for pin access.

Global route alone on the sixth pass's clock-tree database:

.. list-table::
   :header-rows: 1

   * - Layer
     - 0.20 everywhere: demand
     - 0.50, 0.35, 0.20: demand
   * - M2
     - 398,392 (28.6%)
     - 298,438 (34.2%)
   * - M3
     - 287,005 (16.8%)
     - 257,731 (18.5%)
   * - M4
     - 245,452 (19.1%)
     - 314,460 (24.5%)
   * - M5 to M7
     - 330,588
     - 410,121
   * - overflow
     - 0
     - 0

Setup at global-route parasitics before any repair, on the seventh pass's clock-tree
database: -136.6 ps with 0.20 everywhere and -161.0 ps with the larger derates.

Detailed route on run rebuild_2's global-route database (after its repair, with the
trunk held), routed globally again with the larger derates, on 8 threads at low
priority beside other runs, against the flow's run on 14 threads:

.. list-table::
   :header-rows: 1

   * - First iteration done
     - rebuild_2 (0.20)
     - trial (0.50, 0.35, 0.20)
   * - 20%
     - 4,625
     - 2,583
   * - 30%
     - 4,884
     - 2,810
   * - 50%
     - 9,502
     - 5,649
   * - 60%
     - 9,848
     - 5,889
   * - 70%
     - 13,114
     - 7,711
   * - 80%
     - 13,439
     - 7,915

The trial's first iteration had not ended when this record was written: from 00:45 it
shared the machine with CI and the seventh pass's runs at a lower priority, and its
times say nothing of the route's own. At each point it had about 40% fewer
violations. Whether that shortens the route has not been measured. The seventh pass's global-route stage with these derates and its repair
(``do-5_1_grt`` on the seventh pass's clock-tree database) ended its setup repair at
-3.5 ps on one endpoint (``u_input_writer.u_hold``), against +10.05 ps with 0.20
everywhere; its hold repair was still running when this record was written.

Outcome
-------

- The two mends stay in the flow (commit 50266fb). At global route they remove the
  sixth pass's three slew misses, and setup and hold repair come out as before with
  fewer hold buffers and a quarter of the repair time.
- The derates of 0.50 on M2 and 0.35 on M3 are not in the flow. They lighten M2 at
  global route without overflow, and the detailed router's first iteration left about
  40% fewer violations as far as it ran. But setup before repair reads 24 ps worse,
  and setup repair at global route ended at -3.5 ps with them, against +10.05 ps
  without. A whole first iteration with them has not been seen. The flow's detailed route
  (2 h 15 min) is the longest step of the clean rebuild.
