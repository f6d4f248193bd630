Integration notes
=================

``cgra_top`` is one gaspeite-cgra array. It is a hardened block of 562.032 x 190.080 um
on ASAP7 (run signoff_top_9) that serves one 100 MHz carrier. It holds eight hardened
tiles (``cgra_tile``, 117.504 x 58.320 um, run signoff_tile_11) in two rows facing a
central spine, and seven 256 x 64 SRAMs. The SoC places four copies, one per carrier,
and each copy is independent. Its ports, registers and behaviour are given in the
interface specification, and its floorplan, clocking and budgets in the specification.

Both levels pass sign-off in release 1.2, commit 23eb624, from one ``make signoff``
on a clean checkout, run to its end without a stop (record release_1_2). The tile
passes as run signoff_tile_11, and its rebuilt views equal the committed ones. The
top passes as run signoff_top_9, holding that tile, with setup +5.47 ps at SS, hold
+8.09 ps at FF, and routing, drc and LVS clean. Release 1.2 mends two faults of the
top's RTL (the register port during a core reset, and the input block order), and
the top's own flow puts the register port's flops on the scan chains. The open items
are listed at the end of this note. Every figure below names the run that made it. Runs are rows of the run
table in ``runs/``, with a record of each.

Instantiation
-------------

``cgra_top`` has no parameters. The context depth is the package constant
``cgra_pkg::CTX_DEPTH`` (20) and is fixed in the hardened views.

.. code-block:: systemverilog

   cgra_top u_cgra0 (
     .clk       (bb_clk),
     .rst_n     (bb_rst_n),
     .reg_clk   (cfg_clk),
     .reg_rst_n (cfg_rst_n),
     .in_valid  (carrier0_in_valid),
     .in_ready  (carrier0_in_ready),
     .in_data   (carrier0_in_data),
     .out_valid (carrier0_out_valid),
     .out_ready (carrier0_out_ready),
     .out_data  (carrier0_out_data),
     .reg_req   (cfg_req[0]),
     .reg_we    (cfg_we),
     .reg_addr  (cfg_addr),
     .reg_wdata (cfg_wdata),
     .reg_ack   (cfg_ack[0]),
     .reg_rdata (cfg_rdata0),
     .scan_en   (dft_scan_en),
     .test_mode (dft_test_mode),
     .scan_in   (dft_scan_in[3:0]),
     .scan_out  (dft_scan_out[3:0])
   );

Hand-off views
--------------

``make handoff`` collects the views from the databases that the last sign-off run of
each level judged, into ``build/handoff/``. It refuses a GDS, LEF or Liberty file
whose sha256 differs from the one in that run's report, and fails with a list when a
file is missing. ``MANIFEST.txt`` beside the views names the checkout's commit, each
level's sign-off verdict and report, and the source and sha256 (first 16 digits) of
every file. ``make signoff`` ends with ``make handoff`` and ``make handoff-retime``.

.. list-table::
   :header-rows: 1

   * - View
     - ``cgra_tile``
     - ``cgra_top``
   * - GDS
     - ``cgra_tile.gds``
     - ``cgra_top.gds``, with the tiles' layout and the SRAMs as empty cells
   * - LEF
     - ``cgra_tile.lef``
     - not written
   * - Liberty
     - ``cgra_tile_ss.lib``, ``_tt``, ``_ff``
     - not written
   * - netlist
     - ``cgra_tile.v``
     - ``cgra_top.v``, with the tiles and SRAMs as cells
   * - SPEF
     - ``cgra_tile_ss.spef``, ``_tt``, ``_ff``
     - ``cgra_top_ss.spef``, ``_tt``, ``_ff``, without the tiles' interiors
   * - SDC
     - ``cgra_tile_func_ss.sdc`` and so on, one file for each mode and corner
     - ``cgra_top_func_ss.sdc`` and so on, one file for each mode and corner

The SDC files are the constraints as sign-off applied them, with every port delay
already resolved against the clock arrival at the port registers of that corner. They
are written in ns, fF and kohm and begin with a ``set_units`` line, so that a timer
set up in the kit's ps refuses them instead of reading 1.017 ns as 1.017 ps. The three
SPEF files of a level are equal, because sign-off extracts every corner with the kit's
one set of rules (run handoff_1).

Run handoff_1 collected the 26 files from the third pass (runs signoff_tile_4 and
signoff_top_3). No hand-off of the fourth pass has been recorded.

The kit has no SRAM layout and a typical view only. The SRAMs are therefore empty
cells in ``cgra_top.gds`` and must be filled by the memory's own layout by cell name
(``fakeram_256x64``). Every timing figure of the top on a path through an SRAM rests
on its typical arcs at all three corners, derated by 10%, and is an estimate. No
abstract or Liberty of the whole top is written, so the SoC times the block from its
netlist, SPEF and the tile models (see Timing models).

Pins
----

Top
~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, north to south
     - Span
   * - west
     - M4
     - ``rst_n``, ``reg_rst_n``, ``reg_clk``, ``reg_req``, ``reg_we``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``,
       ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``,
       ``in_valid``, ``in_ready``, ``in_data[63:0]`` (158 pins)
     - y = 127.404 down to 62.700 um
   * - east
     - M4
     - ``out_valid``, ``out_ready``, ``out_data[63:0]`` (66 pins)
     - y = 127.116 down to 62.988 um
   * - north
     - M5
     - ``clk``
     - x = 281.004 um, the middle of the edge
   * - top face
     - M9
     - ``VDD`` and ``VSS``, 55 straps each
     - full height

The stream and register pins are spread evenly over the M4 tracks of the spine's
height, 2 um clear of the tile rows, each pin 0.192 x 0.024 um (``flow/top/pins.tcl``).
The supply pins are the M9 straps of the grid, 1.6 um wide and running from
y = 2.151 to 187.929 um, ``VDD`` at x = 11.016 + 10 k um and ``VSS`` at
x = 16.016 + 10 k um (k = 0 to 54). The figures were read from the routed third pass
(run top_route_3). The fourth pass starts from the same placement (record top_cts_6),
so its pins are the same. The top routes signals on M1 to M7, and M8 and M9 carry the
power grid.

Tile
~~~~

The SoC needs the tile's abstract (``cgra_tile.lef``) only to read the top's layout
in a place-and-route database. Its pins are listed here from the committed abstract,
written from the routed tile of run tile_eco_2, the database that signoff_tile_5
judged. Positions are in the tile's own orientation. The upper row stands R180 and
the lower row MY, so both rows face the spine with their north edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north, west half
     - M5
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``run``, ``stall``,
       ``ctx_*``, ``spine_feed[127:0]``
   * - north, middle
     - M5
     - ``clk`` at x = 58.752 um
   * - north, east half
     - M5
     - ``spine_cf[127:0]``, ``spine_out[31:0]``, ``spine_out_valid``,
       ``scan_out[3:0]`` (365 pins on the north edge in all)
   * - west
     - M4
     - ``west_in[31:0]``, ``west_out[31:0]``, y = 2.400 to 55.920 um
   * - east
     - M4
     - ``east_in[31:0]``, ``east_out[31:0]``, ``east_out[i]`` on the track of
       ``west_in[i]`` and ``east_in[i]`` on that of ``west_out[i]``
   * - inside
     - M6
     - ``VDD`` and ``VSS``, eight straps each, 0.288 um wide, in the north and south
       thirds

The middle third of the tile's height on M6 (y = 19.44 to 38.88 um) is free of the
tile's shapes and carries the top's buses. Elsewhere the abstract leaves gaps between
the tile's own wires on M2 to M6. The top's flow closes M1 to M5, and M6 outside the
band, over every tile (``flow/top/tile_cover.tcl``), so that its wires never depend on
where the tile's own router put its wires. The cover stops 0.5 um inside the tile's
edges, where the pins are, except on the edge that faces away from the spine, which
has no pin: there it runs on to the die's edge, since the top's router otherwise ran
120 um nets on M2 along that strip. The first routed top, built on an earlier
abstract, used such gaps, and sign-off's lvs found 28 shorts (run signoff_top_1). A
tool that routes over the tiles must close them in the same way.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
     - Uncertainty (setup, hold)
     - Source
   * - ``clk``
     - 983.04 MHz (1017.25 ps)
     - 100 MHz
     - 30 ps, 8 ps
     - baseband PLL
   * - ``reg_clk``
     - 245.76 MHz (4069 ps)
     - 100 MHz, in phase with ``clk``
     - 120 ps, 8 ps
     - host's register clock, asynchronous to ``clk`` in func

The block's constraints (``constraints/cgra_top.sdc``) set the uncertainties above in
both modes and no other clock margin, so the jitter of each clock at its pin must fit
inside them. They set no source latency and no clock transition. Both clock pins are
timed as driven by a ``BUFx4_ASAP7_75t_R``, the driving cell of every input, so the
SoC's tree must give each pin an edge at least as fast as that cell would. The block
times both clocks with a 50% duty cycle. Its flops use the rising edge, and the
latches of its clock gates are open while the clock is low. Every crossing between
the two clocks is synchronized inside the block, so the SoC needs no relation between
them in func. In shift both must come from the tester in phase.

The block builds its own tree from each pin, and its clocks are propagated from the
pins. Every port budget counts from the mean clock arrival at the registers on that
port's paths. The SoC's tree must therefore clock the registers on its side of each
port at that mean arrival, which means matching the block's insertion delay. The
figures for release 1.2's top are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - registers on port paths, spread about their mean (SS)
     - 26.2 ps
     - 50.9 ps (5% of the period)
     - signoff_top_9
   * - clock slew at the registers' clock pins (TT)
     - 33.1 ps
     - 60 ps
     - signoff_top_9
   * - array latency from ``clk``, every flop (SS)
     - 411.6 to 489.1 ps, skew 77.5 ps
     - 595 ps, skew 100 ps
     - flat_timing_6
   * - array latency from ``clk``, every flop (TT)
     - 312.5 to 373.2 ps, skew 60.7 ps
     - 595 ps, skew 100 ps
     - flat_timing_6
   * - array latency from ``clk``, every flop (FF)
     - 257.3 to 312.5 ps, skew 55.3 ps
     - 595 ps, skew 100 ps
     - flat_timing_6
   * - top's own sinks from ``clk`` (SS)
     - 416.8 to 489.1 ps
     -
     - flat_timing_6

Sign-off read the mean arrival at the port registers as 450.8 ps for ``clk`` and
85.1 ps for ``reg_clk`` at SS, 342.3 ps and 61.6 ps at TT, and 282.2 ps and 49.3 ps
at FF (run signoff_top_9). The SoC must take the figure from the views that are
finally handed off.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Clears
     - While asserted
   * - ``rst_n``
     - ``clk``
     - control and status, central file, spine context, counters, stream FIFOs and
       the buffers' state (not the SRAM contents). A running kernel is abandoned
       without DONE.
     - ``in_ready`` and ``out_valid`` are 0 and no register request is acknowledged
   * - ``reg_rst_n``
     - ``reg_clk``
     - the register port's handshake only
     - ``reg_ack`` is 0

Each reset is asserted asynchronously and released through a two-stage synchronizer
in its own domain (``rtl/cgra_reset_sync.sv``), and the register port takes ``rst_n``
through a third one on ``reg_clk``, so the SoC may drive either reset from any
clock. Every other flop has a synchronous reset, so the clocks must run while a reset
is low. Hold ``rst_n`` low for at least four ``clk`` cycles and ``reg_rst_n`` for at
least four ``reg_clk`` cycles. The top's flops leave reset at the first ``clk`` edge
after the synchronizer releases. The loader, the spine context and the feeders follow
one edge later, because each takes the core reset through a register of its own. The
tiles follow two edges later, through the top's register and then the tile's own pin
register.

The two resets may be asserted and released in either order. At power-up we release
both and then program the block. The first cycle after either reset behaves as any
other.

A reset of one domain alone leaves the other domain running:

* A core reset alone clears the core as in the table. A register request that is
  outstanding waits and is carried out once the core reset ends. If the core had
  already carried it out, it is carried out a second time. Every register write is
  idempotent except a write of CTRL, so the host must not reset the core during a
  CTRL write.
* A register-port reset alone clears the handshake and drops ``reg_ack``. A write
  that the core has already carried out stays done, and the core's registers keep
  their values.

The held address, write data and read data of the register port have no reset, so a
reset of one domain never clears a word that the other may be sampling. The interface specification, section Clocks and
resets, gives the outcome of each case.

Register port and map
---------------------

The host uses a four-phase handshake on ``reg_clk``. It raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises,
then lowers ``reg_req`` and waits for ``reg_ack`` to fall. The round trip of a write
and of a read is given in the interface specification, section Register port.
Addresses are 12-bit word addresses. Unmapped addresses read 0 and
ignore writes. The fields are given in the interface specification, section Register
map.

.. list-table::
   :header-rows: 1

   * - Address
     - Registers
     - Use
   * - 0x000 to 0x004
     - CTRL, STATUS, II, COUNT, STAGES
     - commands (START, LOAD, CLEAR), status and kernel shape
   * - 0x008 to 0x00B
     - LOAD_ROW, LOAD_SLOT, LOAD_WORDS, LOAD_MASK
     - context-load descriptor
   * - 0x020 to 0x02E
     - FEED_CTRL, FEED_COUNT, FEED_ADDR of feeders 0 to 3 (0x020 + 4f)
     - stream descriptors
   * - 0x100 to 0x10F
     - CF 0 to 15
     - central file (live-ins and live-outs)
   * - 0x400 to 0x44F
     - SPINE s.w (0x400 + 4s + w)
     - spine context, 20 slots of four words
   * - 0x800 to 0x9FF
     - IMAGE r.h (0x800 + 2r + h)
     - context image, 256 rows of two words

Loading is slow next to a kernel. A full context image is 512 register writes, about
10 us. The loader then sends one word a cycle to the units, so copying the whole
image takes 512 ``clk`` cycles plus a few for each of the 32 loads, about 0.65 us.
The image and the LOAD registers may be written while a kernel runs, so the next
kernel can be prepared behind the current one.

Port budgets
------------

Each budget is the time that the SoC may use outside the block, counted from the mean
clock arrival at the block's port registers (see Clocks). Inputs are timed as driven
by a ``BUFx4_ASAP7_75t_R`` and outputs into 10 fF (``constraints/cgra_top.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``in_valid``, ``in_data``, ``out_ready``
     - ``clk``
     - arrive within 500 ps
     - as func
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk``
     - needed 450 ps before the next edge
     - as func
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - arrive within 1.6 ns
     - as func
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - needed 1.6 ns before the next edge
     - as func
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk``
     - arrive within 500 ps
     - arrive within 4.0 ns
   * - ``scan_out``
     - ``clk``
     - needed 450 ps before the next edge
     - needed 4.0 ns before the next edge
   * - ``rst_n``, ``reg_rst_n``
     - own clock
     - none outside. Inside, assertion reaches the synchronizer within one period
       of its clock.
     - as func

Every minimum input and output delay is 0. An input must therefore not change before
the clock's mean arrival at the block's port registers, and an output may change from
that arrival on. In func ``scan_en`` and ``test_mode`` are held at 0 and sign-off
times them as constants.

Hold from ``in_data`` to the input writer is met inside the block (run
signoff_top_9), where the block's worst hold slack is +17.6 ps at SS and +8.09 ps at
FF.

The tile's ports are internal to the block. They are listed for a timer that reads
the tile models (``constraints/cgra_tile.sdc``). Every tile port is registered inside
the tile, and each side keeps its path to the pin within 40% of the period.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - func
     - shift
   * - every input and output but ``clk``, scan ports included
     - input and output delay 610.35 ps (60% of the period), minimum 0
     - 6.0 ns, minimum 0
   * - environment
     - inputs and ``clk`` driven by a ``BUFx4_ASAP7_75t_R``, outputs into 5 fF
     - as func

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical. The top's grid
(``flow/top/pdn.tcl``) has M1 and M2 rails, M5 straps every 5.4 um and M6 straps every
10.8 um for its own cells, with no M6 over a tile. Above them lies a mesh of M7 straps
every 5.4 um, M8 every 10 um and the M9 supply straps, one pair every 10 um. M7 lands
on each tile's M6 supply pins. Over each SRAM, M5 straps every 2.16 um cross its M4
supply pins. The SoC feeds the M9 straps from its bumps or its own upper grid. The
flow's drop estimate placed 33 bumps a rail on a 50 um lattice, ``VDD`` and ``VSS``
rows alternating every 25 um (``tclsh flow/top/geometry.tcl bumps``, run
top_place_1).

The specification's 3% static drop is split into 1% inside a tile and 2% at the top.
Sign-off feeds the top's analysis at those bumps, 264 points a rail along the M9
straps under the pads (record ir_bumps_1), so the SoC's drop to the bumps comes on top
of the figures below. Power is counted at TT over
the workload's steady window (512 iterations at II = 8). The tile's run counts the
busiest tile (``u_tile2``), and the top counts every tile copy at that figure, with
each tile's current placed at its supply pins. Each SRAM counts at its Liberty power
plus the specification's 3 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - tile power, ``u_tile2``
     - 6.170 mW
     -
     - signoff_tile_11
   * - array power as sign-off analyses it, every tile at 6.170 mW (an upper bound)
     - 100.23 mW
     -
     - signoff_top_9
   * - array power with each tile at its own activity (estimate)
     - about 75 mW
     -
     - power_workload_1
   * - tile drop, ``VDD`` / ``VSS``
     - 0.50% / 0.52%
     - 1%
     - signoff_tile_11
   * - top drop fed at the bumps, ``VDD`` / ``VSS``
     - 1.874% / 1.785%
     - 2%
     - signoff_top_9

The two levels add to at most 2.390% against 3% (``make ir-total``, record
release_1_2). The
estimate of about 75 mW measured two tiles on their netlists (``u_tile2`` and
``u_tile5``), interpolated the other six over the RTL's toggle rates and took the top's
own cells from the third pass. The plan's figure is 100 mW. Activity comes from
zero-delay simulations, so glitch power is left out at both levels.

Timing models
-------------

The SoC times the block from its handed-off views: the top's netlist and SPEF, the
tile's Liberty at the same corner, the kit's cells and the SRAM's typical view, under
the top's SDC for the mode and corner. ``make handoff-retime`` does exactly this in
OpenSTA (``scripts/handoff_retime.tcl``) and prints the worst slack and TNS of setup
and hold for func and shift at SS, TT and FF. It fails when a view is missing, the
netlist does not link, a driven net has no parasitics, or a register's clock pin sees
no rising or no falling edge of its clock. It prints slack without judging it, since
sign-off does that.

The kit's clock gates (``ICG*``) put the condition ``(ENA) + (!ENA * SE)`` on their
``CLK`` to ``GCLK`` timing arc. With ``scan_en`` held at 1, as the shift SDC holds it,
OpenSTA then passes no rising edge through a gate, and every register behind one has
no clock and is not timed: 3,983 of the top's 6,774 register clock pins (run
handoff_4). On the kit's files the shift re-timing timed 9,205 endpoints instead of
18,360, and at FF none of the chains' exits to ``scan_out`` (run handoff_2). The script
therefore reads the SEQ libraries from run-time copies in which each clock gate's
timing arc has no condition (its power groups keep theirs), and ``make
handoff-retime-self-test``, run by ``make handoff-retime``, reads the kit's files as
they are in shift at SS and requires the clock check to stop on those registers. An
SoC that times the block in OpenSTA in shift needs the same change, or the clock gates'
registers are left out of its shift timing without a warning. So are the ports whose
delays the handed-off SDC refers to such a register's clock pin: the SDC names one
reference pin for each corner, and at FF in shift it is a gated flop of the central
file (``u_central_file.gen_entry[5].word[6]``), which left ``in_ready``, ``out_valid``
and the four ``scan_out`` ports unconstrained there (record handoff_3).

The tile's Liberty (``views/cgra_tile_ss.lib``, ``_tt``, ``_ff``) is written from the
routed tile's own timing tables (``scripts/liberty_tables.py``, run flat_timing_2).
Setup and hold of each input are tables of the clock slew at ``clk`` and the data slew
at the pin, with the tile's 5% OCV already in them, so the SoC must add no check
derate on them. Each output has two ``rising_edge`` arcs, the latest and the earliest
(marked ``sdf_cond : "early"``), as tables of clock slew and load. They are written
without derates, and the SoC derates them as it derates any cell. The clock pin's
insertion delay is a table of clock slew. The tables reach clock slews of 5 to
160 ps, data slews of 5 to 480 ps and loads of 1 to 96 fF. OpenSTA, Yosys and ABC
read them.

On release 1.2's views (run handoff_4), ``make handoff-retime`` reproduces sign-off's
worst setup and hold slack in func and in shift at SS, TT and FF, all twelve figures
to the 0.1 ps: func setup +5.5, +158.7 and +226.5 ps, shift setup +1139.8, +1112.4
and +1096.3 ps, and hold +17.6, +14.4 and +8.1 ps in both modes, as in sign-off.

The committed models, of the port-buffered tile (runs signoff_tile_7 and
signoff_tile_9), agree with flat timing within the specification's 10 ps at every
tile-boundary endpoint. ``make flat-timing`` compares the two on sign-off's netlist
and extraction (run flat_timing_6, release 1.2's top and tile):

.. list-table::
   :header-rows: 1

   * - Corner
     - Checks over 10 ps
     - Worst difference
     - Run
   * - SS
     - 0 of 7,808
     - +9.61 ps, ``u_tile0/west_in[0]`` hold
     - flat_timing_6
   * - TT
     - 0 of 7,808
     - +7.06 ps, ``u_tile0/west_in[0]`` hold
     - flat_timing_6
   * - FF
     - 0 of 7,808
     - +5.24 ps, ``u_tile0/west_in[0]`` hold
     - flat_timing_6

The earlier tile's models missed on every hop from ``scan_out[0]`` or
``scan_out[2]`` (60 of 7,808 checks at SS, worst -31.6 ps, run flat_timing_3): those
two pins hung on 3.1 and 0.55 kOhm of the tile's own wire, which a table against a
lumped load cannot split. A BUFx2 at each ``scan_out`` pin, placed at stitching,
removed the cause.

Scan
----

The block has four chains. Chain k runs from ``scan_in[k]`` through chain k of
``u_tile0`` to ``u_tile7``, then the top's own segment k on ``clk``, then a share of
the register port's flops on ``reg_clk``, and leaves through a lockup latch on
``reg_clk`` to ``scan_out[k]``. In shift both clocks must come from the tester in
phase at 100 MHz, with ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_en`` holds every
clock gate open, and ``test_mode`` bypasses the reset synchronizers so that the tester
drives the resets. In func both must be held at 0. Inputs change and outputs are
strobed within the tester's 40% of the period on each side of the clock edge, and
``scan_out`` changes when ``reg_clk`` falls. The shift SDC times the two clocks as one
and sets a single exception between them: hold from ``reg_clk`` is false at the D pins
of ``clk``'s flops and at the enables of the clock gates, which the mode never reads
(specification, section Scan). A SoC that times the block in shift keeps that
exception, or it sees up to 208 ps of false hold misses at FF there (record
scan_signoff_1).

Capture must be clocked one domain at a time: with ``scan_en`` at 0, a capture cycle
pulses ``clk`` or ``reg_clk``, never both. ``reg_clk``'s registers are clocked about
365 ps ahead of ``clk``'s at SS (mean arrivals 85.1 and 450.8 ps at the port
registers, run signoff_top_9), so a capture on both at once
would race on every path between the two domains. A pattern that tests both domains needs a capture cycle
for each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - flops in a tile's chains 0 to 3
     - 1,124, 1,124, 1,124, 1,125
     - signoff_tile_4
   * - flops in the top's segments, ``reg_clk`` flops included
     - 1,689, 1,688, 1,688 and 1,688, of which 21, 20, 20 and 20 on ``reg_clk``
     - release_1_2
   * - flops in the array's chains 0 to 3
     - 10,681, 10,680, 10,680, 10,688 (0.07% apart)
     - release_1_2
   * - shift through every chain of the routed top, both clocks running
     - 96 bits a chain, none wrong; each of the 81 ``reg_clk`` flops changed at
       least 34 times
     - release_1_2
   * - shift timing at SS
     - setup +1.14 ns (lockup latch to ``scan_out[2]``), hold +17.6 ps; at FF hold
       +8.09 ps
     - signoff_top_9

The top's own flops on ``clk`` are split into four segments of equal count, and the
81 flops on ``reg_clk`` go to their ends, 21, 20, 20 and 20, so that the segments end
equal (``flow/top/scan_stitch.tcl``). The six reset-synchronizer flops are on no
chain (see the specification, section Scan). Chain 0 of release 1.2's top inverts
from ``scan_in[0]`` to ``scan_out[0]``; chains 1 to 3 do not (record release_1_2). A
full load takes 10,688 shift cycles, 106.9 us at 100 MHz (``make scan-sim-top`` runs
the shift).

Known limits
------------

* One kernel runs at a time. A context load and a kernel never overlap, and a START or
  LOAD while busy is refused.
* II is at most 20 (``CTX_DEPTH``), the stage count at most 8 and the iteration count
  at most 65,535.
* ``in_ready`` is low while no kernel runs, so input cannot be sent ahead of START. The
  host must send the blocks in exactly the order that the interface specification
  gives, which follows the kernel's pop schedule. A kernel that pops a stream fewer
  times than its FEED_COUNT can end before all of that stream's words are taken, and
  the host drops the rest before the next START.
* Register files are not cleared between kernels. A recurrence must take its first
  value through SELFIRST.

Open items
----------

``signoff/pending`` has no row, since every sign-off check of both levels passes in
release 1.2. These items remain:

* Margins are thin in two places on release 1.2's top: setup at SS +5.47 ps, inside
  the block order's due counters, and hold at FF +8.09 ps (run signoff_top_9).
* The array's power as sign-off analyses it is an upper bound, and the figure with
  each tile at its own activity is an estimate (see Power).
* The six reset-synchronizer flops are on no scan chain, so about 80 stuck-at faults
  (an estimate) at their pins and at the bypass multiplexers' synchronizer inputs are not tested
  through scan (see the specification, section Scan).
