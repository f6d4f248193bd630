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
       ``reg_req`` is high. The held address, write data and read data have no reset.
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
       block, in the order that the block-order walk of the kernel's pop schedule
       gives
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
a two-stage synchronizer in its own domain. The register port also takes ``rst_n``
through a synchronizer of its own on ``reg_clk``, so that it acknowledges no request
while the core is in reset. Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The clocks must therefore run
while a reset is asserted. The top's flops reset at the first ``clk`` edge after the
synchronizer output falls, and the tiles two edges later, because the reset is
registered once at the top (``tile_rst_n``) and once more in each tile before it
reaches the tile's flops. What a reset of one domain alone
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

Tile outline
~~~~~~~~~~~~

The tile is a rectangle twice as wide as tall at 56% starting utilization. Its height
is a multiple of 2.16 um, the least common multiple of the 0.27 um row and the 0.048 um
M4 pitch, and its width a multiple of 0.432 um, that of the 0.054 um site and the
0.048 um M5 pitch. Flipped copies then keep every pin on a track. The core lies 1.08 um
inside the die on every side.

The outline script (``flow/tile/outline.tcl``) adds up the cell area of the synthesized
netlist, counting every flop as its scan twin, so that the core keeps its utilization
after the swap. It tries every row count, rounds the width for each to the 0.432 um
grid and keeps the outline nearest 2:1. The built tile has 3,628.8 um2 of cells with
scan (run tile_place_1), so its core needs 3,628.8 / 0.56 = 6,480 um2. At 27 rows the
die is 27 x 2.16 = 58.32 um tall and its core 56.16 um, which gives a width of
6,480 / 56.16 + 2.16 = 117.55 um, or 272 x 0.432 = 117.504 um on the grid. That is
117.504 / 58.32 = 2.01 to 1 (26 rows give 2.18 and 28 rows 1.87), at a starting
utilization of 3,628.8 / (115.344 x 56.16) = 56.02%.

Tile pins
~~~~~~~~~

The pin script (``flow/tile/pins.tcl``) places every signal port exactly once and stops
on a port that its plan does not list.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order (each bus from bit 0)
     - Count
   * - north, west of ``clk``
     - M5
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``run``, ``stall``,
       ``ctx_we[3:0]``, ``ctx_slot[4:0]``, ``ctx_ii[4:0]``, ``ctx_count[15:0]``,
       ``ctx_data[31:0]``, ``spine_feed[127:0]``, west to east
     - 199
   * - north, middle
     - M5
     - ``clk`` (x = 58.76 um in the tile's abstract)
     - 1
   * - north, east of ``clk``
     - M5
     - ``spine_cf[127:0]``, ``spine_out[31:0]``, ``spine_out_valid``,
       ``scan_out[3:0]``, west to east
     - 165
   * - west
     - M4
     - ``west_in[i]`` and ``west_out[i]`` alternating, bit 0 at the south
     - 64
   * - east
     - M4
     - ``east_out[i]`` and ``east_in[i]`` alternating, bit 0 at the south
     - 64

``clk`` takes the free M5 track nearest the middle of the north edge, and each half of
the edge is spread evenly over the free tracks on its side. A track is free when it is
at least 2 um from a corner and 0.2 um clear of every M5 supply strap. That leaves
113.5 um of edge for 365 pins, about one pin every 0.31 um. The lane pins are spread
over the M4 tracks from 2 um above the south edge to 2 um below the north edge, one
pair every 54.32 / 64 = 0.85 um. Each west pin sits on the same track as its east
partner (``west_in[i]`` with ``east_out[i]`` and ``west_out[i]`` with
``east_in[i]``), so two tiles side by side in one orientation join straight across the
channel. Pins are 0.024 x 0.192 um on M5 and 0.192 x 0.024 um on M4, at the die edge.

The tile routes signals on M2 to M6 and clocks on M4 to M6. The middle third of its
height on M6 (y = 19.44 to 38.88 um, about 300 tracks at the 0.064 um pitch) is covered
by an obstruction (``flow/tile/keepout.tcl``), so neither the tile's signals nor its
grid use it. It is the top's band over the rows, sized for one input buffer's bus (8
address, 64 write, 64 read and 2 control wires, 138 in all). As placed, each feeder
sits beside its input buffer (section SRAMs and the top's logic), so these buses are
short and the band is open to any of the top's wires. How much of it the top uses has
not been measured.

Array layout
~~~~~~~~~~~~

The tiles stand in two rows of four with the spine between them, placed by
``flow/top/macros.tcl`` at the places that ``flow/top/geometry.tcl`` derives from the
tile's and the SRAM's LEF sizes. Every tile's north edge faces the spine. The upper
tiles stand R180 and the lower tiles MY, which mirrors the lower row about the spine's
axis. Both rows are flipped in x, so the pin x-order is the same in both rows and spine
connections run straight across.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Orientation
     - Lower left (um)
   * - ``u_tile0``, ``u_tile1``, ``u_tile2``, ``u_tile3`` (upper row)
     - R180
     - x = 36.288, 160.272, 284.256, 408.240, y = 129.600
   * - ``u_tile7``, ``u_tile6``, ``u_tile5``, ``u_tile4`` (lower row)
     - MY
     - the same x, y = 2.160

``place_macro`` then snaps each tile onto the tracks, which moved every tile by 24 nm in
run top_place_1. The three channels of each row are 6.48 um (3 x 2.16) wide and carry
soft placement blockages (``flow/top/floorplan.tcl``), so bulk logic stays out of them
while tree and repair buffers may still land there. The lanes cross them on M4, and
the clock trunk's root runs down the middle one.

::

                                   clk (north edge, middle channel)
     IB0 | u_tile0  u_tile1  |  u_tile2  u_tile3 | IB2         upper row, R180
     CTX | spine: the top's logic, mostly west of the centre   OB0 | OB1
     IB1 | u_tile7  u_tile6  |  u_tile5  u_tile4 | IB3         lower row, MY

The lanes form a ring. Each row is a chain, and the row ends are joined east to east at
the west end and west to west at the east end. An end join crosses the spine beside
the end tiles, so it spans the spine's 69.12 um plus each pin's distance from its
tile's north edge, from 69.12 + 2 x 3 = 75 um for bit 31 to 69.12 + 2 x 55.5 = 180 um
for bit 0.

Spine height
~~~~~~~~~~~~

The spine's height is set by the buses that run along it. The geometry script counts
them at the busiest cut, a vertical line beside the feeders and the central file.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - feeder heads and central-file reads to the upper row, 4 x 32 + 4 x 32
     - 256
   * - the same to the lower row
     - 256
   * - spine-outs of the eight tiles, 8 x 33
     - 264
   * - context load and control (unit enables 8 x 4, slot 5, II 5, count 16, data 32,
       ``run``, ``stall``, ``rst_n``)
     - 93
   * - sample input (64 data, valid, ready)
     - 66
   * - sample output to the output buffers
     - 66
   * - register port (address 12, write data 32, read data 32, three controls)
     - 79
   * - test (``scan_en``, ``test_mode``, eight chain bits)
     - 10
   * - total
     - 1,090

The top's M6 straps take 2 x (0.288 + 0.096) / 10.8 = 7.1% of M6 in the spine, so M4
and M6 give 1 / 0.048 + 0.929 / 0.064 = 20.83 + 14.51 = 35.35 tracks per um of height.
At 45% use the buses need 1,090 / (35.35 x 0.45) = 68.5 um, which rounds up to
32 x 2.16 = 69.12 um. The script never goes below 48 um, which a 42 um SRAM at each
end of the spine needs with its halo.

The count leaves out the local wiring of the spine's own logic (the spine context, the
central file and the FIFOs), which uses the same tracks. At 60% use the spine was
51.84 um, and on it the top overflowed global routing at the platform's derate and
left 27,179 violations after the detailed router's first iteration (runs top_grt_2 and
top_route_2). At 45% global routing has no overflow (run top_grt_3), and the detailed
route ends clean (runs top_route_3 and top_route_4).

Die
~~~

The die follows from these sizes (``flow/top/geometry.tcl``). In width, four tiles and
three 6.48 um channels take 4 x 117.504 + 3 x 6.48 = 489.456 um. Each end adds a
2.16 um margin, a 4.32 um gap for the pins, the 16.72 um SRAM column and a 12.96 um
channel, rounded up to the tile's 0.432 um grid, 36.288 um in all, so the die is
562.032 um wide and the channel in front of each SRAM column is 13.088 um. In height,
two rows, the spine and two margins take 2 x 58.32 + 69.12 + 2 x 2.16 = 190.08 um.
The lower row runs from y = 2.16 to 60.48 um, the spine to 129.60 um and the upper row
to 187.92 um. The core lies 2.16 um inside the die.

SRAMs and the top's logic
~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM stands unrotated (R0, R180, MX or MY), because a rotated SRAM cannot be
built in a FinFET process, whose devices all run one way. The top's floorplan check
(``make -f flow/top/top.mk top-check``) rejects any other orientation. The macro is
16.72 um wide and 42 um tall, with all signal pins on M4 on its west edge in R0, and it
blocks M1 to M4 only, so the top routes over it on M5 to M7. Each SRAM's role is found
by its instance name, and each is turned so that its pins face the array. An SRAM
stands centred in the height of its row or of the spine.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Place
     - Lower left (um)
     - Orientation
     - Pins face
   * - input buffer 0
     - west column, upper row
     - 6.480, 137.760
     - MY
     - east
   * - input buffer 1
     - west column, lower row
     - 6.480, 10.320
     - MY
     - east
   * - input buffer 2
     - east column, upper row
     - 538.832, 137.760
     - R0
     - west
   * - input buffer 3
     - east column, lower row
     - 538.832, 10.320
     - R0
     - west
   * - context image
     - west column, spine
     - 6.480, 74.040
     - MY
     - east
   * - output buffer 0
     - east end of the spine, flush with the rows' east edge
     - 509.024, 74.040
     - R0
     - west, into the spine
   * - output buffer 1
     - east column, spine
     - 538.832, 74.040
     - R0
     - west, into the 13.088 um gap

No region holds the top's logic, and the placer puts it where its connections pull.
Each feeder lands beside its input buffer at an end of the die (runs top_place_1 and
top_place_2). The control, the spine context and the central file sit west of the
spine's centre near the register port (central file near x = 215 um and spine context
near x = 132 um in run top_place_1), and two thirds of the top's registers lie in the
die's west quarter (run top_cts_6). A region of 120 um at the spine's centre for the
feeders, the central file, the sequencer and the spine context was tried and made every
figure worse (run top_place_1), so it is not used.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, north to south
     - Count
   * - west, at the spine's height
     - M4
     - ``rst_n``, ``reg_rst_n``, ``reg_clk``, ``reg_req``, ``reg_we``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``,
       ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``,
       ``in_valid``, ``in_ready``, ``in_data[63:0]``
     - 158
   * - east, at the spine's height
     - M4
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``
     - 66
   * - north, middle
     - M5
     - ``clk``, on the track nearest the die's centre (x = 281.004 um)
     - 1
   * - top face
     - M9
     - ``VDD`` and ``VSS`` straps (section Power grid and IR drop)
     - 55 each

The pin script (``flow/top/pins.tcl``) spreads each side's pins evenly over the M4
tracks from y = 62.48 to 127.60 um, the spine's height less 2 um at each row, and
stops on a port that its plan does not list. The top routes signals on M2 to M7. Over
each tile it closes M1 to M5, and M6 outside the band, 0.5 um inside the tile's edges
and on to the die's edge on the side away from the spine, which has no pin
(``flow/top/tile_cover.tcl``), so the top's wires reach the tile pins from the spine and
cross a tile only in its band or on M7.

Power grid and IR drop
----------------------

The static IR drop limit is 3% of the 0.70 V typical supply, 21 mV, with each SRAM
counted at 3 mW. The drops of the two levels add, so the limit is split into 1% (7 mV)
inside a tile and 2% (14 mV) at the top.

Tile grid
~~~~~~~~~

The tile's grid (``flow/tile/pdn.tcl``) feeds the rows from M1 and M2 rails and runs M5
straps over the whole height. Its M6 straps lie in the north and south thirds only,
because the band's obstruction keeps the grid out of the middle, and they are the
tile's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (each rail)
     - Extent
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - whole height
   * - M6
     - 0.288 um
     - 5.4 um
     - north and south thirds, four straps of each rail in each (the supply pins)

Vias join M1 to M2, M2 to M5 and M5 to M6. The band's cells are fed along M5 from the
M6 straps on both sides, which is why the band is in the middle third. We estimate the
drop along an M5 strap as r J p L^2 / 2, with r = 3.9 ohm/um for a 0.12 um strap,
p = 5.4 um and J = 6.158 mW / 0.7 V / 6,478 um2 of core = 1.36 uA/um2 (the tile's
power in run signoff_tile_5). The nearest M6 straps of one rail on either side of the
band are 4 x 5.4 = 21.6 um apart, so the farthest band cell is L = 10.8 um from one, and
the drop is about 1.7 mV of the 7 mV share. With the band at an edge, its far cells
would be fed from one side only over about twice that length, at about four times the
drop (design review, finding R8).

Top grid
~~~~~~~~

The top's grid (``flow/top/pdn.tcl``) feeds its own rows as the tile does and lays a
mesh on M7 to M9 over the whole die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (each rail)
     - Extent
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the top's rows
   * - M5
     - 0.12 um
     - 5.4 um
     - the top's rows
   * - M5 over each SRAM
     - 0.12 um
     - 2.16 um
     - across the SRAM's M4 supply pins
   * - M6
     - 0.288 um
     - 10.8 um
     - off the tiles (spine, SRAM columns, margins)
   * - M7
     - 0.544 um
     - 5.4 um
     - whole die, over the tiles too
   * - M8
     - 1.6 um
     - 10 um
     - whole die
   * - M9
     - 1.6 um
     - 10 um, ``VSS`` 5 um east of ``VDD``
     - whole die, the top's supply pins

M7 crosses every tile and lands on the tile's M6 supply pins in its outer thirds
through M6 to M7 vias. No top strap runs on M6 over a tile: temporary M6 obstructions
hold the grid generator off the tiles and are removed once the grid is built
(``flow/top/pdn_post.tcl``), so the band stays free. The M9 ``VDD`` straps lie on
multiples of 10 um from the die's centre, at x = 11.016 + 10k um, and the ``VSS``
straps 5 um east of them, 55 of each (k = 0 to 54).

The supply bumps of the geometry script are 16 um pads on a 50 um square lattice for
each rail, ``VDD`` and ``VSS`` rows alternating every 25 um and the ``VSS`` bumps 5 um
east of the ``VDD`` columns, so that each bump lands on an M9 strap of its own net and
both rails have bumps over the SRAM columns. That is 33 bumps a rail. The plan's 100 mW
is 100 / 0.7 = 143 mA a rail, 4.3 mA a bump. The flow's own estimate fed at these bumps
(``make -f flow/top/top.mk top-ir``) gave 1.59% on ``VDD`` and 1.75% on ``VSS`` on the
first placement (run top_place_1, estimate). The drop grows with the square of the
pitch, so 55 um would give about 1.75 x (55 / 50)^2 = 2.1%, and 50 um is the coarsest
round pitch within the share. Sign-off feeds the same bumps, a point every 2 um along
the M9 strap under each pad (``power.sources``, written by ``tclsh
flow/top/geometry.tcl sources``). On the fifth pass that gave 1.88% on ``VDD`` and
1.79% on ``VSS`` with 100.07 mW analysed (run ir_bumps_1), against 0.86% and 0.73%
with every M9 strap held at the supply (run signoff_top_4).

The top's analysis must carry the tiles' current. Each tile's own run power is placed
at its supply pins, and the analysed total is checked against the array's power, so
that no tile is left without current. The tile's run counts its power at ``u_tile2``,
the busiest tile of the workload, over the testbench's steady window (512 iterations
at II = 8), and the top counts the same window. Every copy at the top takes that one
figure, so the quieter tiles are covered with a margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - tile (6.158 mW at ``u_tile2``)
     - 1% (7 mV)
     - 0.49%
     - 0.52% (3.61 mV)
     - signoff_tile_5
   * - top fed at the bumps (100.07 mW analysed, every tile at 6.158 mW)
     - 2% (14 mV)
     - 1.88%
     - 1.79%
     - ir_bumps_1
   * - sum, an upper bound
     - 3% (21 mV)
     - 2.37%
     - 2.31%
     -

Clocking
--------

The clock latency limits are 595 ps from the ``clk`` port to any flop, with 100 ps skew
across the array, and 350 ps from a tile's clock pin to any of its flops, with 80 ps
skew. Both hold at SS and at FF.

Tile tree
~~~~~~~~~

The tile's tree is the flow's tree builder alone, from the ``clk`` pin through the clock
gates to the flops, with BUFx12f as its only buffer. Repair follows in the project's own
step (``flow/tile/cts_post.tcl``). ``make tile-clock`` measures the routed tree on run
signoff_tile_4's database, which run signoff_tile_5 signed off unchanged, at a mean of
272.2 ps at SS and 158.1 ps at FF (section Measured clock).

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
(``flow/top/clock_trunk.tcl``, from ``flow/top/cts_pre.tcl``) before the tree builder
runs. Every branch of a level has the same cell and the same length of wire, so the
balance holds at SS and at FF alike. The script finds the tiles' clock pins, takes the
spine's axis midway between the two rows of pins, and places the buffers from them.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Wire to the next level
   * - root
     - 3 um below the ``clk`` pin, north edge
     - about 92 um down the channel between ``u_tile1`` and ``u_tile2``
   * - center
     - spine axis, x = 281.0 um, the mean of the four columns
     - 62 um west and east
   * - half
     - spine axis, midway between the center and a pair (x = 219.0 and 343.0 um)
     - 62 um
   * - pair
     - spine axis, midway between two tile columns (x = 157.0 and 405.0 um)
     - 62 um
   * - column
     - spine axis at each tile column (x = 95.1, 219.0, 343.0 and 467.0 um)
     - 34.7 um up and down to the two tiles' clock pins

Each column buffer also feeds the top's registers of its region, which runs halfway to
the neighbouring columns (bounds at x = 157.0, 281.0 and 405.0 um). A region's
registers hang on a tap after a short row of BUFx12f stages beside the column buffer,
five to a row at a 4 um pitch (``TRUNK_TAP_STAGES``, one count for each column). Its
clock gates hang on a second tap that leaves the row ``TRUNK_GATE_ADVANCE`` stages
earlier (again one count for each column), because a gate's own delay and its small
tree come before its registers' edge. A region with fewer than 16 registers joins the
neighbour whose column is nearest to them. The tree builder builds only the local trees
below the taps, behind each clock gate, and ``reg_clk``'s small tree at the west end,
with BUFx12f and at most 60 um of wire between buffers.

The stage count of each region is set so that its registers land at the tiles' mean
arrival in the routed array (flat timing), since routing slows the top's local trees
more than the trunk and the tiles' own trees. One stage adds about 18 ps at SS and
11 ps at FF (run top_cts_6). The regions differ in how many registers they hold, so
their trees differ in depth and their counts differ too. The stages stand in place of
the balancing that the builder did by itself with chains of up to 14 delay buffers.
They are the trunk's own cell with short wires, so they scale between corners like the
tile's tree, which is built of the same buffer.

.. list-table::
   :header-rows: 1

   * - Column and region
     - Registers, clock gates (top_cts_6)
     - Stages, advance in the fourth pass
     - After the tiles' mean at SS, registers and gated registers (top_route_4)
     - Stages, advance now (commit a71639d)
   * - 0, west of x = 157.0 um
     - 1,660, 100
     - 7, 2
     - 49 ps, 61 ps
     - 4, 2
   * - 1, x = 157.0 to 281.0 um
     - 599, 16
     - 9, 2
     - 56 ps, 27 ps
     - 6, 1
   * - 2, x = 281.0 to 405.0 um
     - two registers, on column 1's tap
     - tile pins only
     - the two registers at 425.8 ps, 22.2 ps before the tiles' mean
     - 9, 2, used only if the region holds 16 registers or more
   * - 3, east of x = 405.0 um
     - 335, 19
     - 9, 2
     - 13 ps, 34 ps
     - 8, 3

The counts now in the flow take off about one stage for every 18 ps that the fourth
pass's registers and gated registers came late. No routed pass with them has been
measured yet.

Clock gates, SRAMs and far sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the trunk is built, each clock gate more than 10 um from the centroid of its
registers is moved there (118 gates in run top_cts_6), so its small tree is short and
the gate's clock is only its own delay and that tree ahead of its registers. The SRAMs'
clock pins are taken off the clock before the tree builder runs, because it would put
them on the tiles' macro tree far ahead of the top's registers. After the tree each
gets a BUFx12f of its own beside its clock pin, driven by the driver of the nearest
ungated register leaf of its own clock port (``flow/top/cts_post.tcl``), so that it is
clocked with the flops that feed and read it. Hung on the leaf itself, as in the fifth
pass, the SRAM's pin came after the leaf's registers: ``gen_feed[2]``'s SRAM at
515.9 ps at SS, 62 ps after the 90th percentile of the top's registers, and it set
the array's skew (record top_route_5). it. Then every sink more than 30 um from its leaf's buffer is grouped with the far sinks
within 20 um of it, and each group gets a BUFx12f at its centre
(``flow/top/clock_split.tcl``). The top's scan segments are then reordered by clock leaf
(``flow/top/scan_reorder.tcl``).

Clock nets route on M4 to M6 in the tile, never in its band, and on M4 to M7 at the
top, at the default rule at both levels (``flow/common/clear_ndr.tcl``), because the
builder's double-spaced root nets kept global routing in overflow.

The trunk's ten nets, from the root buffer to the column buffers, are routed before
the signal nets (``flow/top/trunk_route.py``). After the global route, a scratch copy
of the design in which every other net is set aside routes the trunk alone, globally
and in detail, and the flow's database takes those wires as fixed special wires, which
the detailed router leaves in place while it routes the signal nets around them.
After the detailed route they become regular wires again, checked shape by shape
against the trunk's own route. Routed with the signal nets, as in the fifth pass, the
west half's nets made detours up to free M6 tracks where the east nets ran straight
on M4 (89.1 against 62.4 um from the half buffers, 156.6 against 125.4 um from the
pair buffers), and the west tiles' clock pins came about 22 ps after the east ones'.
Routed alone on the same placement, the mirrored nets are within 1.1 um of each other
(62.5 and 61.4 um, 125.3 and 124.7 um), almost all on M4, and the column nets 69 to
73 um on M5. The project's own
scripts measure latency and skew at both levels, and flat timing of the whole array
measures them across all sinks.

Spine repeaters
~~~~~~~~~~~~~~~

After the tree, each broadcast from the top to the tiles is rebuilt
(``flow/top/spine_repeaters.tcl``) when the buffers that placement's repair put on it
drive tile pins only. Those buffers are removed, and one BUFx12f repeater per tile
column is placed on the spine's axis at the column's pin x, chained west and east from
the driver. Each repeater drives the upper and lower tile's pins of its column, which
share x because the rows are mirrored. The repeaters of successive broadcasts are
staggered over 61 rows (8.1 um either side of the axis), so that they do not stack. A
broadcast with the top's own logic on its buffers stays as placed. Some of placement's
buffers had ended over the tiles, and the routed third pass had 206 pins over the 200
ps slew limit at SS (worst 443.9 ps, run signoff_top_3). The fourth pass, with the
repeaters, had 179 (worst 243.7 ps on a ring lane, run signoff_top_4).

Measured clock
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Sinks
     - Limit
     - SS
     - FF
     - Run
   * - tile pin to tile flop
     - 350 ps, skew 80 ps
     - 235.4 to 295.1 ps, skew 59.8 ps
     - 135.9 to 171.9 ps, skew 36.0 ps
     - signoff_tile_4
   * - ``clk`` port to every flop of the array (flat timing)
     - 595 ps, skew 100 ps
     - 402.7 to 547.4 ps, skew 144.8 ps
     - 250.6 to 345.4 ps, skew 94.8 ps
     - top_route_4
   * - of these, the tiles' flops
     -
     - 402.7 to 481.1 ps, skew 78.4 ps
     - not recorded
     - top_route_4
   * - of these, the top's registers
     -
     - 425.8 to 547.4 ps, skew 121.6 ps
     - not recorded
     - top_route_4
   * - ``clk`` port to every flop, with the counts of commit a71639d
     - 595 ps, skew 100 ps
     - 395.3 to 515.9 ps, skew 120.6 ps
     - 246.2 to 336.3 ps, skew 90.1 ps
     - top_route_5
   * - of these, the tiles' flops
     -
     - 395.3 to 472.6 ps, skew 77.3 ps
     - 246.2 to 297.4 ps, skew 51.3 ps
     - top_route_5
   * - of these, the top's sinks
     -
     - 418.8 to 515.9 ps, skew 97.2 ps
     - 252.2 to 336.3 ps, skew 84.1 ps
     - top_route_5

On the fourth pass the latency is met at both corners and the skew at FF, but the skew
at SS misses by 44.8 ps, mainly because the top's registers came 13 to 56 ps after the
tiles' mean of 448.0 ps. Sign-off's own clock checks pass on the same pass, with port
skew 41.9 ps at SS (limit 50.9 ps) and clock slew 53.3 ps at TT (limit 60 ps, run
signoff_top_4). On the fifth pass, with the counts of commit a71639d, the skew at SS
is 120.6 ps, and the latest sink is the clock pin of ``gen_feed[2]``'s SRAM at the
east end. Port skew is 20.5 ps and clock slew 39.6 ps there (run signoff_top_5e).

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
other ports (below), and hold is repaired on the top's wire. No chain ends on the first
stage of a synchronizer. A scan shift simulation through every chain and a short
four-state simulation, in which no control output is unknown after reset, are the
project's own checks.

Register port on the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 81 flops on ``reg_clk`` (the register port and its acknowledge synchronizer)
become SDFH scan flops with the others after floorplan. At stitching, the end of each
top segment takes a share of them, sized so that the four segments come out equal:
21, 20, 20 and 20 flops, for segments of 1,689, 1,688, 1,688 and 1,688 flops on
release 1.2's netlist (record release_1_2). A share is walked by nearest neighbour from the segment's last ``clk``
flop, and the acknowledge synchronizer's first stage comes directly ahead of its
second. Each chain then leaves through a lockup latch (DLLx1, ``scan_lockup_k``,
transparent while ``reg_clk`` is low) to ``scan_out[k]``. The reordering after the
tree moves only the ``clk`` flops and leaves each share and its latch as stitched.
The flow's hold repair covers the hops within ``reg_clk``, since ``scan_en`` is free
in the flow's constraints. The chains stay four, and a full shift takes as many
cycles as the longest chain has flops.

In ``shift`` both clocks come from the tester in phase at 10 ns, and the shift
constraints time the two as one clock, for setup and hold. The order of the chain makes
the hop between the domains safe. The last ``clk`` flop launches into the first
``reg_clk`` flop. On release 1.2's top, ``reg_clk``'s tree reaches the port registers
49.3 ps (FF) to 85.1 ps (SS) after the pin on the mean, and ``clk``'s tree reaches
the top's own flops 261.0 ps (FF) or more after it (runs signoff_top_9 and
flat_timing_6, on sign-off's extraction), so the ``reg_clk`` flop has captured well
before the new bit arrives. The opposite order would
need a lockup latch at the hop. The latch at the end passes each bit when ``reg_clk``
falls, half a period after the edge that shifted it, so the hold of the tester's strobe
at ``scan_out`` does not depend on how far the two trees differ. While shifting,
``scan_en`` selects SI at every scan flop and opens every clock gate, so no D pin of
a ``clk`` flop and no clock-gate enable is read. The shift constraints therefore set
hold from ``reg_clk`` false at exactly those pins, named as endpoints. Without that
exception, 2,747 such paths are timed for hold and the worst misses by 208 ps at FF,
since ``reg_clk``'s tree is the earlier (record scan_signoff_1). Every other path between the two clocks is
timed in ``shift``, the chains' exits from the lockup latches to ``scan_out`` among
them.

Capture is clocked one domain at a time. With ``scan_en`` at 0 the tester gives a
capture pulse on ``clk`` or on ``reg_clk``, never on both in one cycle. A path from one
domain to the other is then captured while its launching flops hold their shifted
values, so the difference between the trees makes no race at capture, and each
synchronizer's first stage takes a settled value. A pattern that tests both domains
takes one capture cycle for each. In ``func`` the crossings keep their constraints of
release 1.0.

The six reset-synchronizer flops stay off the chains, two on ``clk`` for ``rst_n``, two
on ``reg_clk`` for ``reg_rst_n`` and the register port's two on ``reg_clk`` for
``rst_n``. They have an asynchronous reset and no scan twin, and ``test_mode`` bypasses
them so that the tester drives both resets from the pins. Their faults can therefore
not be seen through scan: the two flops of each synchronizer, the constant at the
first stage, and the synchronizer's input of each bypass multiplexer. We estimate
about 80 stuck-at faults at the pins of these cells, about 27 for each synchronizer as
counted for the first two, or 0.005% of the 1.55 million at the pins of the array's
synthesized netlists; the third synchronizer's faults were not counted. They are tested
only when a reset is released in functional operation.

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
delay. The longest such wires are the feeders' FIFO heads, which run from a feeder at
one end of the die to the tiles of the far column, across most of the array's 489 um.
Each such broadcast has one repeater per tile column (section Spine repeaters), and the
routed top meets setup at SS with +0.44 ps (run signoff_top_4). The stream and
register-port budgets leave the period less the delay and the setup uncertainty inside,
for example 4069 - 1600 - 120 = 2349 ps on the register port. The tile's scan ports use
the tile's split. At the top the scan ports share the streams' budgets in ``func``, and
in ``shift`` the tester takes 40% of the 10 ns on each side.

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
no false path or multicycle path inside one clock. In ``shift``, where the two clocks
are timed as one, the one exception is the hold false path of section Scan, whose
proof is given there.

Central-file round trip
~~~~~~~~~~~~~~~~~~~~~~~

A central-file write from any tile must be readable by any tile within 7 cycles. The
path is registered at both ends and at the central file, which the placer puts west of
the spine's centre (near x = 215 um in run top_place_1), about 250 um from the farthest
tile column at x = 467.0 um. Counting ``clk`` edges after tile A's result register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - result in tile A, and in its spine-out register
   * - 1
     - the top's write-port register beside the central file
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
   * - ``reset_request``
     - a core reset while a register write or read is outstanding, in 0.5 ns steps
       from before the core carries it out to just before its acknowledge
   * - ``block_order``
     - two kernels whose stream blocks are out of proportion to their pop rates, and
       whose streams are popped seven stages apart
   * - ``block_stress``
     - 24 short random kernels with blocks of 1 to 128 words, random pop slots and
       stages, and FEED_COUNT equal to, above and below the pops
