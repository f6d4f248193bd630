Specification
=============

gaspeite-cgra is a coarse-grained array for the baseband of a 5G radio unit. It runs
one modulo-scheduled loop kernel at a time for one 100 MHz carrier. Eight tiles hold
32 execution units, which run the kernel body once every II cycles of the 983.04 MHz
core clock. Four feeders stream samples from SRAM input buffers to the units, a central
file carries live-ins, live-outs and values that cross the array, and results leave
through two SRAM output buffers onto a 64-bit stream. A host loads contexts, live-ins
and stream descriptors over a slow register port. The SoC carries four arrays, one
per carrier.

What is seen at the ports and registers is given in the interface specification.
Figures marked as estimates rest on the planned cell counts or on the typical-only
SRAM view, and the run records replace them with measured figures.

Throughput
----------

The core clock ``clk`` runs at 983.04 MHz, which is 8 x 122.88 MHz, so its period is
1017.25 ps. At II = 8 the array starts one iteration every 8 cycles, which gives
983.04 / 8 = 122.88 M iterations per second. With one sample per iteration this is
one carrier at 122.88 Msps. The specification's goal is at most 8.0 cycles per
iteration in the sustained workload, measured by the bench run ``workload``.

Each input word carries two samples, so a feeder in stream mode at one sample per
iteration needs one 64-bit word every 16 cycles. Four such feeders take one word every
4 cycles, a quarter of what ``in_data`` can carry. Each input buffer has one SRAM
port, which then spends 2 cycles in 16 on one read and one write.

Execution of a kernel
---------------------

A kernel is a loop body of N iterations, modulo-scheduled into S stages of II cycles
each. In kernel iteration k, stage s works on loop iteration k - s, so a new
loop iteration starts every II cycles while earlier ones are still in flight. The
array runs N + S - 1 kernel iterations. The first S - 1 fill the pipeline (prologue)
and the last S - 1 drain it (epilogue).

We do not store separate prologue and epilogue code. Every context word carries its
stage number, and an operation whose stage holds no valid loop iteration in the
current kernel iteration does nothing. Take S = 3 and N = 100. The array runs 102
kernel iterations. In kernel iteration 0 only stage 0 is valid, in iterations 2 to 99
all three are, and in iteration 101 only stage 2 is. At II = 8 the body takes
102 x 8 = 816 cycles, about 830 ns, plus a few cycles at start and end.

The pieces that make this work are the following.

* Modulo counter. Each unit reads slot t of its context in cycle t of every kernel
  iteration, 0 <= t < II. Each tile keeps its own copy of the modulo counter, the
  kernel iteration and a stage-valid shift register, all advanced by the same
  ``run`` and ``stall`` inputs, so the copies stay equal without any exchange.
* Rotating register files. Each unit has eight entries whose base advances by one at
  the end of every kernel iteration. A value written at logical index x is read at
  x - 1 in the next kernel iteration, so a value that lives across iterations needs
  no copy instruction.
* First-iteration select. A recurrence such as ``acc = acc + x`` reads in its first
  iteration an entry that nothing wrote. The ALU operation SELFIRST takes its operand
  B (a live-in) in loop iteration 0 and operand A otherwise.
* Decoupled feeders. Each feeder is an address generator that reads its input buffer
  into an eight-entry stream FIFO ahead of the kernel. The FIFO heads are broadcast
  on the spine, and the spine context pops them.
* Central file. Sixteen 32-bit entries hold live-ins, written by the host before
  START, and live-outs, read after DONE. During a kernel a value goes from any tile
  to any tile through the central file in five cycles.
* Lanes. Neighbouring tiles exchange results over 32-bit lanes in two cycles. The
  lanes join the eight tiles into one ring.
* Spine context. The top has its own context of ``CTX_DEPTH`` slots. Each slot names
  the FIFO pops, central-file reads and writes and the output write of that cycle,
  each with its own stage number, so a pop happens exactly once per loop iteration
  that uses it, in the prologue and epilogue alike.

Tile
----

Each tile (``cgra_tile``) holds units 0 to 2, which are ALUs, and unit 3, a multiplier.
Every datum is 32 bits wide as a pair of 16-bit halves (Q high, I low).

.. list-table::
   :header-rows: 1

   * - Part of a unit
     - Contents
   * - context memory
     - ``CTX_DEPTH`` words of 32 bits in flops, written only by the context loader,
       each word behind its own clock gate
   * - operand selects
     - two 8-way selects (A and B) over the unit's own result, the three other
       results, the west and east lane registers, the spine value and the register
       file read port. Operand B can swap its halves.
   * - register file
     - eight entries of 32 bits, two reads and one write, rotating
   * - ALU (units 0 to 2)
     - saturating add and subtract, compare, select and shift on each half, and
       first-iteration select, pack and move on the whole word, latency 1, with a
       2-bit predicate
   * - multiplier (unit 3)
     - two signed 16 x 16 products, rounded half up to Q1.15 and saturated, three
       pipeline stages (latency 3)

A tile also holds the lane registers (two in, two out), the spine input registers
(eight words), the spine-out register, and the ``run`` and ``stall`` registers with
the counters described above.

The accumulate path sets the tile's pipeline. An ALU result must be usable as its own
operand in the next cycle, through the eight-way select. We take everything else out
of that cycle.

1. In cycle t - 1 the context word for cycle t is read and registered, and the
   register file read index is computed with the base and registered.
2. Seven of the eight sources are pre-selected, and the unit's own result enters at
   the last 2:1 level of the select.
3. In cycle t the operands are selected, B is swapped if asked, the operation is done,
   and the result register loads at the end of the cycle.

Every tile port is registered inside the tile. An input pin feeds a flop through at
most one buffer, and an output pin is driven by a flop through at most one buffer. A
neighbour's result therefore takes two cycles (its result register, then our lane
register), and a spine value is registered at the pin before the spine select.

The stall is applied through the clock gates of the execution state, not through flop
enables, to avoid a high-fanout enable net to every flop. The gates are placed with
their clusters, so the enable path loses only the short tree below each gate.

Top
---

The top (``cgra_top``) is flat and holds the eight tiles as macros, seven SRAMs and the
units below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - register port
     - four-phase ``reg_req``/``reg_ack`` handshake on ``reg_clk``. The request is
       synchronized into ``clk``, and address and data are held stable while
       ``reg_req`` is high. The held address, write data and read data have no reset
       and load only at the start of a request.
   * - control and status
     - II, iteration count, stage count, START, LOAD, CLEAR, RUNNING, DONE and the
       sticky error flags
   * - context loader
     - copies image words into unit contexts by descriptor (first row, first slot,
       word count, unit mask), one word a cycle
   * - spine context
     - ``CTX_DEPTH`` slots of four words, written directly over the register port,
       with the top's own stage-valid register
   * - feeders (four)
     - address generators (base, stride, count, wrap) reading their input buffer into
       an eight-entry stream FIFO
   * - input writer
     - writes ``in_data`` words into the filling half of each input buffer, block by
       block
   * - central file
     - 16 x 32 flops with four read and four write ports, memory-mapped on the
       register port
   * - output assembler
     - packs spine-outs two to a word into the filling output buffer and drains closed
       buffers onto ``out_data``
   * - stall controller
     - one stall for all 32 units, the spine context and the spine pipeline

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty (hold, setup)
   * - ``clk``
     - ``clk``
     - 1017.25 ps (983.04 MHz)
     - 10 ns
     - 8 ps, 30 ps
   * - ``reg_clk``
     - ``reg_clk`` (top only)
     - 4069.0 ps (245.76 MHz)
     - 10 ns
     - 8 ps, 120 ps

``clk`` comes from the baseband PLL and ``reg_clk`` is the host's register clock. They
are asynchronous in ``func``. In ``shift`` both come from the tester in phase at
100 MHz, with ``scan_en`` and ``test_mode`` at 1.

There are two resets, ``rst_n`` for the core domain and ``reg_rst_n`` for the register
port, both active low. Each is asserted asynchronously at its pin and released through
a two-stage synchronizer in its own domain. Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The clocks must therefore run
while a reset is asserted. The top's flops reset at the first ``clk`` edge after the
synchronizer output falls, and the tiles one edge later, because ``rst_n`` is
registered at the top before it goes to the tiles. What a reset of one domain alone
does, and the rule that no port accepts a transfer while the logic behind it is in
reset, are given in the interface specification, section Clocks and resets.

Memories and sizing
-------------------

All seven SRAMs are single-port 256 x 64 macros (``fakeram_256x64``) behind the wrapper
``cgra_sram_256x64``, which has its own simulation model. The kit's view is typical
only, so it takes a 10% derate, and every figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - Use
   * - input buffers 0 to 3
     - 4
     - ping-pong halves of 128 words, one buffer per feeder
   * - output buffers 0 and 1
     - 2
     - ping-pong pair of whole buffers
   * - context image
     - 1
     - unit context words, read by the context loader

``CTX_DEPTH`` is the context depth and the largest II. It is planned at 16, and 12 to 20
is accepted. It sets the following sizes.

* Each unit holds 32 x ``CTX_DEPTH`` context flops, so a tile holds 4 x 32 x 16 = 2,048
  at depth 16, and 1,536 to 2,560 over the accepted range.
* The image holds 32 units x 16 words = 512 words of 32 bits, which is 256 rows of two
  words, exactly one 256 x 64 SRAM. Above depth 16 a kernel needs more than one image
  fill and load, which the loader's descriptors allow.
* The spine context holds ``CTX_DEPTH`` x 4 words of 32 bits at the top. It is written
  over the register port and is not in the image, because 512 unit words already fill
  the image.

Cells are counted at the first synthesis of the whole design, and ``CTX_DEPTH`` is then
set to bring the tile nearest 25,000 cells. The planned total is 8 x 25,000 + 16,000 =
216,000 placed cells. The first synthesis of the tile (the flow's
hierarchical synthesis, before scan) gave 22,740 cells at depth 16, and each further
slot adds about 380 (32 flops, the wider read select and a clock gate in each of four
units). Depth 20 gives about 24,300 and is the accepted depth nearest 25,000, so
``CTX_DEPTH`` is 20 in this release. A kernel deeper than 16 is loaded from two image
fills. The locked ceilings are 50,000 cells for the tile and 32,000 for
the top.

Floorplan
---------

Tile outline and pins
~~~~~~~~~~~~~~~~~~~~~

The tile is a rectangle twice as wide as tall at 56% starting utilization. Its height
is a multiple of 2.16 um, the least common multiple of the 0.27 um row and the 0.048 um
M4 pitch, and its width a multiple of 0.432 um, that of the 0.054 um site and the
0.048 um M5 pitch. Flipped copies then keep every pin on a track.

With an estimate of 3,300 um2 of cells with scan (0.132 um2 a cell over 25,000 cells),
the core needs 3,300 / 0.56 = 5,893 um2. A 2:1 rectangle of that area is
sqrt(5,893 / 2) = 54.3 um tall. On the grid this gives 54.00 x 108.00 um (25 x 2.16
and 250 x 0.432) at 3,300 / 5,832 = 56.6%. The floorplan script takes the cell area
from the synthesized netlist and repeats this arithmetic. The built tile's 3,628.8 um2
of cells with scan give 117.504 x 58.320 um (272 x 0.432 and 27 x 2.16) at 56.02%
(run tile_place_1).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - ``clk`` at the centre, ``rst_n``, ``run``, ``stall``, ``ctx_*``, ``spine_feed``,
       ``spine_cf``, ``spine_out``, ``spine_out_valid``, scan and test (365 pins)
     - M5
   * - west
     - ``west_in[31:0]``, ``west_out[31:0]``
     - M4
   * - east
     - ``east_in[31:0]``, ``east_out[31:0]``
     - M4

The 365 north pins take one pin per 0.32 um of the 117.5 um edge. Each west pin sits on
the same track as its east partner (``west_in[i]`` with ``east_out[i]`` and
``west_out[i]`` with ``east_in[i]``). Two tiles side by side in one orientation then
join straight across the channel.

The tile routes on M1 to M6. The middle third of its height on M6 (19.44 um, 303 tracks
at the 0.064 um pitch) is kept free of the tile's own signals and power. This is the
top's band for the input buffers' buses, which run over the rows. One buffer's bus
(8 address, 64 write, 64 read and 2 control wires, 138 in all) crosses any cut over a
row, which uses about half of the band.

Array layout
~~~~~~~~~~~~

The tiles stand in two rows of four with the spine between them. Every tile's north
edge faces the spine. The upper tiles stand R180 and the lower tiles MY, which mirrors
the lower row about the spine's axis. Both rows are flipped in x, so the pin x-order is
the same in both rows and spine connections run straight across. Channels between tiles
are plain and at most 10 um wide (6.48 um as built).

::

                              clk (north edge, centre channel)
     IB0 | u_tile0  u_tile1  |  u_tile2  u_tile3 | IB2         upper row, R180
     CTX | reg port, loader     feeders, central file    output | OB0 OB1
     IB1 | u_tile7  u_tile6  |  u_tile5  u_tile4 | IB3         lower row, MY

The lanes form a ring. Each row is a chain, and the row ends are joined east to east at
the west end and west to west at the east end. The end joins run in the channel beside
the SRAM column, about 50 to 160 um long.

The spine's height is set by the buses that run along it. We count them at a cut just
west of the centre (estimate):

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - feeder heads, 4 x 32
     - 128
   * - central-file read ports, 4 x 32
     - 128
   * - spine-outs of the four tiles west of the cut, 4 x 33
     - 132
   * - context load and control (data 32, slot 5, II 5, count 16, unit enables
       4 x 4, ``run``, ``stall``, ``rst_n``)
     - 77
   * - register port
     - 79
   * - sample input
     - 66
   * - the top's own nets between central file, feeders and spine context
     - about 100
   * - total
     - about 710

At no more than 60% use this needs 710 / 0.6 = 1,183 tracks. M4 and M6 give
1 / 0.048 + 1 / 0.064 = 20.8 + 15.6 = 36.5 tracks per um of height, of which about
three quarters are usable after power and blockages (the design review counted about
820 of 1,094 at 30 um), about 27 per um. The buses alone then need 1,183 / 27 = 43 um.
The unrotated SRAMs at the spine's ends are 42 um tall and need a 2 um halo on each
side, 46 um. The spine is therefore at least 48 um tall. At 48 um the buses use about
710 / (48 x 27) = 55% of the tracks. The top's 16,000 cells (about 2,100 um2,
estimate) then fill its rows lightly, which leaves room for repeaters and hold
buffers.

As built, the flow's geometry script counts 1,090 wires at the busiest cut (beside the
feeders and the central file, both rows' broadcasts) and takes the M4 and M6 tracks
left after the top's M6 straps. At 60% that gave a 51.84 um spine, on which the top
overflowed global routing at the platform's derate and its detailed routing left
27,179 violations after the first iteration (runs top_grt_2 and top_route_2): the
count leaves out the local wiring of the spine's own logic (the spine context, the
central file and the FIFOs), which uses the same tracks. The buses are now counted
at 45%, inside the 60% above, for a 69.12 um spine and a die of 562.032 x 190.080 um
(run top_grt_3).

The die follows from these sizes (``flow/top/geometry.tcl``). In width, four tiles and
three 6.48 um channels take 4 x 117.504 + 3 x 6.48 = 489.456 um. Each end adds a
2.16 um margin, a 4.32 um gap for the pins, the 16.72 um SRAM column and a 12.96 um
channel, rounded up to the tile's 0.432 um grid, 36.288 um in all, so the die is
562.032 um wide. In height, two rows, the spine and two margins take
2 x 58.32 + 69.12 + 2 x 2.16 = 190.08 um.

SRAM placement
~~~~~~~~~~~~~~

Every SRAM stands unrotated (R0, R180, MX or MY), because a rotated SRAM cannot be
built in a FinFET process, whose devices all run one way. The floorplan check in CI
rejects any other orientation. The macro is 16.72 um wide and 42 um tall, with all
signal pins on M4 on its west edge in R0. Each SRAM is turned so that its pins face the
array, with room for hold buffers beside them.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Place
     - Orientation
     - Pins face
   * - input buffer 0
     - west end, level with the upper row
     - MY
     - east
   * - input buffer 1
     - west end, level with the lower row
     - MY
     - east
   * - input buffer 2
     - east end, level with the upper row
     - R0
     - west
   * - input buffer 3
     - east end, level with the lower row
     - R0
     - west
   * - context image
     - west end of the spine, beside the register port and context loader
     - MY
     - east
   * - output buffers 0 and 1
     - east end of the spine, side by side, beside the output pins (buffer 1 in the
       east SRAM column, buffer 0 at the east end of the tile rows)
     - R0
     - west

The two output buffers stand with a gap between them, so that the pins of the eastern
one can be reached from the gap. The input buffers' buses run over the rows in the M6
band and drop into the spine on M7 near the centre. The SRAMs block M1 to M4 only, so
the top routes over them on M5 to M7.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west, at the spine's height
     - ``in_valid``, ``in_ready``, ``in_data``, the register port, ``reg_clk``,
       ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       (158 pins)
   * - east, at the spine's height
     - ``out_valid``, ``out_ready``, ``out_data`` (66 pins)
   * - north, at the centre
     - ``clk``

The top routes signals on M1 to M7. M8 and M9 carry the power mesh.

Power grid and IR drop
----------------------

The static IR drop limit is 3% of the 0.70 V typical supply, 21 mV, with each SRAM
counted at 3 mW. The drops of the two levels add, so the limit is split into 1% (7 mV)
inside a tile and 2% (14 mV) at the top.

In the tile, M1 and M2 rails feed the rows. M5 straps (0.12 um wide, 5.4 um pitch) run
over the whole height, and M6 straps and the tile's supply pins lie in the north and
south thirds. The band's cells are fed by M5 from both sides. We estimate the drop
along an M5 strap as r J p L^2 / 2, with r = 3.9 ohm/um for a 0.12 um strap,
J = 2.2 uA/um2 (about 9 mW a tile, estimate, from the 79 mW of logic below shared by
cell count) and p = 5.4 um. With the band in the middle third, the farthest band cell
is L = 9 um from an M6 strap, and the drop is about 1.9 mV. This leaves about 5 mV for
rails, vias and the M6 straps. With the band at an edge, the same cells would be fed
from one side over L = 18 um, four times the drop at about 7.5 mV, more than the whole
tile share.

At the top, M8 and M9 form a mesh fed at bump points on M9 (``power.sources``), which
joins the tiles' M6 pins through M7 and the spine's rows through M5 and M6. The array's
power is estimated at about 100 mW, 21 mW of it SRAM (7 x 3 mW). Over the 462 x 156 um
of rows and spine this is about 1.4 W/mm2. The design review, finding R12, gives a top
drop of about 4.3% at 4 W/mm2 with feed points every 40 um. The drop scales with power
density and with the square of the feed pitch, so a 40 um pitch gives about
4.3 x 1.4 / 4 = 1.5% here (estimate), and the largest pitch within 2% is
40 x sqrt(2 / 1.5) = 46 um. We start at 40 um and correct the pitch from the first
measured run.

As built, the flow's drop estimate on the first placement led to 33 bumps a rail on a
50 um lattice, with ``VDD`` and ``VSS`` rows alternating every 25 um, at 1.59% and
1.75% (run top_place_1, estimate). The sign-off configuration names no feed points,
so sign-off's ir check feeds ideal supplies at every M9 strap (55 a rail), and the
drop along M9 between bumps is not in its figure.

The top's analysis must carry the tiles' current. Each tile's own run power is placed
at its supply pins, and the analysed total is checked against the array's power, so
that no tile is left without current. The tile's run counts its power at ``u_tile2``,
the busiest tile of the workload, over the testbench's steady window (512 iterations
at II = 8), and the top counts the same window. Every copy at the top takes that one
figure, so the quieter tiles are covered with a margin.

Clocking
--------

The clock latency limits are 595 ps from the ``clk`` port to any flop, with 100 ps skew
across the array, and 350 ps from a tile's clock pin to any of its flops, with 80 ps
skew. Both hold at SS and at FF. The routed tile's own tree gives 235.4 to 295.1 ps at
SS (mean 272.2 ps, skew 59.8 ps) and 135.9 to 171.9 ps at FF (mean 158.1 ps, skew
36.0 ps), measured by ``make tile-clock`` on run signoff_tile_4's database.

Budget
~~~~~~

The array's latency is the top's trunk to a tile pin plus the tile's own tree, so the
trunk may take at most 595 - 295 = 300 ps at SS. The array's skew is the spread at the
tile pins plus a tile's own skew, so the eight tile pins must lie within 100 - 60 =
40 ps of each other at SS and 100 - 36 = 64 ps at FF. The top's own registers sit at
the tile flops' mean arrival, the tile pin's arrival plus 272 ps at SS and plus 158 ps
at FF. They then add nothing to the spread as long as they stay within the tiles'
range. We aim at the tile pins within 10 ps and the top's register groups within 20 ps
of the tiles' mean, which leaves about 20 ps of the skew for routing.

.. list-table::
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - trunk, port to tile pin
     - at most 300 ps, pins within 40 ps
     - pins within 64 ps
   * - tile pin to tile flop (signoff_tile_4)
     - 235.4 to 295.1 ps
     - 135.9 to 171.9 ps
   * - top registers
     - tile pin + 272 ps, within 20 ps
     - tile pin + 158 ps, within 20 ps

Trunk
~~~~~

The trunk is an H-tree of BUFx12f buffers built by the flow's own script
(``flow/top/clock_trunk.tcl``) before the tree builder runs. Every branch of a level has
the same cell and the same length of wire, so the balance holds at SS and at FF alike.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Wire to the next level
   * - root
     - beside the ``clk`` pin, north edge
     - about 92 um down the channel between ``u_tile1`` and ``u_tile2``
   * - center
     - spine axis, x = 281.0 um
     - 62 um west and east
   * - half
     - spine axis, a quarter of the array's width out
     - 62 um
   * - pair
     - spine axis, midway between two tile columns
     - 62 um
   * - column
     - spine axis at each tile column (x = 95.1, 219.0, 343.0 and 467.0 um)
     - 34.7 um up and down to the two tiles' clock pins

Each column buffer also feeds the top's registers of its region, which runs halfway to
the neighbouring columns. A region's registers hang on a tap after a short row of
BUFx12f stages beside the column buffer, and its clock gates on a second tap one to three
stages earlier, because a gate's own delay and its small tree come before its registers'
edge.
The tree builder builds only the local trees below the taps, behind each clock gate, and
``reg_clk``'s small tree at the west end. The stage count of each region is set so that
its registers land at the tiles' mean arrival in the routed array (flat timing), since
routing slows the top's local trees more than the trunk and the tiles' own trees. The regions differ in how many registers
they hold (most of the spine's logic sits in its west half), so their trees differ in
depth and their counts differ too. A region with a handful of registers joins its
neighbour. The stages stand in place of the balancing that the builder did by itself
with chains of up to 14 delay buffers. They are the trunk's own cell with short wires,
so they scale between corners like the tile's tree, which is built of the same buffer.

Each clock gate is moved to the centroid of its registers before the tree is built, so
its small tree is short and the gate's clock is only its own delay and that tree ahead
of its registers. Each SRAM's clock pin is hung on the nearest register leaf of its own
clock after the tree is built, so that it is clocked with the flops that feed and read
it. Clock nets use M5 and M6 in the tile, outside the M6 band, and M4 to M7 at the top.
The project's own scripts measure latency and skew at both levels, and flat timing of
the whole array measures them across all sinks.

Scan
----

Flops become SDFH scan flops by a database script after floorplan, and the chains are
stitched by location after global placement. Each tile has four chains of about equal
length. The top has four chains. Chain k runs from ``scan_in[k]`` through chain k of
``u_tile0`` to ``u_tile7``, then the top's own segment k, to ``scan_out[k]``. Each top
chain therefore holds about a quarter of all flops, and a full shift takes that many
cycles of 10 ns.

The hops between tiles stay on ``clk`` with no lockup latch. They are timed like any
other same-clock path in ``func``, so the tile's scan ports take the same budgets as its
other ports (below), and hold is repaired on the top's wire. The 81 flops on
``reg_clk`` and the four reset-synchronizer flops are not scan flops, so every chain
stays on ``clk`` and has no lockup latch at all (runs top_cts_1 and top_route_3). No
chain ends on the first stage of a synchronizer. ``test_mode`` bypasses the reset
synchronizers. A scan shift simulation through every chain and a short four-state
simulation, in which no control output is unknown after reset, are the project's own
checks.

Timing
------

Setup is met at SS (0.63 V, 100 C) with 5% OCV, early and late, on cells and nets.
Hold is met at SS and FF. The uncertainties are those of the clock table above, and
the SRAMs take a 10% derate because their view is typical only. The flow repairs both
corners and reads the SDC again after the clock tree. At most 28% of the cells at each
level are SLVT. LVT is free.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the clock
latency does not eat into them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Left inside
   * - tile ports, scan ports included
     - func
     - 610.35 ps
     - 610.35 ps
     - 406.90 ps
   * - tile ports, scan ports included
     - shift
     - 6.0 ns
     - 6.0 ns
     - 4.0 ns
   * - ``in_*``, ``out_*``
     - func
     - 500 ps
     - 450 ps
     - 487.25 ps in, 537.25 ps out
   * - register port
     - func
     - 1.6 ns
     - 1.6 ns
     - 2349 ps
   * - top ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - shift
     - 4.0 ns
     - 4.0 ns
     - 6.0 ns
   * - top ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - func
     - 500 ps
     - 450 ps
     - 487.25 ps in, 537.25 ps out

The tile's budget is the project's. Each side of a tile port keeps its path to the pin
within 40% of the period (406.90 ps), which leaves 20% (203.45 ps) for the wire between
them. The tile's SDC therefore sets 60% of the period (610.35 ps) as input and output
delay. The longest such wire runs from the spine's centre to the far corner of an end
tile, about 250 um. At the 0.52 to 0.59 ps/um above it takes about 130 to 150 ps
(estimate), within 203.45 ps. The stream and register-port budgets leave the period
less the delay and the setup uncertainty inside, for example 4069 - 1600 - 120 =
2349 ps on the register port. The tile's scan ports use the tile's split. At the
top the scan ports share the streams' budgets in ``func``, and in ``shift`` the tester
takes 40% of the 10 ns on each side.

Crossings
~~~~~~~~~

Every path between ``clk`` and ``reg_clk`` is a qualified crossing. The held address,
write data and read data are stable while the synchronized request or acknowledge that
qualifies them passes two stages. Each such bus gets a ``set_max_delay
-ignore_clock_latency`` of one period of the capturing clock (1017.25 ps into
``clk``, 4069 ps into ``reg_clk``) with ``set_false_path -hold``, because the
qualifying signal arrives at least one full period of the capturing clock later. The
held address into the register-read group registers of the control has one and a
half ``clk`` periods, with the handshake's proof in the top's constraints. The reset inputs take the same kind of bound, one period of
their own clock, so that assertion reaches the synchronizer within one cycle. There is
no false path or multicycle path inside one clock.

Central-file round trip
~~~~~~~~~~~~~~~~~~~~~~~

A central-file write from any tile must be readable by any tile within 7 cycles. The
path is registered at both ends and at the spine's centre, where the central file sits,
so no tile is more than about 250 um from it. Counting ``clk`` edges after tile A's
result register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - result in tile A, and in its spine-out register
   * - 1
     - the top's write-port register at the spine's centre
   * - 2
     - central-file entry written
   * - 3
     - read-port register
   * - 4
     - tile B's spine input register
   * - 5
     - tile B's result that used it

The round trip is 5 cycles, 2 inside the required 7. If placed timing needs it, one
repeater register can be added in each direction. That would change the latency that
the interface specification states, section Spine context, and would first go through
the design review.

Stall
~~~~~

The stall is registered at the top and again at each tile's input, so it acts three
edges after its condition is seen. If the condition holds after edge n, the top's
stall register loads at n + 1, the tile's at n + 2, and the execution state is frozen
from n + 3. The pops or writes at edges n + 1 and n + 2 still land, so two more can
happen after the condition. The top delays its own copy by one register, so the spine
pipeline freezes on the same edge as the tiles.

* A FIFO raises the stall when it holds two words (32-bit samples) or fewer, while its
  feeder is enabled and still has samples to fetch. At most one pop per FIFO lands in
  a cycle, so the two pops in flight take at most the two samples held, and no pop
  finds the FIFO empty. A feeder that has fetched everything holds exactly the samples
  still to be popped, and an unused feeder never stalls.
* An output buffer raises the stall at 254 words while the other buffer has not
  drained. Each output write adds at most one word, so the two in flight bring it to
  at most 254 + 2 = 256 words, its size. The output also stalls whenever no buffer is
  free to fill, including from a kernel's end until a buffer drains, so a kernel
  started before the previous one drained never writes over waiting data.

The stall fans out to all 32 units. At each tile it is one register driving the
enables of the clock gates, a path of one cycle.

Timing models
~~~~~~~~~~~~~

The tile's Liberty is written at SS, TT and FF, one corner in each session, from an
SDC without a driving cell on the clock. Timing of the top on these models must agree
with flat timing of the whole array within 10 ps at every tile-boundary endpoint. Flat
timing applies the 5% OCV to the tile's internal clock and data paths, which a plain
model would leave out. On an input with about 330 ps of clock tree and data path inside
the tile, that is about 16 ps (estimate), more than the 10 ps allowed. The models are
therefore extracted without derates, and the 5% OCV effect of the tile's internal clock
and data paths is added to the input setup and hold arcs. The top derates the output
arcs once, as it does any cell. The flat comparison reads both levels' netlists and
parasitics in one timing session.

Verification
------------

The reference model and this specification come before the RTL. The self-checking
top-level testbench is written from the interface specification, and every run is
bit-exact against the reference model and ends by DONE, not by a watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - Kernel and stimulus
   * - ``workload``
     - sustained kernel at II = 8 over many blocks, which measures cycles per iteration
       and records the activity for power
   * - ``cmul``
     - complex multiply with two MULs, SUB, ADD and PACK and the half swap
   * - ``stages``
     - multi-stage kernel with pops and central-file accesses in later stages, small N
   * - ``short``
     - N = 1 and N = 2, one feeder unused, a partial last input block
   * - ``backpressure``
     - random ``out_ready`` at II = 1, an output block that is not a multiple of 256
       words, kernels started before the previous output drained
   * - ``accumulate``
     - recurrence through SELFIRST, run twice back to back with different live-ins
   * - ``resets``
     - each reset alone in mid-traffic and mid-transfer, and an access in the first
       cycle after each reset ends
   * - ``fulldepth``
     - a 16-slot kernel over all 32 units, loaded from one image fill, then a kernel at
       II = ``CTX_DEPTH`` whose slots from 16 on come from a second fill
   * - ``conflicts``
     - two central-file write ports on one entry, register writes during a run and a
       load, START and LOAD while busy, FIFO push and pop in one cycle
   * - ``streams``
     - stream and table mode, block lengths below 128 words, a partial last block,
       stride and wrap
   * - ``lanes_spine``
     - every lane of the ring and every spine source, at their stated latencies
