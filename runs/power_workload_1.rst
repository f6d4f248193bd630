Power at the workload: the tiles' current in the top's drop analysis
====================================================================

The top's ir check places each hardened tile's power at the tile's supply pins. Sign-off
takes that power from the tile's own run, whose bench is the top's: the tile's design
file names the top's testbench and one tile instance, and the tile's final netlist is
simulated in all eight places while the power is counted at the named one. Every copy
at the top then counts with that one figure. The workload run (``+test=workload``) is a
four-tap complex FIR at II = 8 on tiles 0 to 6, 1,040 iterations. Tile 7 carries no
kernel work.

Until now the tile's run counted ``u_tile0`` over the whole run, 0 to 18,601 ns. The
kernel runs only from 9,856 to 18,326 ns of that (``run`` is high 45.5% of the time,
from the run's own activity file), and the rest loads contexts and fills the input
buffers. Run signoff_tile_4 gave 3.958 mW on that basis, and the top's analysis would
have carried 8 x 3.958 = 31.7 mW for the tiles, against 73 mW in the plan.

Activity of each tile
---------------------

``make tile-activity`` (``scripts/tile_activity.py``) builds the top's testbench on the
RTL with a dump of the eight tiles, runs the workload and counts bit toggles of every
RTL signal in each tile, its ports apart, and the rising edges of its gated clocks. The
steady window is the testbench's throughput window, from the first output word to the
257th (512 iterations), which the testbench now prints as the figures
``steady_start_ns`` and ``steady_end_ns``. Toggles per ``clk`` cycle:

========  ==================  =================  ================  ============
tile      internal, whole     internal, kernel   internal, steady  inputs,
          run (0 to 18,601)   (9,856 to 18,326)  (14,037 to        steady
                                                 18,203)
========  ==================  =================  ================  ============
u_tile0   201.0               441.3              440.5             19.6
u_tile1   223.9               491.5              491.6             21.6
u_tile2   238.8               524.2              524.5             21.6
u_tile3   237.8               522.1              521.7             21.6
u_tile4   37.9                83.1               83.0              19.6
u_tile5   39.3                86.1               86.0              19.6
u_tile6   40.2                88.1               88.0              19.6
u_tile7   14.2                31.0               31.1              19.6
========  ==================  =================  ================  ============

The kernel and the steady window agree within 0.3%, so the steady window stands for
the sustained workload. There the upper row does 5 to 6 times the switching of tiles 4
to 6, and ``u_tile2`` is the busiest, 19% above ``u_tile0``. Over the whole run every
tile switches at less than half its steady rate.

Configuration
-------------

The keys are those that the sign-off help gives for a block tested where it stands:

- ``designs/cgra_tile.json``: the bench's ``instance`` is ``dut.u_tile2``, the busiest
  tile. Every copy counts with this figure, so each tile is covered, the quiet ones with
  a margin.
- ``signoff/cgra_tile.toml`` and ``signoff/cgra_top.toml``: ``[power]`` with
  ``from_ns = "steady_start_ns"`` and ``to_ns = "steady_end_ns"``, so both levels count
  the same window of the same run.
- ``tb/cgra_tb.sv`` prints the window's two figures at its MARK and FIGURE commands.
  Only the workload case uses them.

No ``macro_mw`` entry is given for ``cgra_tile``: it would replace the tile run's own
figure.

The tile with this configuration
--------------------------------

``signoff run signoff/cgra_tile.toml --only power,ir`` on the signed-off tile database
(that of run signoff_tile_4)::

    PASS  power        3 of 3 items passed, 719 s
            note: activity is counted from 14037.1 to 18202.8 ns of the run's 18601.4
    PASS  ir           2 of 2 items passed, 775 s
    figures: power_mw=6.1578

=================  ======================  ========================
figure (TT)        u_tile0, whole run      u_tile2, steady window
                   (run signoff_tile_4)    (this run)
=================  ======================  ========================
power              3.958 mW                6.158 mW
internal           2.398 mW                3.494 mW
switching          1.488 mW                2.594 mW
clock              1.608 mW                1.694 mW
combinational      1.382 mW                3.286 mW
sequential         0.967 mW                1.178 mW
leakage            0.072 mW                0.070 mW
drop on VDD        0.366% (2.56 mV)        0.488% (3.42 mV)
drop on VSS        0.357% (2.50 mV)        0.516% (3.61 mV)
=================  ======================  ========================

The tile's drop stays within its 1% share. Its ir log reports the analysed total as
``Total power : 6.16e-03 W`` on both rails, equal to the power figure.

The top on a mended copy of the third pass
------------------------------------------

The routed top of the third pass cannot run its workload, because its context image
SRAM is clocked from ``reg_clk``. Run rtl_partners_1 made a copy of that ``6_final.odb``
with only ``u_image.u_macro/clk`` moved to a ``clk`` leaf (``6_mended``, nothing
rerouted), and the workload passes on its final netlist. We ran ``signoff run
signoff/cgra_top.toml --only power,ir -D stage=6_mended`` on it three times, with the
tile's power from three sources:

- A partial tile run (the one above, verdict PARTIAL) under ``build/signoff/cgra_tile``.
  The top then counts each tile at 0 W and says only that the tiles' power is "what
  Liberty and power.macro_mw state, if anything".
- The tile's whole run signoff_tile_4 (verdict PASS) there, with ``levels`` in the same
  run: "each cgra_tile counts with the 3.958 mW of its own run".
- ``macro_mw.cgra_tile = 6.1578`` in a scratch copy of the configuration, standing in
  for a whole tile run with the new configuration, which has not been made.

====================================  ===========  ===========  ===========
steady window, TT                     tiles at 0   3.958 mW     6.158 mW
                                                   each         each
====================================  ===========  ===========  ===========
power_mw                              52.81        84.47        102.07
top's own cells                       12.37        12.37        12.37
SRAMs (Liberty 19.44 + 7 x 3 mW)      40.44        40.44        40.44
tiles                                 0            31.67        49.26
total in the ir logs                  52.8         84.5         102
worst drop, VDD                       0.902%       0.902%       0.902%
worst drop, VSS                       0.971%       0.971%       0.971%
drop at the worst tile node, VDD      0.0 mV       1.9 mV       2.9 mV
drop at the worst tile node, VSS      0.0 mV       1.7 mV       2.7 mV
====================================  ===========  ===========  ===========

The total that the ir check analyses (``Total power`` in ``ir/VDD.log`` and
``ir/VSS.log``) equals ``power_mw`` in each run, so the tiles' current is in the grid
once the tile's run passes. The worst node does not move: it is a clock buffer of the
top's own tree at the east end (``clkbuf_leaf_106_clk_regs`` at 527.5, 138.5 um, 6.31 mV
on VDD and 6.80 mV on VSS), away from the tiles. PDNSim hangs each tile's current on one
node at the tile's centre, so the drop inside a tile stays the tile's own run's figure
(0.52% with the new configuration). The two levels add to at most 0.97% + 0.52% = 1.49%
against the specification's 3%.

The SRAMs count at 5.78 mW each: ``macro_mw`` is added to what the fakeram Liberty
states (2.78 mW at this window), not put in its place.

Array power at the workload
---------------------------

To see how far the one figure per tile overstates the array, the tile's power was also
taken at ``u_tile5`` (a scratch copy of the design file, ``--only power``): 4.464 mW in
the steady window, of it 1.565 mW clock and 1.982 mW combinational. A line through the
two measured tiles over the internal toggle rates above gives the other six (estimate):
5.83 mW for ``u_tile0``, 6.03 for ``u_tile1``, 6.15 for ``u_tile3``, 4.45 to 4.47 for
``u_tile4`` and ``u_tile6`` and 4.25 for ``u_tile7``, 41.8 mW for the eight. Even the
quietest tile stays near 4.3 mW, since its clock tree and the broadcast spine inputs
switch whatever its contexts do.

=====================  ==========  ======================  ========================
part                   plan        analysed by sign-off    array at the workload
                                   (every tile 6.158 mW)   (per-tile estimate)
=====================  ==========  ======================  ========================
tiles                  73          49.3                    41.8
SRAMs                  21          40.4                    21.0 (7 x 3 mW)
top's own cells        about 6     12.4                    12.4
total                  100         102.1                   75.2
=====================  ==========  ======================  ========================

All figures are in mW at TT over the steady window. The array draws about 75 mW at its
workload (estimate: two of the eight tiles measured, the SRAMs at the specification's
3 mW), a quarter below the plan's 100 mW. The tiles draw less than the plan's 9.1 mW
each and the top's own cells twice the plan's share, 6.0 mW of the 12.4 in its clock
tree. The analysis that sign-off makes carries 102.1 mW, above both, because every tile
counts at the busiest one's figure and every SRAM at its Liberty power plus 3 mW. The
drop limits hold at that current.

What is still unchecked
-----------------------

- The tile's whole run has not been repeated with this configuration. Until it is, a
  top run counts each tile at the last whole run's 3.958 mW, and ``levels`` still
  passes on that report, so the tile must be signed off again (with ``--record``, since
  its recorded ``power_mw`` of 3.95818 no longer holds within 2%) before the top.
- A partial tile run left under ``build/signoff/cgra_tile`` makes the top count every
  tile at 0 W, with only a note. The top's power and ir mean something only on a whole
  tile run that passes.
- Sign-off has no key for a power per copy of a block. The analysed total is therefore
  above the array's power, by 7.5 mW over the eight tiles on the estimate above.
- Only ``u_tile2`` and ``u_tile5`` were measured on the tile's netlist. The other six
  tiles' figures are interpolated over RTL toggle rates and are estimates.
- Activity comes from zero-delay simulations, so glitch power is left out at both levels.
- The top figures come from a hand-mended copy of the third pass, not from a rebuilt
  top. The rebuilt top's power and ir must be run in full.
- With the testbench change, design and bench pass on the RTL (``--only design,bench``,
  15 of 15 runs, with ``bench_steady_start_ns`` 14037 and ``bench_steady_end_ns`` 18203).
  Coverage, mutants and gatesim have not been run with it.
