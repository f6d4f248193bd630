Top global route 4 and route 4: the fourth pass
===============================================

The fourth pass carries the scripted clock trunk, the clock gates beside their
registers and the spine repeaters of clock tree 6 (record top_cts_6), built from
commit 7b92df1 on the third pass's placement, on 14 threads. The top's flow read the
tile's Liberty as committed before run flat_timing_2 renewed it; sign-off reads the
renewed views.

Global route 4
--------------

No overflow after five extra rounds at the derate of 0.20::

    Total          8533354       1271827           14.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 812124 um

Repair on global-route parasitics then found far more slew misses than the third pass
did (765 against 232, with the 15% margin) and buffered them::

    [INFO RSZ-0034] Found 765 slew violations.
    [INFO RSZ-0038] Inserted 1113 buffers in 719 nets.

Which nets they were has not been broken down. Setup repair ended at -19.8 ps (TNS
-121.6 ps on 11 endpoints, worst ``u_output.result[6]``), and hold repair met its
15 ps margin with 275 more buffers. Five pins were left over the slew limit, the worst
the ``in_ready`` port at 238.3 ps. The stage took 31.6 minutes.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Wire
     - Usage
     - Setup WNS (SS)
     - Hold (margin 15 ps)
   * - 3 (third pass)
     - 0
     - 807,048 um
     - 14.75%
     - -48.15 ps
     - met, 1,001 buffers
   * - 4
     - 0
     - 812,124 um
     - 14.90%
     - -19.8 ps
     - met, 275 buffers (1,599 after the tree)

Route 4
-------

The detailed router ended clean after six iterations in 2 h 31 min on 14 threads (2 h
12 min for the third pass), part of it beside the tile's sign-off run on four more::

    [INFO DRT-0199]   Number of violations = 20211.
    [INFO DRT-0199]   Number of violations = 4793.
    [INFO DRT-0199]   Number of violations = 3913.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 736620 um.

The third pass went 18,730, 3,980, 3,349, 96, 14, 11 and 0. The flow's final report
(``6_finish.rpt``, the tile's renewed Liberty) reads setup met (worst +0.44 ps at
SS), one hold violation and 179 pins over the slew limit, the worst
``u_tile7/east_in[20]`` at 243.7 ps, a ring lane between the rows' ends.

The floorplan check passes on ``6_final.odb`` (``make top-check``), and SLVT is 1.32%
of 39,516 cells (``make top-vt``). The four-state reset check passes on the routed
databases of both levels (``make fourstate-netlist``: 1,455 samples on ``clk`` and 361
on ``reg_clk``), so the pending row ``fourstate_netlist`` goes; the third pass failed
it through the context image's SRAM clock.

Sign-off of the top 4
---------------------

``signoff run signoff/cgra_top.toml -D views=views -j 14`` on ``6_final.odb``, at
commit c8fa6da with the five pending rows of the image SRAM's clock taken out
beforehand. It read the renewed tile Liberty and the tile's run signoff_tile_5, and
took 48 minutes::

    SIGNOFF FAIL cgra_top (not signed off): 26 passed; failed: slack, clocks; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Crossings, equiv, rtl and gatesim pass now that the context image's SRAM is on a
``clk`` leaf, and the rtl check pairs every register. Power and ir run for the first
time on a passing workload. Clocks failed only on its two pending rows, which no longer
match a miss (port skew and clock slew now pass), and slack on the setup row for the
same reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_top_3 (third pass)
     - signoff_top_4
   * - setup, func SS
     - -32.4 ps (18 endpoints, clock-gate enables)
     - +0.44 ps (``u_sequencer.stall_delayed`` to ``u_output.result[25]``)
   * - hold, func SS / TT / FF
     - -21.2 / -19.8 / -28.1 ps
     - -10.2 / -7.9 / -11.5 ps, ``in_data`` to the input writer only (63, 67 and 117
       endpoints)
   * - setup, shift SS
     - +5.53 ns
     - +5.55 ns
   * - slew over 200 ps (SS / TT / FF)
     - 206 / 46 / 44 pins, worst 443.9 ps
     - 179 / 10 / 9 pins, worst 243.7 ps
   * - port skew, SS
     - 96.0 ps (limit 50.9)
     - 41.9 ps
   * - clock slew, TT
     - 103.3 ps on 6 pins (limit 60)
     - 53.3 ps
   * - power (TT, steady window)
     - could not run
     - 100.04 mW, each tile at its own run's 6.158 mW
   * - IR drop, VDD / VSS
     - could not run
     - 0.86% / 0.73% (at most 2%)
   * - drc
     - 0 beyond the stock rules, 228 of 1,140 windows
     - the same
   * - lvs
     - pass
     - pass

The hold misses are the flow's own doing. Its constraints gave the ``clk`` inputs 25 ps
more minimum delay than sign-off's (``CGRA_FLOW``), which made its hold on them 25 ps
optimistic: the flow met 15 ps of margin, and sign-off reads -10.2 ps, 25.2 ps less.
The power figure counts every tile at the busiest tile's power (an upper bound, see
record power_workload_1, which puts the array at about 75 mW); IR drop is the top's
own share, with the tiles' current placed at their pins.

Project checks
--------------

- Scan shift through the whole array on both levels' routed databases: SCAN PASS, four
  chains of 10,635 to 10,644 flops, 96 bits each, 0 wrong (43 minutes).
- Four-state reset check: PASS (above).
- Flat timing against the models at SS (``make flat-timing`` on sign-off's netlist and
  extraction): 60 of 7,808 checks over 10 ps, all on the ``scan_out[0]`` and
  ``scan_out[2]`` hops (worst -31.2 ps), every other class within 9.7 ps. The array's
  clock at SS::

      clk   top:   6584 sinks, latency  425.8 to  547.4 ps, skew 121.6 ps
      clk tiles:  35976 sinks, latency  402.7 to  481.1 ps, skew  78.4 ps
      clk array:  42560 sinks, latency  402.7 to  547.4 ps, skew 144.8 ps

  At FF the array runs from 250.6 to 345.4 ps, skew 94.8 ps, within both limits, and
  30 of 7,808 checks are over 10 ps (the same scan hops, worst -26.1 ps). At SS the
  latency is within 595 ps and the skew misses 100 ps. By region, the top's registers came
  49 ps (west), 56 ps (centre) and 13 ps (east) after the tiles' mean of 448.0 ps, and
  their gated registers 61, 27 and 34 ps after it. The stage counts were set on
  placement parasitics, where the regions sat within 2 ps of the tiles; routing slowed
  the top's local trees more than the trunk and the tiles' own trees. The two
  registers of the centre-east region, put on the centre column's tap, came earliest
  of all (425.8 ps).
- Floorplan check and SLVT share: pass, 1.32%.
