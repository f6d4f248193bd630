Integration notes
=================

``cgra_top`` is one gaspeite-cgra array, a hardened block of 562.032 x 190.080 um on
ASAP7 (run top_place_6) that serves one 100 MHz carrier. It holds eight hardened tiles
(``cgra_tile``, 117.504 x 58.320 um, run tile_place_1) in two rows facing a central
spine, and seven 256 x 64 SRAMs. The SoC places four copies, one per carrier, and each
copy is independent. Its ports, registers and behaviour are given in the interface
specification, and its floorplan, clocking and budgets in the specification.

The block is not signed off. The tile passes sign-off (run signoff_tile_4), the top
fails it on its third pass (run signoff_top_3), and the open items are listed at the
end of this note. Every figure below names the run that made it. Runs are rows of the
run table in ``runs/``, with a record of each.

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
level's sign-off verdict and report, and the source and sha256 of every file.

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
already resolved against the clock arrival at the port registers of that corner. So
the three corners of one mode differ only in the reference pin of the port delays.
They are written in ns, fF and kohm and begin with a ``set_units`` line, so that a
timer set up in the kit's ps refuses them instead of reading 1.017 ns as 1.017 ps.
The three SPEF files of a level are equal, because sign-off extracts every corner
with the kit's one set of rules.

The kit has no SRAM layout and a typical view only, so the SRAMs are empty cells in
``cgra_top.gds`` and must be filled by the memory's own layout by cell name
(``fakeram_256x64``). Every timing figure of the top on a path through an SRAM rests
on its typical arcs at all three corners, derated by 10%, and is an estimate.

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
The figures are read from the routed third pass (run top_route_3). The supply pins
are the M9 straps of the grid, 1.6 um wide and running from y = 2.151 to 187.929 um,
``VDD`` at x = 11.016 + 10 k um and ``VSS`` at x = 16.016 + 10 k um (k = 0 to 54).

Tile
~~~~

The SoC needs the tile's abstract (``cgra_tile.lef``) only to read the top's layout
in a place-and-route database. Its pins are listed here for completeness, from the
views of the routed tile (run tile_eco_2).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - ``clk`` at x = 58.752 um, ``rst_n``, ``run``, ``stall``, ``ctx_*``,
       ``spine_feed[127:0]``, ``spine_cf[127:0]``, ``spine_out[31:0]``,
       ``spine_out_valid``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]`` (365 pins)
   * - west
     - M4
     - ``west_in[31:0]``, ``west_out[31:0]``
   * - east
     - M4
     - ``east_in[31:0]``, ``east_out[31:0]``, each on the track of its west partner
   * - inside
     - M6
     - ``VDD`` and ``VSS``, eight straps each, 0.288 um wide, in the north and south
       thirds

The tile blocks M1 to M6 except the middle third of its height on M6 (y = 19.44 to
38.88 um), which the top uses for the input buffers' buses.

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

The block times both clocks with a 50% duty cycle. Its flops use the rising edge, and
the latches of its clock gates are open while the clock is low. The uncertainties are
what the SoC's jitter at the pins may use. Every crossing between the two clocks is
synchronized inside the block, so the SoC needs no relation between them in func. In
shift both must come from the tester in phase.

Both clock pins were timed as driven by a ``BUFx4_ASAP7_75t_R``, and the SoC's tree
must deliver at least that drive at each pin. The block balances its own tree from
its pins, so the SoC's tree only has to match the block's insertion delay at the
port registers, from which every port budget below counts. In run handoff_1 (the
routed third pass's sign-off extraction, early and late with the 5% OCV) that mean
arrival is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 551.7 to 639.5 ps
     - 418.2 to 485.2 ps
     - 346.3 to 398.3 ps
   * - ``reg_clk``
     - 71.9 to 86.5 ps
     - 51.9 to 61.5 ps
     - 41.8 to 49.2 ps

The array's clock misses the specification's 595 ps latency and 100 ps skew. Flat
timing of the routed third pass put every flop of the array between 478.6 and
779.8 ps from ``clk`` at SS (skew 301.2 ps) and between 304.5 and 520.5 ps at FF
(run top_route_3). These figures and the insertion delays above come from the third
pass's tree and will change with the top's next clock tree.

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
       the buffers' state (not the SRAM contents); a running kernel is abandoned
       without DONE
     - ``in_ready`` and ``out_valid`` are 0 and no register request is acknowledged
   * - ``reg_rst_n``
     - ``reg_clk``
     - the register port's handshake only; a write that the core has already carried
       out stays done and its acknowledge is dropped
     - ``reg_ack`` is 0

Each reset is asserted asynchronously and released through a two-stage synchronizer
in its own domain, so the SoC may drive it from any clock. Every other flop has a
synchronous reset, so the clocks must run while a reset is low. Hold ``rst_n`` low
for at least four ``clk`` cycles and ``reg_rst_n`` for at least four ``reg_clk``
cycles. The top's flops leave reset at the first ``clk`` edge after the
synchronizer releases, and the tiles, the loader, the spine context and the feeders
one edge later, because each takes the core reset through a register of its own.

The two resets may be asserted and released in either order. At power-up we release
both and then program the block. A register request raised while the core is in
reset waits, and is carried out once the core reset ends. The held address, write
data and read data have no reset, so a reset of one domain never changes a word that
the other may be sampling. The first cycle after either reset behaves as any other.

A reset of one domain alone is safe with one exception: a core reset during a write
of CTRL can carry that write out twice, because it is the only register write that
is not idempotent. The interface specification, section Clocks and resets, gives the
outcome of each case.

Register port and map
---------------------

The host uses a four-phase handshake on ``reg_clk``. It raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises,
then lowers ``reg_req`` and waits for ``reg_ack`` to fall. A write takes about four
``reg_clk`` cycles plus three ``clk`` cycles, about 19 ns, and a read two ``clk``
cycles more. Addresses are 12-bit word addresses. Unmapped addresses read 0 and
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
10 us, and the 32 loads that copy it to the units take about 0.5 us of ``clk`` after
their register writes. The image and the LOAD registers may be written while a kernel
runs, so the next kernel can be prepared behind the current one.

Port budgets
------------

Each budget is the time that the SoC may use outside the block, counted from the mean
clock arrival at the block's port registers (above). Inputs were timed as driven by a
``BUFx4_ASAP7_75t_R`` and outputs into 10 fF.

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
     - assertion reaches the synchronizer within one period of its clock
     - as func

Every minimum input and output delay is 0. An input must therefore not change
before the clock's mean arrival at the block's port registers, and an output may
change from that arrival on. Hold on ``in_data`` is missed inside the block at present
(see the open items).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical. The top's grid
(``flow/top/pdn.tcl``) has M1 and M2 rails and M5 and M6 straps for its own cells,
with no M6 over a tile, and a mesh of M7 straps every 5.4 um, M8 every 10 um and the
M9 supply straps above. M7 lands on each tile's M6 supply pins. Over each SRAM, M5
straps every 2.16 um cross its M4 supply pins. The SoC feeds the M9 straps from its
bumps or its own upper grid. The flow's drop estimate placed 33 bumps a rail on a 50
um lattice, ``VDD`` and ``VSS`` rows alternating every 25 um (``tclsh
flow/top/geometry.tcl bumps``).

The specification's 3% static drop is split into 1% inside a tile and 2% at the top,
counted from the M9 straps, and the SoC's drop to those straps comes on top of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - tile power in the workload
     - 3.96 mW (``u_tile0``)
     - signoff_tile_4
   * - array power in the workload
     - **not yet measured**
     - the top's sign-off power check on a pass whose workload passes on the final
       netlist
   * - tile drop, share 1%
     - 0.37% (ideal supply at its M6 pins)
     - signoff_tile_4
   * - top drop, share 2%
     - **not yet measured on the third pass**
     - the top's sign-off ir check on the same run as the array power
   * - top drop on the first pass (estimate)
     - 0.80% on ``VDD``, 0.85% on ``VSS``
     - signoff_top_1

The first pass's figure fed ideal supplies at every M9 strap, not at bumps, and took
the tiles' power as their views state it, so it is an estimate. On the third pass
sign-off's power and ir checks cannot run, because the workload fails on the final
netlist (run signoff_top_3). The top's figures count each SRAM at 3 mW, as the
specification asks.

Timing models
-------------

The SoC times the block from its handed-off views: the top's netlist and SPEF, the
tile's Liberty at the same corner, the kit's cells and the SRAM's typical view, under
the top's SDC for the mode and corner. ``make handoff-retime`` does exactly this in
OpenSTA (``scripts/handoff_retime.tcl``) and prints the worst slack and TNS of setup
and hold for func and shift at SS, TT and FF. It fails when a view is missing, the
netlist does not link, or a net has no parasitics. It prints slack without judging
it, since sign-off does that.

The tile models carry the tile's own 5% OCV on their input setup and hold arcs. The
SoC derates the models' output arcs as it derates any cell, and must not derate the
input checks again.

In run handoff_1, on the views of the routed third pass, it reproduced sign-off's
func figures at all three corners:

.. list-table::
   :header-rows: 1

   * - func
     - setup (handoff_1)
     - setup (signoff_top_3)
     - hold (handoff_1)
     - hold (signoff_top_3)
   * - SS
     - -32.4 ps, 18 endpoints
     - -32.4 ps
     - -21.2 ps, 134 endpoints
     - -21.2 ps
   * - TT
     - +124.9 ps
     - +124.9 ps
     - -19.8 ps, 178 endpoints
     - -19.8 ps
   * - FF
     - +204.4 ps
     - +204.4 ps
     - -28.1 ps, 261 endpoints
     - -28.1 ps

In shift the two differ (run handoff_1 records the figures). The handed-off SDC holds
``scan_en`` at 1, which in OpenSTA turns off the D-pin checks of every scan flop,
while sign-off's shift hold equals its func hold at each corner.

The models do not yet agree with flat timing within the specification's 10 ps. Flat
timing of the routed array differs from the model-based top by more than 10 ps on
2,845 of 7,800 tile-boundary checks at SS and 1,706 at FF, worst +99.4 ps at
``u_tile1/scan_out[0]`` (setup). At SS the model reads more hold slack than flat
timing on 771 of the 774 output hold checks that differ by more than 10 ps, so hold
on the tiles' outputs is optimistic on the models (run top_route_3). ``make
flat-timing`` repeats the comparison.

Scan
----

The block has four chains. Chain k runs from ``scan_in[k]`` through chain k of
``u_tile0`` to ``u_tile7``, then the top's own segment k, to ``scan_out[k]``. There
are no lockup latches. In shift both clocks run in phase at 100 MHz with
``scan_en`` = 1 and ``test_mode`` = 1, and ``test_mode`` also bypasses the reset
synchronizers so that the tester drives the resets. In func both must be held at 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Of which in the tiles
     - Inverting
   * - 0
     - 10,635
     - 8,992 (8 x 1,124)
     - yes
   * - 1
     - 10,636
     - 8,992 (8 x 1,124)
     - no
   * - 2
     - 10,636
     - 8,992 (8 x 1,124)
     - no
   * - 3
     - 10,644
     - 9,000 (8 x 1,125)
     - no

A full load takes 10,644 shift cycles, 106.4 us at 100 MHz. The figures come from the
shift simulation through every chain of the routed third pass, 96 bits a chain with
none wrong (``make scan-sim-top``, run top_route_3). The 81 flops on ``reg_clk`` and
the four reset-synchronizer flops are on no chain.

Known limits
------------

* One kernel runs at a time. A context load and a kernel never overlap, and a START or
  LOAD while busy is refused.
* II is at most 20 (``CTX_DEPTH``), the stage count at most 8 and the iteration count
  at most 65,535.
* ``in_ready`` is low while no kernel runs, so input cannot be sent ahead of START. The
  host must send the blocks in exactly the order that the interface specification
  gives.
* Register files are not cleared between kernels. A recurrence must take its first
  value through SELFIRST.

Open items
----------

Each item stands in ``signoff/pending`` with its figure, from runs top_route_3 and
signoff_top_3 on the third pass.

* The step after the top's clock tree hung the context image's SRAM on a ``reg_clk``
  leaf. Crossings, equivalence, the RTL comparison and the gate-level runs fail on
  it, and power and ir cannot run. The flow now keeps each SRAM on its own clock, and
  the fix waits for the next pass. The four-state reset check fails on the routed
  databases (every tile's ``spine_out_valid`` unknown from 1,335 ns), put down by
  reasoning to the same cause.
* Setup at SS misses by 32.4 ps on 18 clock-gate enables in the feeders' FIFOs and
  the input writer.
* Hold misses by 21.2 ps at SS on 134 endpoints from ``in_data`` and by 28.1 ps at FF
  on 261 scan inputs, in func and shift.
* 206 pins exceed the 200 ps slew limit at SS, worst ``u_tile3/ctx_data[7]`` at
  443.9 ps.
* The output queue's registers sit 96.0 ps from the mean clock arrival at SS against
  50.9 ps, and six clock pins of a feeder FIFO reach 103.3 ps of clock slew at TT
  against 60 ps.
* The array's clock latency and skew, and the tile models against flat timing, miss
  as stated above.
* The SRAMs have a typical view only, so every SRAM-based timing and power figure is
  an estimate, and the top's GDS holds no SRAM layout.
* No abstract or Liberty of the whole top is written. The SoC times the block from
  its netlist, SPEF and the tile models.
