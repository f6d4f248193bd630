Top global route 2: on the routed tile's abstract
=================================================

Global routing of the second pass, from clock tree 3c (run top_cts_3), on 7 threads.

Obstructions and capacity
-------------------------

The routed tile's abstract (committed in ``views/``) covers 96%, 90% and 85% of M2, M3
and M4 over each tile, where the clock-tree abstract of the first pass left the tile's
routing layers open. A hook before global routing (``flow/top/grt_pre.tcl``) now also
closes M1 to M5, and M6 outside the tile's band, over each tile's interior 0.5 um in
from its edge (``flow/top/tile_cover.tcl``), so that the top's wires do not depend on
where the tile's router put its own wires (the first pass's lvs found 28 shorts, most
on tile pins).

With the platform's layer derate of 0.25 the first attempt ran 18 of 30 extra rounds
without clearing its overflow. Trials on the clock-tree database, five extra rounds
each, 2 threads:

=======  ==============================  ==========  ===============  =========
Trial    Obstructions over the tiles     Derate      Overflow left    Usage
=======  ==============================  ==========  ===============  =========
a        cover, 0.5 um inset             0.25        725              19.3%
b        cover, 3.0 um inset             0.25        630              18.5%
c        abstract only                   0.25        663              16.9%
d        cover, 0.5 um inset             0.20        79               17.9%
e        cover, 0.5 um inset             0.15        12               16.7%
=======  ==============================  ==========  ===============  =========

The cover was not the cause (trial c overflowed as much without it). Most of the
overflow sat in the spine's west half and at ``u_tile7``'s edge, one or two tracks over
capacity per cell. The hook sets the derate to 0.15 on M2 to M7. The run converged::

    [INFO GRT-0102] Start extra iteration 7/30
    Total          7448944       1246335           16.73%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 806650 um

Repair
------

Repair on the global-route parasitics buffered 364 nets (381 slew and one capacitance
miss) with 770 buffers. Thirteen of them, on long nets that cross a tile in its M6
band, were placed inside the tile, further than the legalizer's default reach, and the
stage stopped (DPL-0036). The hook gives the stage's own legalizing calls a wider
reach; the run then legalized every cell (largest move 7.6 um in the last call).

Setup repair met its 10 ps margin (+10.07 ps). Hold repair then found 1,040 endpoints
under its 15 ps margin, worked for 1,070 rounds, and kept 4 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4 hold buffers.

The flow's report after the stage, SS for setup and FF for hold::

    u_regport.access_addr[3] -> u_control.spine_read[10]   -7.78 ps  (setup, TNS -12.4 ps)
    u_spine_context.gen_slot[11].pops[13] -> u_control.spine_read[13]   -18.92 ps  (hold)

Both misses end on ``u_control.spine_read``. Its D input takes the spine context's
read word (``clk``) and the address from the register port (``reg_clk``, bounded to
one ``clk`` period without clock latency). A hold buffer there adds to the crossing's
setup path, which has no room left, so repair held back; the four buffers that it kept
took the crossing from +10 ps to -7.8 ps. Delay has to go on the spine context's side
of the read multiplexer, which the repair did not find. Not fixed in this pass.
