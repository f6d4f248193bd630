CI time 1: the tile's flow ends at global placement
===================================================

CI (``.ci/run``, which runs ``make test``) aims at 20 minutes. It holds the sources
to sign-off's lock, design, bench, coverage and mutants checks at both levels, takes
the tile through the flow to placement for the floorplan check, the scan shift and
``signoff run --early``, and runs the early check on the synthesized top as well.

Every dry run below was a fresh clone with an empty HOME, ``.ci/run`` at nice 19 and
bound to four cores (``taskset -c 8-11``), beside the top's own flow on 14 threads
and other jobs. A sampler read the process table every
2 s, which gives each target's start and end, and its CPU time to within a few
seconds a process.

Where the time went
-------------------

At commit 4dcad8f the first run took 22 min 51 s and 88.0 CPU minutes (``time``),
on three jobs at a time. The tile's chain was the longest: its flow ran to detailed
placement, and the three checks waited for it::

    Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
    3_3_place_gp                     385           1068 5001c15ae68e6e5f245a
    3_4_place_resized                102            866 639872295b6604539279
    3_5_place_dp                     270            999 777558f8cb4ad613bf47

The two function runs of sign-off took two thirds of the CPU time. Mutants alone
took 933 s (tile) and 1,260 s (top), most of it in Verilator builds of the array's
bench and in the equivalence proofs that sign-off tries on every mutant (28.5 sampled CPU
minutes in the top's run). Neither is set by the project.

Resizing and detailed placement of the tile are not needed by any check that CI must
make. The requirements ask for the flow through global placement, and the tile's
chains are stitched at the end of global placement (``flow/tile/scan_stitch.tcl``),
so the floorplan check, the scan shift and the early sign-off run all have what they
judge in ``3_3_place_gp.odb``.

Changes
-------

- ``make tile-global-place`` runs the tile's flow to ``3_3_place_gp`` with the
  metrics reports skipped (``SKIP_REPORT_METRICS=1``). The full flow and
  ``make tile-place`` are unchanged.
- ``ci-tile-check``, ``ci-scan-sim`` and ``ci-early-tile`` read that database and run
  side by side once it is written.
- The top's early check reads the netlist from ``make top-netlist``, which stops
  before the flow's database step.
- Four jobs at a time, with the tile's chain started first.

No check was dropped. The floorplan check (18 items), the scan shift of the four
chains (1,124, 1,124, 1,124 and 1,125 flops, 0 wrong bits) and the early run (taps,
sdc, constrained, exceptions) pass on the globally placed tile.

Results
-------

Dry run at commit b5a8e6e: every target passed, in 25 min 01 s and 97.7 CPU minutes.
The load of the machine changed between runs, so we ran 4dcad8f a second time right
after it. The function runs, which are the same work at both commits, needed about the
same CPU time in that run and in the one at b5a8e6e (58.2 and 56.6 minutes for the
top), and 1.3 to 1.7 times as much as in the first run at 4dcad8f. The second run at
4dcad8f took 31 min 04 s and 110.6 CPU minutes.

.. list-table:: Start and end of each target, minutes from the start (sampled CPU minutes)
   :header-rows: 1

   * - Target
     - 4dcad8f, first run
     - 4dcad8f, second run
     - b5a8e6e
   * - bench-top
     - 0.0 to 21.0 (46.0)
     - 0.1 to 26.1 (58.2)
     - 0.0 to 25.0 (56.6)
   * - bench-tile
     - 0.0 to 15.6 (21.1)
     - 0.1 to 21.8 (35.5)
     - 0.0 to 22.1 (34.2)
   * - tile's flow
     - 0.6 to 21.4 (22.9)
     - 1.0 to 29.1 (33.0)
     - 0.0 to 19.4 (15.4), global placement
   * - floorplan check
     - 21.4 (under 0.1)
     - 29.1 (under 0.1)
     - 19.4 (under 0.1)
   * - scan shift
     - 21.4 to 22.1 (0.5)
     - 29.1 to 30.0 (0.6)
     - 19.4 to 20.7 (0.8)
   * - early, tile
     - 21.4 to 22.8 (4.3)
     - 29.1 to 31.1 (6.5)
     - 19.4 to 21.5 (3.5)
   * - top's synthesis
     - 15.6 to 19.1 (2.6)
     - 21.8 to 26.4 (4.8)
     - 0.0 to 5.0 (3.4), netlist only
   * - early, top
     - 19.1 to 20.8 (2.6)
     - 26.5 to 28.0 (3.6)
     - 6.0 to 9.1 (4.2)
   * - model tests, cases, four-state
     - 0.0 to 0.6 (0.3)
     - 0.0 to 1.0 (0.3)
     - 5.0 to 5.9 (0.5)
   * - whole run
     - 22.9 (88.0 by ``time``)
     - 31.1 (110.6)
     - 25.0 (97.7)

Against the second run at 4dcad8f, which saw the same load, the run is 6 minutes
shorter and needs 13 fewer CPU minutes, and the tile's flow needs half the CPU time.
The tile's chain now ends 3.5 minutes before the top's function run, which is the
longest target.

With four cores the run is bound by its CPU time, about three quarters of which is the
two function runs. On a machine with cores to spare the longest chain sets the time.
In the log of the CI dry run at commit 2cb5cfb, which had more cores to use, the
tile's chain took 16.6 of 17 minutes and the top's function run 12.3. Without
resizing and detailed placement (5.3 minutes there) the top's function run becomes
the longest chain, and such a run would take about 12.5 minutes. That is an estimate
from the log, not a measured run.

Repeatability
-------------

The tile's globally placed database came out bit for bit the same in every run on
8 threads (hash 5001c15ae68e6e5f245a in the CI log of commit 2cb5cfb, in the three
runs at 4dcad8f and in the run at b5a8e6e, which skipped the metrics reports), and so
did ``3_5_place_dp`` where it ran (777558f8cb4ad613bf47).

Open
----

- The function runs were not shortened. The bench's eleven runs take about 30 s of
  simulation, and mutants repeat them, but the Verilator builds and the proofs take
  more. A shorter bench would have to keep the stated coverage and every mutant's
  verdict, and was not tried.
- On four cores the run still takes more than 20 minutes (25 min 01 s above). The
  tile's placement keeps its fixed 8 threads there, so that CI places the tile as the
  full flow does.
- The times depend on the load of the shared machine, by up to a factor of 1.9 for
  the same step, so the columns are not a controlled comparison. No run was made on
  an idle machine or with more than four cores.
