IR at the bumps 1: the top's grid fed where the SoC feeds it
===========================================================

Sign-off's ir check feeds a net over its block pins unless the configuration names
sources, so until now the top's drop was taken with every M9 strap held at the
supply (0.86% on VDD and 0.73% on VSS in run signoff_top_4). The SoC feeds the block
through the 33 bumps of each rail that the geometry script places on a 50 um lattice.
The configuration now names those bumps as ``power.sources``, a point every 2 um along
the M9 strap under each 16 um pad (264 points a rail), written by ``tclsh
flow/top/geometry.tcl sources``.

Run
---

``signoff run --only power,ir -D views=views -j 4`` on the fifth pass's routed top
(record top_route_5), from a copy of ``signoff/cgra_top.toml`` with the sources added,
and with ``macro_mw.cgra_tile = 6.158``. That is the tile's own run power at
``u_tile2`` over the workload's steady window (runs signoff_tile_5 and signoff_tile_6),
which sign-off takes by default once the tile's report is in place. The tile's report
was still being written, and a first run without the setting analysed the tiles at
0 W (50.8 mW in all).

::

    PASS  ir           2 of 2 items passed, 761 s
            note: static, with ideal supplies: VDD at the 264 points of power.sources; VSS at the 264 points of power.sources
    drop/VDD  1.8759 % (at most 2), 13.1 mV at gen_feed[1].u_input.u_macro (14.84, 31.488)
    drop/VSS  1.7857 % (at most 2), 12.5 mV at gen_feed[0].u_input.u_macro (14.84, 158.544)
    figures: power_mw=100.07

.. list-table::
   :header-rows: 1

   * - Top, worst drop
     - Fed at every M9 strap (signoff_top_4)
     - Fed at the bumps (this run)
   * - VDD
     - 0.86%
     - 1.88%
   * - VSS
     - 0.73%
     - 1.79%

The worst points are the west SRAMs at the die's edge, 14.8 um in from it and beyond
the first bump column at x = 31 um. With the tile's own 0.52% the two levels add to
2.39% (``make ir-total``, limit 3%). The estimate of the flow at the bumps on the first
placement was 1.59% and 1.75% (run top_place_1).

Open
----

- The margin against the top's 2% share is 0.12 percentage points on VDD.
  A bump column nearer the west edge would widen it and has not been tried.
- Each SRAM counts 3 mW as the requirements set, and the tiles their own run's power.
  Both are estimates, as sign-off notes.
