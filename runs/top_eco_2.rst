Top ECO 2: a bounded route for the ECO stage
=============================================

Run top_eco_1 showed that the ECO stage's repair closes the fifth pass's setup miss
on sign-off's extraction, but its incremental detailed route visits every region of
the top: its first iteration took 47 min and was stopped. This record covers the
bounded route that replaces it (``flow/top/eco_route.py``,
``flow/common/scratch_route.tcl``, ``flow/common/wires.py``) and one fault that the
trials found in the repair itself.

Inputs
------

The fifth pass's routed top (record top_route_5, database of run rebuild_1) and
sign-off's extraction of it at SS and FF (``signoff run --only parasitics``, 278 s).
``flow/top/eco.tcl`` read -18.00 ps setup and +6.81 ps hold on that extraction, as
sign-off did, and its repair changed 40 cells and 82 nets, as in top_eco_1.

How the route is bounded
------------------------

1. eco.tcl legalizes the changed cells, removes the changed nets' wires, routes
   them globally (incremental), places the fill and writes ``eco_placed.odb``, the
   changed nets' names and every net's guides.
2. A scratch design is made from it in Python (``ECO_ROUTE_STEP=prepare``): every
   other net keeps its wires as special wires, which the router treats as fixed,
   and everything that no changed net's guide comes within 4 um of is dropped
   (cells, fill, supply shapes, held shapes). On this database the window was
   18.3% of the die; 104,692 cells and 92,890 supply shapes were dropped and
   767,202 shapes of 42,879 held nets kept.
3. The router runs in a Tcl session on that DEF with the changed nets' guides
   (``scratch_route.tcl``), at most 20 iterations a round.
4. ``ECO_ROUTE_STEP=release`` reads the round's violations. A held net that they
   name loses its wires in ``eco_placed.odb`` and joins the nets to route, and the
   next round starts from step 2 (at most three rounds).
5. ``ECO_ROUTE_STEP=copy`` re-encodes each routed net's wire in ``eco_placed.odb``
   by name and compares every segment, via and patch with the scratch route; any
   difference stops the stage. ORFS's final report and GDS merge follow.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
   * - Route in the Python session, whole die
     - Track assignment 4 min on one thread; 10% of the first iteration after
       6 min 40 s. Stopped.
   * - Route in the Python session, cropped
     - Pin access 4 min 35 s of CPU in 4 min 35 s: the router of a design opened
       from Python kept to one thread after ``set_thread_count``. The route moved
       to a Tcl session of its own.
   * - Held shapes from ``dbWirePathItr``
     - The iterator skips patches (RECT). The held nets' patches were missing
       from the scratch design; the helpers now read them from the wire's data.
   * - Tcl session, 64 iterations
     - First iteration 7 min 36 s (360 violations), then 28, 7 and 4 left; 4 shorts
       on M2 between changed nets and held ones stayed to the 64th iteration
       (48 min in all, beside the tile's flow and another top).
   * - Rounds with release
     - Round 1: 20 iterations, 4 shorts, and the 4 held nets they named
       (``_18669_``, ``net10686``, ``net5925``, ``net_spine_rep_177_710``)
       released. Round 2: 86 nets, 0 violations at the 5th iteration. 86 nets
       copied, 4,813.4 um of wire, no difference. The two rounds took 29 min 6 s
       and 25 min 58 s of routing (4 h 38 min and 4 h 1 min of CPU) on 14 threads
       beside two other flows.

A fault in the repair
---------------------

The final report of that ECO database read -88.53 ps setup and slews of up to
561 ps at SS on the spine. The 23 buffers that ``repair_design`` had inserted on the
spine's long nets were HB1xp67 delay cells: loading a database does not set the
flow's don't-use list, which each ORFS stage sets for itself. ``eco.tcl`` (tile and
top) now sets it after loading. The same fault left one HB1xp67 in the signed-off
tile's ECO (runs tile_eco_1, rebuild_1). top_eco_1's +6.58 ps was read with these
cells and wire estimates, and stands for nothing.

The ECO was run again with the fix (run top_eco_3).
