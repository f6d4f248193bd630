Sign-off of the scan ECO's routed top
====================================

This record covers the sign-off of ``cgra_top-scan`` on the routed scan ECO of record
scan_eco_1 (the clean rebuild of the release commit 06e4520 with the ECO of commit
b0272be), the project's checks on that routed database, its flat timing, the IR total
and the hand-off. The ECO's database, its routing and its netlist are those of record
scan_eco_1; nothing was rebuilt for this record.

First run: exceptions (run signoff_scan_1)
------------------------------------------

``signoff run signoff/cgra_top_scan.toml -j 12 --record`` at commit 5cf6f24 took
55 min beside the start of a clean ``make signoff`` and ended ``SIGNOFF FAIL`` on one
check, with 29 passed:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 665 s
           fail paths: 1 of 11 exceptions match no path in any mode: set_false_path at
           build/eco_scan/tree/constraints/cgra_top.sdc:107 from ...cgra_top.sdc:77

The exception was the shift mode's hold false path, written as
``-from [get_clocks reg_clk] -through [get_pins {*/D */ENA}] -to [get_clocks clk]``.
The audit counted no path under it. A separate timing run (OpenSTA on sign-off's
netlist and FF extraction, shift mode, the same constraints with and without that
line) shows that the line does act: without it, 2,747 hold paths from ``reg_clk`` end
at D pins of ``clk``'s flops and at clock-gate enables, the worst at -207.5 ps
(``u_regport.request`` to ``u_regport.u_request_sync.stage1``'s D pin); with it, the
only hold paths left from ``reg_clk`` to ``clk`` are the four chains' exits from the
lockup latches to ``scan_out``, at +5.1 ns. Why the audit finds no path for the
``-through`` form was not found.

The same exception was then written with its endpoints named: the D pins of
``all_registers -clock clk`` and the ENA pins of the ICG cells. Each form ran through
``signoff run ... --only exceptions`` on the same database, each with its own output
folder:

.. list-table::
   :header-rows: 1

   * - Form of the shift hold exception
     - exceptions
     - hold paths from ``reg_clk`` to ``clk`` left (own timing run, FF)
   * - ``-through`` D and ENA pins, ``-to`` clk (commit 5cf6f24)
     - FAIL, matches no path
     - the four ``scan_out`` exits
   * - ``-to`` the D pins of clk's flops only
     - PASS
     - also the ENA pins of 135 clock gates, down to -91.5 ps: ICG cells are not in
       ``all_registers``
   * - ``-to`` the D pins of clk's flops and the ENA pins of the clock gates
       (commit 3550dd5)
     - PASS
     - the four ``scan_out`` exits, as with the first form

The third form is in ``eco/constraints.patch`` from commit 3550dd5. It changes only
the shift mode's constraints, which the ECO's flow does not read, so the routed
database stands.

Second run: SIGNOFF PASS (run signoff_scan_2)
---------------------------------------------

The same command at commit 3550dd5, 49 min, peak 13.6 GB in one process:

.. code-block:: text

   SIGNOFF PASS cgra_top-scan: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` wrote the configuration's 17 figures to ``runs/signoff.csv`` (the first
rows under that name, so none was compared). The figures against release 1.0's top
(run signoff_top_8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff_top_8)
     - Scan ECO (signoff_scan_2)
   * - func setup at SS, TT, FF
     - +22.7, +169.0, +229.3 ps
     - +22.39, +169.0, +228.9 ps
   * - func hold at SS, TT, FF
     - +23.6, +12.4, +2.4 ps
     - +23.6, +12.4, +2.4 ps (0.002442 ns)
   * - shift setup at SS
     - +5.59 ns
     - +1.13 ns (``scan_lockup_1`` to ``scan_out[1]``)
   * - shift hold at FF
     - as func
     - as func, +2.4 ps on the same path
   * - worst slew at SS, TT, FF
     - 194.7, 182.3, 178.0 ps
     - 194.7, 182.3, 178.0 ps
   * - static drop VDD, VSS
     - 1.88%, 1.78%
     - 1.876%, 1.785%
   * - power at the workload
     - 100.14 mW
     - 100.14 mW
   * - port skew clk at SS; clock slew at TT
     - 17.4 ps; 28.8 ps
     - 17.4 ps; 28.8 ps
   * - routing, drc, LVS
     - clean
     - clean (0 router violations, 0 drc markers judged, 0 opens or shorts)

The worst setup at SS lies on ``u_input_writer.write_data[38]`` into the input buffer
``gen_feed[2]``'s SRAM, a path that the ECO did not edit: the whole-die route moves
any wire in its way, and 267 nets were rerouted (frozen check). The shift setup is
smaller by design: each chain now leaves through a latch that opens when ``reg_clk``
falls, half a period after the shifting edge, so ``scan_out`` changes about 5 ns
later than in release 1.0, against the tester's output budget of 4 ns in a 10 ns
cycle. The latches' inner hop (``u_regport.access_wdata[14]`` to ``scan_lockup_2``)
has +4.77 ns.

The ECO's own goals and the frozen table passed: 81 cells resized, 67 moved, none
removed, 30 added (4 latches, 4 scan-enable buffers, 22 hold buffers), hold at FF
+2.442 ps against the goal of at least +2.4 ps; outline, pins, pin order and the
placement outside ``u_regport.*`` unchanged; levels passed on the tile's run of the
same rebuild.

Checks on the routed database
-----------------------------

``make scan-checks`` (the top's floorplan and Vt checks, the shift through every chain,
its self-test on a cut scan input and the four-state check, on ``scan/6_final.odb``)
ran at commit 5cf6f24, whose bench patch is that of 3550dd5, in 1 h 48 min, peak
4.6 GB, exit 0:

.. code-block:: text

   check_top_floorplan: all passed
   SLVT share 1.87% of 41823 cells (limit 28%)
   top chain lengths: 10656 10656 10656 10664 (longest 0.08% over the shortest)
   top: SCAN chain 0..3: 96 bits checked, 0 wrong
   top: SCAN chain 0..3 reg_clk flops: 21, 20, 20, 20 watched, fewest changes 40, 38, 34, 36
   scan top: PASS (.../scan/6_final.odb, 3085 s)
   top_cut: SCAN chain 1: length 10656, inverting 0, 96 bits checked, 43 wrong
   top_cut: SCAN reg_clk flops: 81 watched, 10 never changed
   scan self-test: PASS (the length check and the simulation both caught the broken chain)
   netlist: FOURSTATE samples: 1455 on clk, 361 on reg_clk
   fourstate netlist: PASS

IR total and flat timing
------------------------

``make ir-total-scan``:

.. code-block:: text

   cgra_tile 0.516% + cgra_top-scan 1.876% = 2.392% (limit 3.0%)
   IR TOTAL PASS

Flat timing of the ECO's top (run flat_timing_scan_1): ``make flat-timing`` with
the ECO's netlist and SPEF from sign-off (the command of ``make signoff``'s
``flat-timing-scan`` step) and the rebuild's tile views:

.. code-block:: text

   SS: clk array:  42560 sinks, latency  395.1 to  493.9 ps, skew  98.9 ps
       array clock within 595 ps latency and 100 ps skew
       worst difference +9.70 ps at u_tile4/east_out[0] hold; 0 of 7808 over 10 ps
   FF: clk array:  42560 sinks, latency  243.3 to  321.4 ps, skew  78.1 ps
       array clock within 595 ps latency and 100 ps skew
       worst difference +5.26 ps at u_tile2/west_in[0] hold; 0 of 7808 over 10 ps

These equal release 1.0's (run flat_timing_5) to the 0.01 ps printed, so the skew's
margin stays 1.1 ps at SS.

Hand-off
--------

``make handoff`` (the script as ``eco/handoff.patch`` changes it) wrote 26 files with
the ECO's top, its manifest naming the ``cgra_top-scan`` run (PASS) and the tile's run
(PASS), every judged source equal to the checkout. The manifest also says "with
uncommitted changes": the folder's ``runs/signoff.csv`` held the rows that
``--record`` had just written. ``make handoff-retime`` on those views:

.. code-block:: text

   retime func  SS  setup worst     22.4 ps  hold worst     23.6 ps
   retime func  TT  setup worst    169.0 ps  hold worst     12.4 ps
   retime func  FF  setup worst    228.9 ps  hold worst      2.4 ps
   retime shift SS  setup worst   1128.2 ps  hold worst     36.8 ps  (9205 endpoints timed for setup)
   retime shift TT  setup worst   1104.7 ps  hold worst     22.3 ps  (9205 endpoints timed for setup)
   retime shift FF  setup worst   4826.2 ps  hold worst      9.1 ps  (9195 endpoints timed for setup)

Func matches sign-off at all three corners to the 0.1 ps. Shift differs, as in run
handoff_1: the hand-off times the kit's own Liberty, under which ``scan_en`` at 1
turns off the scan flops' D checks. The shift setup at FF times ten endpoints fewer
than at SS and TT and does not show the ``scan_out`` exits (sign-off: +1.09 ns at FF);
the cause was not looked into.

What this record does not cover
-------------------------------

All of the above ran in one build folder on the ECO of record scan_eco_1, whose route
was run again by hand after the first try was killed for memory. It is not yet one
``make signoff`` from a clean checkout with the ECO: that run started at commit fa1228f
(moved to 3550dd5 before any step that reads ``eco/``) and is recorded on its own.
