Flat timing 2: tile models from the tile's own timing tables
=============================================================

The top times each ``cgra_tile`` on a Liberty model of the routed tile, and the
specification wants that timing within 10 ps of flat timing at every tile-boundary
endpoint. On the routed third pass the committed models missed that on 2,845 of
7,800 checks at SS and 1,706 at FF (run top_route_3). We ran the comparison again on
the same data: sign-off's netlist and SS and FF extraction of the top from run
signoff_top_3, the top's routed database of the third pass, and the tile's netlist,
SPEF and raw model from its views of run tile_eco_2. The first run reproduced the
recorded figures exactly::

    worst difference +99.41 ps at u_tile1/scan_out[0] setup; 2845 of 7800 over 10 ps;
      0 in one view only; 8 from top ports not judged                          (SS)
    worst difference +85.33 ps at u_tile1/scan_out[0] setup; 1706 of 7800 over 10 ps  (FF)

Differences are model minus flat slack, so a positive figure is a model that
promises more than flat timing finds.

Causes
------

The models came from ``write_timing_model`` with 5% of one path's delay added to each
input check. Reading OpenSTA's model writer and the paths in both views, we found
one cause per class.

*Input setup and hold.* The writer gives each check as a single number, taken with
the view SDC's ``BUFx4`` driving the pin (17 ps of slew) and an ideal clock at
``clk``. Flat timing sees the real slews. The worst input, ``u_tile3/ctx_data[7]``,
is reached over a long top wire and arrives with 440 ps of slew, so its first
buffer inside the tile takes 103 ps. The model's one setup value (30.2 ps) was taken
with 17 ps at the pin, where that buffer takes about 30 ps, and the model read 70 ps
more slack (setup path at SS: slew, delay, time)::

    flat:   440.78  146.73 1213.37 v u_tile3/hold10527/A (BUFx2_ASAP7_75t_R)
                    103.38 1316.75 v u_tile3/hold10527/Y (BUFx2_ASAP7_75t_R)
                                23.42   slack (MET)
    model:  440.35  146.58 1213.23 v u_tile3/ctx_data[7] (cgra_tile)
                     30.18 1306.25   library setup time
                                93.02   slack (MET)

The top's tree puts about 20 ps of slew on the tiles' clock pins, which moves the
tile's latency to its input registers by 4 ps against the ideal edge. Taking the new
tables at one point (20 ps at ``clk``, 15 ps at the pin) makes 3,653 checks miss at
SS, so the slew is the larger part of the input misses.

*Output hold.* The writer keeps only the latest arrival at each output
(``min_max_`` is max in ``MakeTimingModel``), so the top's hold checks used the
latest clock-to-output. On ``east_out[0]`` the latest and earliest differ by 20 ps
before derates. Hold on outputs read up to 38 ps optimistic, 743 of 776 checks by
more than 10 ps.

*Output setup.* The writer adds the load dependence of the last driver's own table
to one arrival at no external load, with the clock ideal. On ``spine_out``, whose
paths end at top registers and so test the output arcs alone, setup read 4.5 to
11.1 ps pessimistic. The lane outputs add the next tile's input check on top.

*Scan ports.* ``scan_out[0]`` is driven through 3.1 kOhm of the tile's own wire
(7.3 fF), ``scan_out[2]`` through 0.55 kOhm, where the other outputs have 0.11 to
0.12 kOhm at the median. The old arc gave a 23 ps slew at the pin, so the top's first buffer
after 2.4 kOhm and 24 fF of top wire saw 114 ps where flat timing sees 317 ps, and
the hop read 99 ps optimistic.

*Clock pin.* The model's insertion delay (scalar, ideal clock edge) was 4.8 ps
(earliest) and 5.8 ps (latest) below the flat one at SS, inside the limit. This
class is new in the comparison.

*Top ports.* The four ``u_tile0/scan_in`` pins are fed from top ports, whose delays
count from the register nearest the mean clock arrival. Flat timing takes that mean
over the tiles' registers too and picks a register in ``u_tile7`` 33.0 ps (early
36.0 ps) ahead of the model view's reference in ``u_control``, so these eight checks
differed by 39 to 45 ps by construction and were left unjudged.

Fix
---

``flow/views/liberty_tables.tcl`` times the routed tile in a session of its own at
each corner, with its extraction and the constraints' 5% derates, an ideal clock at
``clk`` and every data pin at time 0. It reads each pin's slack on a grid of 5 clock
slews (5 to 160 ps), 7 data slews (5 to 480 ps) and 7 loads (1 to 96 fF), and the
earliest and latest arrival at the tile's 4,497 registers. ``scripts/liberty_tables.py``
keeps the pins and capacitances of the written model and replaces every arc:

- setup and hold as tables of clock slew and data slew, with the OCV of the paths
  inside as the derated session gives it;
- two ``rising_edge`` arcs per output, the latest and the earliest (the second
  marked ``sdf_cond : "early"``, since OpenSTA gave two arcs alike in every key
  the first one's values), as tables of clock slew and load, written without derates
  because the top derates them as those of a cell;
- the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` as tables of
  clock slew.

A load set after the parasitics is timed wrongly by OpenSTA until they are read
again (at 1, 3 and 6 fF the arcs of ``scan_out[0]`` came out alike), so the session
reads the SPEF again for each load; the tables then came out the same whether the
grid was walked up or down. The LEF and abstract are unchanged. OpenSTA, Yosys
(``read_liberty -lib``) and ABC (``read_lib``) read the new files. The comparison
now sets the two views' port references level, judges the top-port checks, and
compares each tile's insertion delay with its registers in the flat session.

Results
-------

Both columns use the comparison as it is now, on this run's flat sessions (7,808
checks and 16 insertion delays); before is the committed views of run tile_eco_2,
after the views of this run. Count over 10 ps and worst difference:

=================  ========  ==============  =============  ==============  =============
class              checks    SS before       SS after       FF before       FF after
=================  ========  ==============  =============  ==============  =============
input setup        3,064     892, +69.6      0, -9.1        436, +50.5      0, -4.5
input hold         3,064     648, -58.3      0, +8.6        516, -26.3      0, +4.9
output setup       776       481, +31.3      0, -9.1        21, +16.9       0, -4.5
output hold        776       743, +38.1      0, +8.6        686, +18.4      0, +4.9
scan setup         64        23, +99.4       30, -31.9      8, +85.3        15, -26.8
scan hold          64        58, -67.6       30, +30.5      39, -56.2       15, +24.3
clock pin min      8         0, -4.8         0, +1.8        0, -2.1         0, +0.9
clock pin max      8         0, -5.8         0, +0.9        0, -3.3         0, +0.6
all                          2,845           60             1,706           30
=================  ========  ==============  =============  ==============  =============

::

    worst difference -31.94 ps at u_tile4/scan_out[0] setup; 60 of 7808 over 10 ps;
      0 in one view only; 0 of 16 insertion delays over 10 ps                   (SS)
    worst difference -26.80 ps at u_tile4/scan_out[0] setup; 30 of 7808 over 10 ps;
      0 in one view only; 0 of 16 insertion delays over 10 ps                   (FF)

At TT, on sign-off's TT extraction of the top (``make flat-timing-tt`` with
``FLAT_CORNERS`` widened for the run), 36 of 7,808 checks are over, all on the same
scan hops (worst -29.6 ps); inputs and the other outputs are within 6.4 ps. There is
no TT figure from before.

The check still fails. Every remaining miss is a hop from ``scan_out[0]`` (SS and
FF) or ``scan_out[2]`` (SS) into the next tile or the top's segment, counted once at
each end, and the model now reads those hops 12 to 32 ps slow. On ``u_tile1``'s hop
the slews agree (298 ps at the top's first buffer against 317 ps flat, where the old
model gave 114 ps and hid a break of the top's 200 ps limit), but the model's
arrival there is 21 ps late. The top's delay calculation drives the top wire from
the model's pin as from a cell, where flat timing sees one RC net of 5.5 kOhm from
the buffer inside the tile. Tables against a lumped load cannot hold that split, and
we did not find a form of the arc that does. A buffer at the tile's ``scan_out[0]``
and ``scan_out[2]`` pins, or at the top's end of those hops, would remove it.

Output hold is still read slightly optimistic: 0 to 8.6 ps on every output at SS,
2.4 ps on average (1.2 ps at FF). Taken out one at a time on the SS tables, a single
latest arc per output makes 1,378 checks miss (all 808 output hold checks), and
checks frozen at one grid point make 3,653 miss.

Not checked
-----------

Only the ``func`` mode was compared. The top's
flow and sign-off have not run on the new views: the macros check of sign-off, the
top's clock tree builder on table-valued clock tree paths and the top's own slack on
the new arcs are not seen. The third pass's tree gives about 20 ps of slew at the
tile pins. The tables reach 160 ps, so the rebuilt tree should fall inside them, but
the comparison was not repeated on it. The output hold bias above was not traced,
and neither view was checked against a circuit simulation of the scan hops.
The self-test (``make self-tests``) ran at SS: the as-built run fails with 60 misses
as listed, one latest arc fails 808 output hold checks, a setup table 25 ps off fails
its 8 pins, and an unreadable slack and a missing reference stop the comparison.
