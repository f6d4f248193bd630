Tile clock 2: the clock check fails on a miss and reads sign-off's extraction
============================================================================

The requirements ask for the tile's clock within 350 ps from the pin to any flop and
80 ps of skew, and for the project's own scripts to check what the sign-off command
does not. ``flow/common/clock_report.tcl`` counted misses but only printed them and
exited 0, so ``make project-checks`` passed whatever it measured, and on the routed
tile it timed a global-route estimate rather than the extraction that sign-off judged.

The script now exits 1 on any clock and corner over either limit, and when it finds
no register clock pin with a latency. With ``ROUTED=1`` it reads sign-off's SS and
FF SPEF of the tile (``build/signoff/cgra_tile/parasitics``, one per corner) and stops
if either is missing. ``make -C flow tile-clock-self-test`` requires it to fail on the
placed tile, which has no clock tree, and on the routed tile without extraction.
``make project-checks`` runs both after the tile's sign-off.

On a rebuild of the tile from commit 8c755cb, whose tile inputs are those of release
1.1 (run signoff_tile_10, the figures of signoff_tile_9), with the script of commit
a236366::

    parasitics: sign-off's extraction in build/signoff/cgra_tile/parasitics
    clk slow   4497 sinks  latency  230.9 to  281.3 ps (mean  261.8)  skew  50.5 ps  ok
    clk fast   4497 sinks  latency  132.7 to  164.7 ps (mean  151.8)  skew  31.9 ps  ok
    clock tree within 350.0 ps latency and 80.0 ps skew

and the self-test::

    clk slow   4497 sinks  latency  624.1 to 2003.7 ps (mean  967.9)  skew 1379.7 ps  MISS
    clk fast   4497 sinks  latency  326.3 to 1086.3 ps (mean  600.6)  skew 760.0 ps  MISS
    clock tree FAILS: 2 clock and corner pairs over 350.0 ps latency or 80.0 ps skew
    clock_report: build/flow_tile/no_extraction/SS.spef is missing
    tile-clock-self-test: both bad inputs failed the check

The earlier estimate read 237.7 to 295.2 ps and 57.5 ps of skew at SS (release
1.0). On the extraction the skew equals sign-off's own clock skew figure, 50.5 ps.
