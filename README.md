# gaspeite-cgra

gaspeite-cgra is an eight-tile coarse-grained array that runs one modulo-scheduled
loop kernel at a time for one 100 MHz carrier of a 5G radio unit. Four feeders stream
I/Q samples out of SRAM input buffers, and 32 execution units (eight tiles of three
ALUs and a multiplier) run the kernel body once every II cycles. Results leave through
a central file or two output buffers. At II = 8 and 983.04 MHz the array completes
122.88 M iterations a second. It is built on ASAP7 as eight hardened tiles
(`cgra_tile`) on a top (`cgra_top`) with seven 256 x 64 SRAMs.

![cgra_top after routing](doc/images/cgra_top_route.png)

*The routed top of release 1.1, after the scan ECO (record scan_eco_1), 562.0 x 190.1 um. The eight
tiles sit in two rows facing the spine, with the SRAMs at the ends and the top's own
logic in the spine's west half, where the register port and the scan pins are. `make
top-route-picture` draws it from the flow's routing image, and `make tile-picture`
draws the tile.*

## Current state

The figures in this file come from commits up to 1a75e59, each with the run that made
it. The design has changed since release 1.1, and its new layout is not yet signed
off:

- Two faults of the top's RTL are mended, each with a bench case that failed before
  the mend. The register port no longer acknowledges a request while the core is in
  reset (record reset_request_1), and the input writer takes stream blocks in the
  order in which the kernel's pop schedule needs them, so that no configuration that
  the interface specification allows can stop the array (record block_order_1). The
  interface specification gives the new block order exactly.
- The top's own flow now puts the register port's 81 flops on the four scan chains
  behind lockup latches, as the scan ECO of release 1.1 did on the routed top. The
  ECO (`eco/`, sign-off configuration `cgra_top-scan`) stays in the tree as it ran at
  the release commit d7c0a95, outside the build and CI.
- `make signoff` compares the tile models with flat timing at SS, TT and FF, each
  corner even when another fails, and the tile's clock check fails on a miss and
  reads sign-off's extraction (record tile_clock_2).
- The first `make signoff` of the mended design (record rebuild_3, commit de3bccb)
  signed off the tile again with release 1.0's figures and stopped at the top's fill
  step on two flops under the clk trunk's pin stubs.
- The new top's first sign-off (record rebuild_4, commit 62a3a4d) failed: the move of
  those cells had also shifted a trunk buffer off its wires (mended in 668ae63 and
  e6ffb9f), and six pins missed the 200 ps slew limit at SS. The second (record
  rebuild_5, commit e6ffb9f) passed routing, lvs, drc and every other check but
  electrical, with four pins over 200 ps at SS (worst 259.2 ps); run with
  `--record`, it wrote the top's figures into `runs/signoff.csv`. The slew misses
  lie at the far ends of 120 um nets that ran on M2 along an open strip at the north
  tiles' outer edge. Commit 1a75e59 closes that strip, and on the same placement its
  global route puts no wire there, with 0 overflow and +10.25 ps of setup by the
  flow's estimate (run top_grt_6). The top of 1a75e59 has not been routed or signed
  off, so the top rows of the table below still give the released tops' figures.
- Release 1.2 needs one `make signoff` from a clean checkout at one commit, run to its
  end without a stop. No release so far has such a record.

## Releases

Release 1.0 is commit 06e4520. Both levels pass sign-off (`SIGNOFF PASS`) in one
`make signoff` from a clean checkout (record release_1_0): the tile as run
signoff_tile_9 and the top's seventh pass as run signoff_top_8, whose tiles are that
same signed-off tile. The top meets setup at SS by +22.7 ps (an estimate, since the
worst path ends at an input buffer SRAM's ``wd_in`` pin, checked against the kit's
typical-only SRAM view) and hold at FF by
+2.4 ps, with no slew over 200 ps, routing, drc and LVS clean, a static drop of 1.88%
on VDD and 1.78% on VSS fed at the bumps (2.39% with the tile's), and 100.14 mW at the
workload. The array's clock is within its budget: 395.1 to 493.9 ps with skew 98.9 ps
at SS and 243.3 to 321.4 ps with skew 78.1 ps at FF, against 595 ps and 100 ps (run
flat_timing_5), and the tile models agree with flat timing within 10 ps at all 7,808
tile-boundary checks. The release run met two faults in the ordering of `make signoff`
itself, mended before the steps after them ran again (record release_1_0). A later
run from a clean checkout of the release commit (row release_1_0_clean of
`runs/runs.csv`) left no record, log or step times in the project, so no release has
a recorded uninterrupted rebuild. The figures in the table below come from the release run, at
commits 1249ae8 to 52d5280, whose flow and design files are equal, unless a row names
another run.

Release 1.1 is commit d7c0a95; the commits after it change documents only. It puts the
register port's 81 flops on `reg_clk` on the four scan chains by an ECO on release
1.0's routed top (`eco/`, record scan_eco_1), with its own sign-off configuration
`cgra_top-scan`. Its release run is one `make signoff` from a clean checkout with the
ECO (record release_1_1, commits fa1228f to 5485e76, whose build inputs differ only in
the ECO's shift exception, read before any ECO step ran, the hand-off re-timing's
reading of the clock gates (record handoff_3) and the order of the ECO's two make
calls). Every step passed: the tile **SIGNOFF PASS** with signoff_tile_9's figures,
the released top **SIGNOFF PASS** again with release 1.0's figures, and the ECO's top
**SIGNOFF PASS**, 31 checks with the frozen table, the ECO's goals and the record
against `runs/signoff.csv`. The ECO keeps release 1.0's margins: hold at FF +2.44 ps,
the array's skew 98.9 ps at SS, worst slew 194.7 ps, the two levels' drops 2.392%
together, and the tile models within 10 ps of flat timing at all 7,808 checks. Setup
at SS is +22.39 ps, an estimate on the same SRAM pin (release 1.0: +22.7 ps). The shift through all four chains (10,656
to 10,664 flops) with both clocks, its self-test on a cut scan input and the
four-state check pass on the routed netlist, and the hand-off re-timing gives
sign-off's twelve worst slacks to 0.1 ps. The run met two faults, the top's detailed
route killed for memory while another sign-off shared the machine and the ECO's edits
and route started side by side under `-j`, and the end of one working session. Each
time it went on with `make signoff-resume` from its stamps, the cut or failed step
from its beginning. Its steps take about 8 h 10 min end to end on this machine, longer
than one working session. The ECO's routed database came out byte for byte equal to
that of the earlier rebuild (run signoff_scan_2, record scan_signoff_1), whose figures
the table cites.

## Targets and results

These are the figures of releases 1.0 and 1.1. The mended top has not yet reached
sign-off (record rebuild_3), and the tile is unchanged (its rebuild, run
signoff_tile_10, gave signoff_tile_9's figures). Each figure comes from the run in the
last column, a row of `runs/runs.csv` with its record in `runs/`. Runs signoff_tile_9, signoff_top_8 and flat_timing_5 are steps of
the release run (record release_1_0). Where a row names an older run, the figure is
one that the release run does not make.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 983.04 MHz (1017.25 ps) at SS, 5% OCV | func setup +5.13 ps at SS, +203.7 ps at TT and +247.7 ps at FF. Hold +14.6 ps at SS, +11.1 ps at TT and +5.63 ps at FF. Shift setup +3.72 ns, hold as func | signoff_tile_9 |
| core clock, top | as the tile | func setup +22.7 ps at SS (estimate: the worst path ends at an input buffer SRAM's write-data pin `wd_in`, whose setup comes from the kit's typical-only view, since the SRAMs' 10% derate applies to cell delays only), +169.0 ps at TT and +229.3 ps at FF. Hold +23.6 ps at SS, +12.4 ps at TT and +2.4 ps at FF. Shift setup +5.59 ns, hold as func. The ECO stage found nothing to repair on sign-off's extraction. Scan ECO's top: func setup +22.39 ps at SS (estimate, on the same SRAM pin, record scan_signoff_1), +169.0 ps at TT, +228.9 ps at FF, hold as release 1.0 (+2.44 ps at FF). The records do not name the endpoints of the TT and FF worst setup paths, so whether those figures also rest on the SRAM's view is not known | signoff_top_8, signoff_scan_2 |
| throughput | at most 8 cycles an iteration, 122.88 Msps | 8.000 cycles, 122.88 Msps (workload run) | signoff_top_8 |
| tile size | about 25,000 cells (ceiling 50,000) | 23,996 at synthesis with scan | signoff_tile_9 |
| top size | about 30,000 cells (ceiling 32,000) | 29,898 at synthesis, the tiles and SRAMs included. With the input writer's mend alone 31,363, and with the register port's alone 30,133, by another synthesis command that gave 29,913 for the released RTL; both mends together not yet counted | signoff_top_8, block_order_1, reset_request_1 |
| tile outline | 2:1 at 56% starting utilization, at most 6,853 um2 | 117.504 x 58.320 um (6,853 um2), with 4,329 um2 of cells | signoff_tile_9 |
| top outline | two rows facing the spine, channels at most 10 um, at most 106,832 um2 | 562.032 x 190.080 um (106,831 um2), 6.48 um channels, 69.14 um spine, 6,800 um2 of cells | signoff_top_8, release_1_0 |
| SLVT share | at most 28% at each level | tile 7.25%, top 1.87% (own count, `make tile-vt`, `make top-vt`) | release_1_0 |
| tile clock | pin to flop 350 ps, skew 80 ps | 230.9 to 281.3 ps at SS, skew 50.5 ps; 132.7 to 164.7 ps at FF, skew 31.9 ps (own script on sign-off's extraction of the routed tile); sign-off's clock skew 50.5 ps | tile_clock_2, signoff_tile_9 |
| array clock | port to flop 595 ps, skew 100 ps | 395.1 to 493.9 ps, skew 98.9 ps at SS; 243.3 to 321.4 ps, skew 78.1 ps at FF (flat timing on sign-off's extraction). Sign-off's port skew 17.4 ps at SS (limit 50.9) and clock slew 28.8 ps at TT (limit 60). The scan ECO's top gives the same figures | flat_timing_5, signoff_top_8, flat_timing_scan_1 |
| slew | 200 ps | met at both levels. Top worst 194.7 ps at SS (`u_sequencer.context_a[40]`), 182.3 ps at TT, 178.0 ps at FF | signoff_top_8 |
| static IR drop | 1% tile, 2% top, 3% together | tile 0.50% VDD and 0.52% VSS. Top fed at its bumps 1.88% VDD and 1.78% VSS, with each tile's current at its pins. Together 2.39% (`make ir-total`). Scan ECO's top 1.876% and 1.785%, together 2.392% (`make ir-total-scan`) | signoff_top_8, signoff_tile_9, signoff_scan_2 |
| power at the workload | about 100 mW (estimate in the plan) | 100.14 mW analysed with every tile at the busiest tile's 6.170 mW (an upper bound), about 75 mW with each tile at its own activity (estimate on an earlier pass) | signoff_top_8, power_workload_1 |
| coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.5% | signoff_tile_9, signoff_top_8 |
| mutants | 26 of 30, 14 of 20 in control | tile 90% and 90%, top 96.7% and 95% | signoff_tile_9, signoff_top_8 |
| scan | full scan, four chains a tile and four at the top | release 1.0: every flop on `clk` on the chains, the 81 on `reg_clk` and the four reset-synchronizer flops off. Scan ECO: the 81 `reg_clk` flops on the four chains behind lockup latches, chains of 10,656 to 10,664 flops (0.08% apart), shift through every chain with both clocks and the four-state check pass on its routed netlist; shift setup +1.13 ns at SS (lockup latch to `scan_out`), hold as func; the reset synchronizers stay off, bypassed by `test_mode` | release_1_0, scan_eco_1, signoff_scan_2 |
| tile models against flat timing | within 10 ps at every tile-boundary endpoint | 0 of 7,808 checks over 10 ps at SS (worst +9.70 ps) and at FF (worst +5.26 ps). TT not compared on the present tile; the one TT comparison, on an earlier tile, had 36 of 7,808 over (worst -29.6 ps) | flat_timing_5, flat_timing_2 |
| sign-off | SIGNOFF PASS at both levels | tile **SIGNOFF PASS**, 28 checks. Top **SIGNOFF PASS**, 30 checks, on the top after its ECO stage: routing and drc clean, LVS clean, levels (the tile's own run) and record (within 2% of `runs/signoff.csv`) passed. Scan ECO's top (`cgra_top-scan`) **SIGNOFF PASS**, 30 checks, frozen table and the ECO's goals included; its first run failed exceptions alone (signoff_scan_1). In the release run of 1.1 all three **SIGNOFF PASS** again with the same figures, the ECO's top with 31 checks (record against `runs/signoff.csv`, 19 of 19) | signoff_tile_9, signoff_top_8, signoff_scan_2, release_1_1 |

## Closed and open

Closed:

- The specification, the interface specification and the design review, which gives
  each fault of the plan its fix and its covering run.
- The RTL of both levels at full size (`CTX_DEPTH` = 20), frozen at commit c246204
  (run record rtl_freeze) and changed since only by the two mends below. The bench
  passes bit-exactly against the reference model, the throughput goal is met, and
  coverage and mutants pass at both levels in CI.
- The register port's acknowledge during a core reset (record reset_request_1) and
  the input writer's hang on legal stream configurations (record block_order_1),
  each mended at its cause with a bench case that failed before: 16 of 25 writes and
  18 of 25 reads of the reset sweep, and kernels A, B and 7 of 24 random kernels,
  failed before, none after. The workload still runs at 8.000 cycles an iteration,
  and coverage (100% of lines, 99.5% of branches at the top) and mutants (29 of 30,
  19 of 20) hold.
- The tile's clock check fails on a miss, reads sign-off's extraction of the routed
  tile and shows its failure on the placed tile (record tile_clock_2).
- Both levels signed off from one `make signoff` on a clean checkout (record
  release_1_0): the tile (run signoff_tile_9) with the figures of runs signoff_tile_7
  and signoff_tile_8, and the top's seventh pass (run signoff_top_8) holding that
  tile. The rebuilt tile views equal the committed ones, and the project checks pass
  on the finished layouts (floorplans, Vt share, the tile's clock tree, the scan
  shift through the whole array's four chains and the four-state reset check).
- The array's clock within 595 ps and 100 ps at SS and FF on the signed-off top (run
  flat_timing_5). The top's scripted H-trunk of BUFx12f is routed alone ahead of the
  signal nets and held through the detailed route; each SRAM has a clock buffer of
  its own beside its leaf's buffer, and setup repair keeps its buffers (records
  top_cts_6, rebuild_2 and top_grt_5). The fifth pass had 118.1 ps at SS (run
  flat_timing_3).
- The tile's views: the abstract and the Liberty at SS, TT and FF, one corner a
  session and without the clock pin's driving cell. At SS and FF they agree with flat
  timing within 10 ps at every tile-boundary check (run flat_timing_5). TT was not
  compared in that run; the one TT comparison (run flat_timing_2) had 36 of 7,808
  checks over 10 ps, the worst at -29.6 ps on the scan hops.
- The ECO stages of both levels try threshold swaps first and apply them to the
  routed database without a route when they are the only change; the top's repairs
  slew only on a pin that misses its limit on sign-off's extraction, and hold only
  within 1 ps of a miss, where its timing and sign-off's read 0.19 ps apart (record
  top_eco_4). In the release run neither level needed more than swaps.
- `make handoff` and `make handoff-retime` (run handoff_1, and the release run), the
  thread counts of every flow stage fixed per level, and CI (record ci_time_5:
  13 min 15 s).

- The scan ECO (`eco/`, record scan_eco_1): the register port's 81 flops become scan
  flops on the four chains, 21, 20, 20 and 20 at the ends of the top's segments,
  each chain leaving through a lockup latch on `reg_clk`. Shift timing between the two
  clocks is timed as one clock in the ECO's constraints, capture is clocked one domain
  at a time (specification, section Scan), and the shift, its self-test and the
  four-state check pass on the ECO's routed netlist. The ECO's top is signed off
  (`cgra_top-scan`, run signoff_scan_2) with release 1.0's margins, flat timing
  (flat_timing_scan_1), the IR total and the hand-off (handoff_2), all on one rebuild
  of the release commit (record scan_signoff_1). The shift mode's hold exception from
  `reg_clk` names its endpoints (D pins of `clk`'s flops, clock-gate enables), since
  sign-off's exception audit found no path for the same exception written with
  `-through`.
- Release 1.1 (record release_1_1): one `make signoff` from a clean checkout with the
  ECO, every step passed, both levels and the ECO's top `SIGNOFF PASS`, the ECO's
  routed database byte for byte that of the earlier rebuild.
- `make handoff-retime` on the ECO's views gives sign-off's twelve worst slacks (func
  and shift, setup and hold, SS, TT and FF) to 0.1 ps (run handoff_3). The kit's clock
  gates condition their clock arc on `(ENA) + (!ENA * SE)`, so with `scan_en` at 1
  OpenSTA left the 3,983 registers behind them unclocked and timed half the shift
  endpoints (run handoff_2); the re-timing reads the gates' arc without that
  condition and stops on any register clock pin without both clock edges, which its
  self-test shows on the kit's files (integration notes, section Timing models).

Open:

- Hold at FF on the top is +2.4 ps (run signoff_top_8), on the path from
  `gen_feed[1].u_feeder.pending[1]` to a FIFO flop's scan input, a path of the top's
  own cells. At the tiles' edges the models read up to 5.26 ps more hold slack than
  flat timing at FF; the twelve largest differences lie on paths with 17 ps or more
  of hold in flat timing (run flat_timing_5).
- The array's skew at SS is 98.9 ps against 100 ps (run flat_timing_5): 1.1 ps of
  margin. The latest sink is `u_sequencer.context_a[17]`, a top register.
- The worst slew at SS is 194.7 ps against 200 ps (run signoff_top_8).
- The tile's ECO routes over the whole tile stopped on a pin without access point
  (DRT-1231 on `spine_q[76]`'s SI) whenever the router had to reroute that net; the
  cause was not found. The stage meets setup with threshold swaps alone, which need
  no route (record tile_eco_3). An ECO that must size or buffer the tile would meet
  it again. Taking that pin's net's wires off did not help; a route from the global
  route's guides with every wire of the tile taken off was not tried.
- The top's detailed route takes 2 h (release_1_0), most of the rebuild's top chain;
  its first iteration leaves about 21,000 violations, most on M2 in the dense west
  half of the spine (record rebuild_2). Derates on M2 and M3 cut them but cost setup
  (record top_grt_5) and are not in the flow.
- Sign-off's power figure counts every tile at the busiest tile's power. The array's
  power with each tile at its own activity (about 75 mW) is an estimate.
- The mended top is not signed off. Its second layout (record rebuild_5, commit
  e6ffb9f) failed sign-off on slew alone: four pins at SS over 200 ps, the worst
  259.2 ps at `wire5389/A`, at the far ends of 120 um M2 runs in the open strip
  along the north tiles' outer edge. Commit 1a75e59 closes that strip and the die's
  margin beyond it; its global route puts no wire there (run top_grt_6), but its
  detailed route, ECO stage and sign-off have not run. The top's record in
  `runs/signoff.csv` holds rebuild_5's figures, written by that run's sign-off with
  `--record`; a release run compares with them within 2%.
- Hold at FF on the new top is +1.30 ps (record rebuild_5), thinner than release
  1.0's +2.4 ps, because the top's ECO stage repairs hold only below 1 ps. Flat timing
  of that layout agrees with the models at all 7,808 checks at SS, TT and FF (worst
  +9.55, +7.02 and +5.20 ps) and gives the array's clock 412.5 to 488.9 ps, skew
  76.5 ps, at SS.
- No `make signoff` has gone from start to end without a stop and been recorded.
  Release 1.1's took about 8 h 10 min of steps with the ECO and was resumed three
  times (record release_1_1). Without the ECO, on the present machine, the tile's
  chain took 1 h 13 min (record rebuild_3), and the new top's flow 1 h 40 min to its
  final report, its ECO stage 36 min and its sign-off 22 to 28 min (records rebuild_4
  and rebuild_5); the whole run has not been timed.
- The block order's freedom from deadlock rests on the argument in the interface
  specification and on random kernels in the bench (record block_order_1); it was not
  model-checked. Faults in the order walk's end-of-kernel logic that change only the
  order of words that a kernel never takes survive the bench, and a walk stuck at one
  position a cycle would cost only throughput, which only the workload case
  measures.
- The scan ECO costs 0.3 ps of setup at SS (+22.39 ps against +22.7 ps, both
  estimates on an SRAM's typical-only view) on a path
  that it did not edit (`u_input_writer.write_data[38]` into an input SRAM), since the
  whole-die route reroutes wires in its way (267 nets). Shift setup falls from
  +5.59 ns to +1.13 ns at SS, because each chain now leaves through a latch that opens
  half a period after the shifting edge.
- The six reset-synchronizer flops stay off the chains, bypassed by `test_mode`, so
  about 80 stuck-at faults at their cells' pins are not tested through scan (an
  estimate; specification, section Scan).
- The tile holds 5,063 hold buffers after its ECO stage: 4,009 serve scan-chain hops,
  1,048 port paths and 6 other logic (row tile_holds_1, `scripts/hold_buffers.tcl`).
  Recovering their area and power is the next job; this release leaves them.
- The top held about 29,900 cells at synthesis in the releases, under its 32,000
  ceiling; each mend adds cells (about 1,450 for the block order), and the count of
  both together is not yet taken. Most of
  them are in the spine context, the central file's ports and the feeders' FIFOs that
  the specification asks for.

## Documents

- The plan, with its floorplan, clocking and derived budgets, is
  `doc/specification.rst`.
- The ports, registers and behaviour are in `doc/interface.rst`, the contract for the
  RTL and the bench.
- The design review in `doc/design_review.rst` lists each fault of the plan with its
  fix and covering run.
- Notes for chip integration are in `doc/integration.rst`.
- `runs/` holds the table of runs and a record of each run that decided something.

## Tools

The project needs the installed ASAP7 kit, OpenROAD-flow-scripts, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick
(for the pictures only), Python 3 with pytest, and the machine's `signoff` command.
That command is the project's sign-off, and only `SIGNOFF PASS` from `signoff run`
counts as signed off.

## Building and testing

CI runs the test command on a clean checkout through `.ci/run`:

    make test

It runs the following, four jobs at a time:

- the model's tests, and a check that the committed bench cases are what the
  generator writes
- `signoff run --only lock,design,bench,coverage,mutants` at both levels
- the four-state reset simulation of the RTL
- the tile's flow through global placement, held to the floorplan and scan targets,
  and a shift through the tile's four scan chains
- `signoff run --early` on the globally placed tile and the synthesized top

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS and signs them off. Two chains run side by side, the tile's (flow, ECO stage, sign-off and views) at normal priority and the top's (flow on the committed views in `views/`, sign-off's extraction of it, then its ECO stage) at nice 10. `views-check` then requires the rebuilt tile's views to equal the committed ones, and the top's GDS merge waits for the tile's GDS. The top's sign-off, the project checks, flat timing at SS, TT and FF, `ir-total`, the hand-off and its re-timing follow. The failed steps are listed at the end, and each step's log and time is kept in `build/signoff_steps/`. In record rebuild_3 the tile's chain took 1 h 13 min and the top's flow 1 h 53 min up to its fill step |
| `make signoff-resume` | goes on with a `make signoff` that was stopped part-way, from its stamps in `build/signoff_steps/`: a step that had started and left no stamp runs again, the ended ones stand |
| `make handoff` | collects the tile's LEF, GDS and Liberty at SS, TT and FF, and both levels' GDS, netlist, SPEF per corner and SDC per mode and corner, from the databases that the last sign-off runs judged. They go into `build/handoff/` with a manifest of each file's source, sha256 and sign-off verdict. `HANDOFF_BUILD` may name another build folder |
| `make handoff-retime` | times the top from those views alone in OpenSTA (func and shift at SS, TT and FF) and prints worst slack and TNS of setup and hold, to compare with the table above (run handoff_3). The clock gates' arc is read without the kit's condition on it, every register clock pin must see both clock edges, and `make handoff-retime-self-test` (run at the end) requires that check to stop on the kit's files in shift |
| `make project-checks` | floorplan, Vt share, the tile's clock tree on sign-off's extraction with its self-test, the scan shift of the whole array with both clocks and its self-test on a cut scan input, and the four-state check on the finished layouts |
| `make ir-total` | the worst drops of the tile's and the top's sign-off runs added, against the 3% of the requirements |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | runs the flow of a level through placement under `build/` |
| `make early` | checks constraints and taps of both levels before routing |
| `make views` | writes the tile's abstract and its Liberty at SS, TT and FF into `build/views/`, one corner a session |
| `make views-update` | copies those views into `views/`, which the top's flow reads by default |
| `make views-update-lib` | renews the Liberty in `views/` alone and leaves the abstract as committed |
| `make flat-timing` | compares flat timing of the array with the top's model-based timing, and gives the array's clock latency and skew |
| `make scan-sim-top`, `make fourstate-netlist` | run the shift through the whole array's chains and the four-state check on the databases of a chosen stage |
| `make -f flow/top/top.mk top-eco` | runs the top's ECO stage on its routed database: slew, setup and hold repair against the committed SDC and a sign-off run's extraction (`ECO_SPEF_FROM`). Threshold swaps alone go onto the routed database; any other change is routed over the whole die from that hand-over (record top_eco_4). `top-eco-route` starts again from the hand-over |
| `make -C flow tile-eco` | runs the tile's ECO stage: setup repair by threshold swaps first, then sizing and buffering only if swaps leave setup short of its margin, and slew repair. Swaps alone are applied to the routed database outside any router, keeping every wire; any other change is routed over the whole tile (record tile_eco_3). `TILE_ECO_ROUTE=bounded` keeps the earlier bounded route with its rule check. `tile-eco-route` starts again from the hand-over |
| `eco/` | the scan ECO of release 1.1 on release 1.0's routed top, kept as it ran at the release commit d7c0a95. Nothing in the build, `make signoff` or CI calls it, since the top's flow now puts the register port's flops on the chains itself |
| `make self-tests` | shows the project's own checks failing on a planted fault |

`build/` holds every result and is never committed. `views/` holds the tile's
abstract and Liberty as the top's flow reads them. `make views-update` generates them,
and `make views-update-lib` the Liberty alone.
