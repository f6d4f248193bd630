# gaspeite-cgra

gaspeite-cgra is an eight-tile coarse-grained array that runs one modulo-scheduled
loop kernel at a time for one 100 MHz carrier of a 5G radio unit. Four feeders stream
I/Q samples out of SRAM input buffers, and 32 execution units (eight tiles of three
ALUs and a multiplier) run the kernel body once every II cycles. Results leave through
a central file or two output buffers. At II = 8 and 983.04 MHz the array completes
122.88 M iterations a second. It is built on ASAP7 as eight hardened tiles
(`cgra_tile`) on a top (`cgra_top`) with seven 256 x 64 SRAMs.

![cgra_top after routing](doc/images/cgra_top_route.png)

*The routed top of release 1.2 after its ECO stage (record release_1_2), 562.0 x
190.1 um. The eight tiles sit in two rows facing the spine, with the SRAMs at the ends
and the top's own logic in the spine's west half, where the register port and the
scan pins are. `make top-route-picture` draws it from the flow's routing image, and
`make tile-picture` draws the tile.*

## Current state

Release 1.2 is commit 23eb624; the commits after it change documents, run records
and comments only. The figures in this file come from its release run (record
release_1_2) unless a row names another run.

- Both levels pass sign-off in one `make signoff` from a clean checkout of 23eb624,
  with an empty build folder, run to its end without a stop or a mend, in
  3 h 21 min: the tile **SIGNOFF PASS** (28 checks, run signoff_tile_11) and the top
  **SIGNOFF PASS** (30 checks, run signoff_top_9), holding that tile. Flat timing at
  SS, TT and FF, the IR total, the hand-off and its re-timing, the rebuilt views
  against the committed ones and the project checks ran in the same run, and every
  step passed.
- Release 1.2 mends two faults of the top's RTL, each with a bench case that failed
  before the mend: the register port no longer acknowledges a request while the
  core is in reset (record reset_request_1), and the input writer takes stream blocks
  in the order in which the kernel's pop schedule needs them, so that no
  configuration that the interface specification allows can stop the array (record
  block_order_1). The interface specification gives the block order exactly.
- The top's own flow puts the register port's 81 flops on the four scan chains
  behind lockup latches. The scan ECO of release 1.1 (`eco/`, sign-off
  configuration `cgra_top-scan`) stays in the tree as it ran at commit d7c0a95,
  outside the build and CI.
- `make signoff` compares the tile models with flat timing at SS, TT and FF, and the
  tile's clock check fails on a miss and reads sign-off's extraction.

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
a recorded uninterrupted rebuild.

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

Release 1.2 is commit 23eb624, with the two mends of the top's RTL, the register
port's flops on the chains by the top's own flow, and a new layout of the top (the
tile is release 1.0's). Its release run (record release_1_2) is the first `make
signoff` with a record that went from a clean checkout to its end without a stop or
a mend. Both levels **SIGNOFF PASS**; the top meets setup at SS by +5.47 ps on a path
of its own cells (no SRAM pin), hold at FF by +8.09 ps, slew with 185.5 ps at worst,
the static drops with 2.390% together, and the tile models agree with flat timing
within 10 ps at all 7,808 checks at SS, TT and FF.

## Targets and results

Each figure comes from the run in the last column, a row of `runs/runs.csv` with its
record in `runs/`. Runs signoff_tile_11, signoff_top_9 and flat_timing_6 are steps of
release 1.2's run (record release_1_2), at commit 23eb624. Where a row names another
run, the figure is one that the release run does not make.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 983.04 MHz (1017.25 ps) at SS, 5% OCV | func setup +5.13 ps at SS, +216.4 ps at TT and +261.2 ps at FF. Hold +14.6 ps at SS, +11.1 ps at TT and +5.63 ps at FF. Shift setup +3.72 ns at SS, hold as func | signoff_tile_11 |
| core clock, top | as the tile | func setup +5.47 ps at SS (`u_block_order.slot_b[1]` to `u_block_order.until_due[1][8]`, a path of the top's own cells), +158.7 ps at TT and +226.5 ps at FF (`in_valid` to `u_input_writer.in_ready`). Hold +17.6 ps at SS, +14.4 ps at TT and +8.09 ps at FF. Shift setup +1.14 ns at SS (lockup latch to `scan_out[2]`), hold as func | signoff_top_9 |
| throughput | at most 8 cycles an iteration, 122.88 Msps | 8.000 cycles, 122.88 Msps (workload run) | signoff_top_9 |
| tile size | about 25,000 cells (ceiling 50,000) | 23,996 at synthesis with scan | signoff_tile_11 |
| top size | about 30,000 cells (ceiling 32,000) | 31,280 at synthesis, the tiles and SRAMs included | signoff_top_9 |
| tile outline | 2:1 at 56% starting utilization, at most 6,853 um2 | 117.504 x 58.320 um (6,853 um2), with 4,329 um2 of cells | signoff_tile_11 |
| top outline | two rows facing the spine, channels at most 10 um, at most 106,832 um2 | 562.032 x 190.080 um (106,831 um2), 6.48 um channels, 69.14 um spine (`make project-checks`), 7,008 um2 of the top's own cells | signoff_top_9, release_1_2 |
| SLVT share | at most 28% at each level | tile 7.25%, top 1.63% (own count, `make tile-vt`, `make top-vt`) | release_1_2 |
| tile clock | pin to flop 350 ps, skew 80 ps | 230.9 to 281.3 ps at SS, skew 50.5 ps; 132.7 to 164.7 ps at FF, skew 31.9 ps (own script on sign-off's extraction of the routed tile); sign-off's clock skew 50.5 ps | release_1_2, signoff_tile_11 |
| array clock | port to flop 595 ps, skew 100 ps | 411.6 to 489.1 ps, skew 77.5 ps at SS; 312.5 to 373.2 ps, skew 60.7 ps at TT; 257.3 to 312.5 ps, skew 55.3 ps at FF (flat timing on sign-off's extraction). Sign-off's port skew 26.2 ps at SS (limit 50.9) and clock slew 33.1 ps at TT (limit 60) | flat_timing_6, signoff_top_9 |
| slew | 200 ps | met at both levels. Top worst 185.5 ps at SS (`spine_rep_267_1071/A`), 175.0 ps at TT, 170.8 ps at FF; tile worst 188.5 ps at SS | signoff_top_9, signoff_tile_11 |
| static IR drop | 1% tile, 2% top, 3% together | tile 0.50% VDD and 0.52% VSS. Top fed at its bumps 1.874% VDD and 1.785% VSS, with each tile's current at its pins. Together 2.390% (`make ir-total`) | signoff_top_9, signoff_tile_11 |
| power at the workload | about 100 mW (estimate in the plan) | 100.23 mW analysed with every tile at the busiest tile's 6.170 mW (an upper bound), about 75 mW with each tile at its own activity (estimate on an earlier pass) | signoff_top_9, power_workload_1 |
| coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.5% | signoff_tile_11, signoff_top_9 |
| mutants | 26 of 30, 14 of 20 in control | tile 90% and 90%, top 96.7% and 95% | signoff_tile_11, signoff_top_9 |
| scan | full scan, four chains a tile and four at the top | every flop on the chains but the six reset-synchronizer flops, the register port's 81 flops on `reg_clk` among them at the chains' ends, each chain leaving through a lockup latch on `reg_clk`; chains of 10,681, 10,680, 10,680 and 10,688 flops (0.07% apart); the shift through every chain with both clocks passes on the routed netlist. The six reset-synchronizer flops are bypassed by `test_mode` | release_1_2 |
| tile models against flat timing | within 10 ps at every tile-boundary endpoint | 0 of 7,808 checks over 10 ps at SS (worst +9.61 ps), TT (worst +7.06 ps) and FF (worst +5.24 ps) | flat_timing_6 |
| sign-off | SIGNOFF PASS at both levels | tile **SIGNOFF PASS**, 28 checks. Top **SIGNOFF PASS**, 30 checks, on the top after its ECO stage: routing and drc clean, LVS clean, levels (the tile's own run) and record (19 figures within 2% of `runs/signoff.csv`) passed. Both in one `make signoff` from a clean checkout | signoff_tile_11, signoff_top_9, release_1_2 |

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
  failed before, none after. The workload still runs at 8.000 cycles an iteration.
- Release 1.2 (record release_1_2): both levels **SIGNOFF PASS** in one `make
  signoff` from a clean checkout of 23eb624 with an empty build folder, run to its
  end without a stop or a mend, with its step log and times in the record. In the
  same run the rebuilt tile views equal the committed ones, the tile models agree
  with flat timing within 10 ps at every tile-boundary check at SS, TT and FF (run
  flat_timing_6), the array's clock is within 595 ps and 100 ps at each corner, the
  two levels' drops add to 2.390%, the hand-off re-timing gives sign-off's slacks to
  0.1 ps, and the project checks pass on the finished layouts: floorplans, Vt
  shares (tile 7.25%, top 1.63%), the tile's clock tree with its self-test, the
  shift through the whole array's four chains with both clocks and its self-test on
  a cut scan input, and the four-state check.
- The tile's clock check fails on a miss, reads sign-off's extraction of the routed
  tile and shows its failure on the placed tile and on a tile without extraction
  (record tile_clock_2, and again in the release run).
- The top's scripted H-trunk of BUFx12f is routed alone ahead of the signal nets,
  held through the detailed route, and kept whole by the trunk's clear step, which
  moves the cells under its shapes and fails if a trunk cell moves (records
  rebuild_4 and rebuild_5). Each SRAM has a clock buffer of its own beside its
  leaf's buffer, and setup repair keeps its buffers (records top_cts_6, rebuild_2 and
  top_grt_5).
- The tile cover runs to the die's edge on each tile's outer side, closing the strip
  along the north tiles' outer edge where the wires of rebuild_5's four slew misses
  (up to 259 ps) ran (record rebuild_5). The release run's top has no slew miss.
- The ECO stages of both levels try threshold swaps first and apply them to the
  routed database without a route when they are the only change; the top's repairs
  slew only on a pin that misses its limit on sign-off's extraction, and hold only
  within 1 ps of a miss (record top_eco_4). In the release run the top's stage put
  in 22 slew buffers and 7 hold buffers, swapped 11 cells' threshold and routed the
  95 nets it touched over the whole die; the tile's needed swaps alone.
- `make handoff` and `make handoff-retime` with its self-test on the kit's clock-gate
  arcs (runs handoff_3 and handoff_4), the thread counts of every flow stage fixed
  per level, and CI.
- The scan ECO of release 1.1 (`eco/`, records scan_eco_1, scan_signoff_1 and
  release_1_1) is kept in the tree as it ran at commit d7c0a95, outside the build and
  CI, since the top's flow now puts the register port's flops on the chains itself.

Open:

- Setup at SS on the top is +5.47 ps and hold at FF +8.09 ps (run signoff_top_9).
  The worst setup path lies inside the block order's due counters, a path of the
  top's own cells.
- The top's ECO stage sizes its slew buffers with `repair_design`, which reports
  that it has no wire parasitics and uses wire-load models (OpenROAD's EST-0027).
  In the release run it mended the eight slew misses of net `_15347_`, but in
  record rebuild_5 its 32 buffers did not mend nets that ran over the tiles.
- The tile's ECO routes over the whole tile stopped on a pin without access point
  (DRT-1231 on `spine_q[76]`'s SI) whenever the router had to reroute that net; the
  cause was not found. The stage meets setup with threshold swaps alone, which need
  no route (record tile_eco_3). An ECO that must size or buffer the tile would meet
  it again. Taking that pin's net's wires off did not help; a route from the global
  route's guides with every wire of the tile taken off was not tried.
- The top's detailed route took 54 min and its ECO stage 43 min in the release run,
  most of the top's chain. Derates on M2 and M3 cut the first iteration's violations
  but cost setup (record top_grt_5) and are not in the flow.
- Sign-off's power figure counts every tile at the busiest tile's power. The array's
  power with each tile at its own activity (about 75 mW) is an estimate.
- The block order's freedom from deadlock rests on the argument in the interface
  specification and on random kernels in the bench (record block_order_1); it was not
  model-checked. Faults in the order walk's end-of-kernel logic that change only the
  order of words that a kernel never takes survive the bench, and a walk stuck at one
  position a cycle would cost only throughput, which only the workload case
  measures.
- The six reset-synchronizer flops stay off the chains, bypassed by `test_mode`, so
  about 80 stuck-at faults at their cells' pins are not tested through scan (an
  estimate; specification, section Scan).
- The tile holds 5,063 hold buffers after its ECO stage: 4,009 serve scan-chain hops,
  1,048 port paths and 6 other logic (row tile_holds_1, `scripts/hold_buffers.tcl`).
  Recovering their area and power is the next job; this release leaves them.
- The top holds 31,280 cells at synthesis against its ceiling of 32,000 (run
  signoff_top_9), about 1,400 more than release 1.0's 29,898, most of them the block
  order's.
- The top's rows in `runs/signoff.csv` hold the figures of record rebuild_5, written
  by that run's sign-off with `--record`; the release run matched all 19 within 2%.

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
| `make signoff` | rebuilds both levels to GDS and signs them off. Two chains run side by side, the tile's (flow, ECO stage, sign-off and views) at normal priority and the top's (flow on the committed views in `views/`, sign-off's extraction of it, then its ECO stage) at nice 10. `views-check` then requires the rebuilt tile's views to equal the committed ones, and the top's GDS merge waits for the tile's GDS. The top's sign-off, the project checks, flat timing at SS, TT and FF, `ir-total`, the hand-off and its re-timing follow. The failed steps are listed at the end, and each step's log and time is kept in `build/signoff_steps/`. In record release_1_2 it took 3 h 21 min from a clean checkout: the tile's chain 1 h 08 min to its sign-off, the top's flow 1 h 45 min to its final report, its ECO stage 43 min and its sign-off 22 min |
| `make signoff-resume` | goes on with a `make signoff` that was stopped part-way, from its stamps in `build/signoff_steps/`: a step that had started and left no stamp runs again, the ended ones stand |
| `make handoff` | collects the tile's LEF, GDS and Liberty at SS, TT and FF, and both levels' GDS, netlist, SPEF per corner and SDC per mode and corner, from the databases that the last sign-off runs judged. They go into `build/handoff/` with a manifest of each file's source, sha256 and sign-off verdict. `HANDOFF_BUILD` may name another build folder |
| `make handoff-retime` | times the top from those views alone in OpenSTA (func and shift at SS, TT and FF) and prints worst slack and TNS of setup and hold, to compare with the table above (runs handoff_3 and handoff_4). The clock gates' arc is read without the kit's condition on it, every register clock pin must see both clock edges, and `make handoff-retime-self-test` (run at the end) requires that check to stop on the kit's files in shift |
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
