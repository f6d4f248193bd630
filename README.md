# gaspeite-cgra

gaspeite-cgra is an eight-tile coarse-grained array that runs one modulo-scheduled
loop kernel at a time for one 100 MHz carrier of a 5G radio unit. Four feeders stream
I/Q samples out of SRAM input buffers, and 32 execution units (eight tiles of three
ALUs and a multiplier) run the kernel body once every II cycles. Results leave through
a central file or two output buffers. At II = 8 and 983.04 MHz the array completes
122.88 M iterations a second. It is built on ASAP7 as eight hardened tiles
(`cgra_tile`) on a top (`cgra_top`) with seven 256 x 64 SRAMs.

![cgra_top after routing](doc/images/cgra_top_route.png)

*The routed top of the fifth pass after its ECO stage (records top_route_5 and
top_eco_4), 562.0 x 190.1 um. The eight tiles sit in two rows facing the spine, with
the SRAMs at the ends and the top's own logic in the spine's west half.
`make top-route-picture` draws it from the ECO stage's routing image, and
`make tile-picture` draws the tile.*

Both levels pass sign-off (`SIGNOFF PASS`). The tile with a port buffer at each
`scan_out` pin, after an ECO stage of threshold swaps, passes as run signoff_tile_7
(record tile_eco_3), and again from a clean checkout with the same figures as run
signoff_tile_8 (record rebuild_2), whose views equal the committed ones: with them the
tile models agree with flat timing within 10 ps at all 7,808 tile-boundary checks at
SS and FF (runs flat_timing_3 and flat_timing_4). The top's fifth pass passed after
its ECO stage (record top_eco_4, run signoff_top_7): setup +10.6 ps at SS and hold
+8.4 ps at FF, no slew over 200 ps, routing and drc clean, LVS clean, drop 1.88% fed
at the bumps, 100.07 mW at the workload, and its figures recorded. That top was built
on the earlier tile's views and holds the earlier tile. The top's sixth pass (trunk
routed first, a clock buffer for each SRAM) routed clean in the clean rebuild and
meets the array's clock budget before its ECO stage: skew 94.3 ps at SS and 78.5 ps
at FF against 100 ps (run flat_timing_4). Not yet closed: `make signoff` to its end
from a clean checkout, which stopped at the top's ECO stage (the top's chain alone
takes about 4 h and its whole-die ECO route 1 h 40 min more); the sixth pass's five
slew misses, mended in the flow and absent at global route in the seventh pass (record
top_grt_5), which has not been routed; and a signed-off top within the array's skew.
Figures in this file come from the commits that each record names, up to commit
50266fb.

## Targets and results

Each figure comes from the run in the last column, a row of `runs/runs.csv` with its
record in `runs/`. The tile's figures come from its third pass, built from commit
a2a9796 (record tile_route_3), after its ECO stage at commit 3adba9d (record
tile_eco_3), which sign-off judged in full (run signoff_tile_7). The earlier tile, which
the signed-off top holds, was built on commits up to 5889593 (runs tile_route_2 and
signoff_tile_4), judged again at commit 8c3924c (run signoff_tile_5), and rebuilt
identically from commit 135b598 (record rebuild_1). The port-buffered tile was rebuilt
from commit dfc5c9c with the same figures (record rebuild_2, run signoff_tile_8). The top's figures come from its fifth pass, built from commit 135b598 (record
top_route_5), after its ECO stage with the route of commit 36dcc3d (record
top_eco_4), which sign-off judged in full (run signoff_top_7). The array's clock and
the flat-timing figures of the committed views come from the fifth pass before its
ECO stage, and with the signed-off port-buffered tile in the tiles' place from run
flat_timing_3. The sixth pass's array clock comes from the clean rebuild at commit
dfc5c9c before its ECO stage (run flat_timing_4).

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 983.04 MHz (1017.25 ps) at SS, 5% OCV | func setup +5.13 ps at SS and hold +5.63 ps at FF, shift setup +3.72 ns and hold as func (the same from the clean rebuild; earlier tile: +5.4 ps and +8.6 ps) | signoff_tile_7, signoff_tile_8, signoff_tile_5 |
| core clock, top | as the tile | func setup met, +10.6 ps at SS, +147.5 ps at TT and +208.7 ps at FF (-18.0 ps at SS before the ECO stage). Hold met, +25.4 ps at SS, +15.4 ps at TT and +8.4 ps at FF. Shift setup +5.58 ns, hold the same | signoff_top_7 |
| throughput | at most 8 cycles an iteration, 122.88 Msps | 8.000 cycles, 122.88 Msps (workload run) | signoff_top_4 |
| tile size | about 25,000 cells (ceiling 50,000) | 23,996 at synthesis with scan | signoff_tile_5 |
| top size | about 30,000 cells (ceiling 32,000) | 29,898 at synthesis, the tiles and SRAMs included | signoff_top_4 |
| tile outline | 2:1 at 56% starting utilization, at most 6,853 um2 | 117.504 x 58.320 um (6,853 um2), with 4,329 um2 of cells | signoff_tile_7 |
| top outline | two rows facing the spine, channels at most 10 um, at most 106,832 um2 | 562.032 x 190.080 um (106,831 um2), 6.48 um channels, 69.12 um spine | signoff_top_4 |
| SLVT share | at most 28% at each level | tile 7.25% (7.77% before its threshold swaps), top 1.73% (own count, `make tile-vt`, `make top-vt`) | tile_eco_3, top_route_5 |
| tile clock | pin to flop 350 ps, skew 80 ps | 235.4 to 295.1 ps at SS, skew 59.8 ps on the earlier tile (own script on the routed tile). Port-buffered tile: sign-off's clock skew 50.5 ps, port registers' mean arrival 261.8 ps at SS | signoff_tile_4, rebuild_1, signoff_tile_7 |
| array clock | port to flop 595 ps, skew 100 ps | met on the sixth pass before its ECO stage, not yet on a signed-off top. Flat timing of the sixth pass on sign-off's extraction gives 397.8 to 492.2 ps with skew 94.3 ps at SS and 245.7 to 324.2 ps with skew 78.5 ps at FF. The signed-off fifth pass gives 398.4 to 516.5 ps with skew 118.1 ps at SS (88.9 ps at FF). In both the latest sink is the clock pin of gen_feed[2]'s SRAM. On the fifth pass sign-off's port skew is 21.6 ps (limit 50.9) and clock slew 39.6 ps (limit 60) | flat_timing_4, flat_timing_3, signoff_top_7 |
| slew | 200 ps | met at both levels. Top worst 171.9 ps at SS (`in_ready`), 162.3 ps at TT and 166.5 ps at FF, after the ECO stage buffered long spine nets with BUFx6f (9 pins over, up to 258.7 ps, with its earlier BUFx2 buffers) | signoff_top_7, signoff_top_6 |
| static IR drop | 1% tile, 2% top, 3% together | tile 0.50% VDD and 0.52% VSS. Top fed at its bumps 1.88% VDD and 1.79% VSS with each tile's current at its pins. Together 2.40% | signoff_top_7, ir_bumps_1, signoff_tile_7 |
| power at the workload | about 100 mW (estimate in the plan) | 100.07 mW analysed with every tile at the busiest tile's 6.158 mW (an upper bound), about 75 mW with each tile at its own activity (estimate) | signoff_top_7, power_workload_1 |
| coverage | 90% of lines and branches | pass at both levels | signoff_top_4, signoff_tile_5 |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels | signoff_top_4, signoff_tile_5 |
| tile models against flat timing | within 10 ps at every tile-boundary endpoint | met with the committed views of the signed-off port-buffered tile: 0 of 7,808 checks over 10 ps at SS (worst 9.86 ps) and at FF (worst 5.45 ps). The earlier views missed on the `scan_out[0]` and `scan_out[2]` hops: 60 over at SS and 30 at FF (worst -31.6 ps) | flat_timing_3 |
| sign-off | SIGNOFF PASS at both levels | tile **SIGNOFF PASS** (`--record`) on the port-buffered tile, and before on the earlier tile and its clean rebuild. Top **SIGNOFF PASS** (`--record`) on the ECO database, 29 checks: routing and drc clean, LVS clean; it holds the earlier tile | signoff_tile_7, signoff_tile_5, signoff_tile_6, signoff_top_7 |

## Closed and open

Closed:

- The specification, the interface specification and the design review, which gives
  each fault of the plan its fix and its covering run.
- The RTL of both levels at full size (`CTX_DEPTH` = 20), frozen at commit c246204
  (run record rtl_freeze). The bench passes bit-exactly against the reference model,
  the throughput goal is met, and coverage and mutants pass at both levels in CI.
- The tile from RTL to GDS, signed off (runs tile_route_2, signoff_tile_4 and
  signoff_tile_5), and again with a port buffer at each `scan_out` pin after an ECO
  stage of threshold swaps that keeps every wire (record tile_eco_3, run
  signoff_tile_7). Its views are committed in `views/`: the abstract and the Liberty
  at SS, TT and FF written from the routed tile's own timing tables (run
  flat_timing_2), which agree with flat timing within 10 ps at every tile-boundary
  check (run flat_timing_3).
- The top's clock as the specification's Clocking section now sets it. A scripted
  H-trunk of BUFx12f runs from the north-centre pin to the eight tile pins. The top's
  registers and clock gates sit on taps of each column's region, and the tree builder
  works only below them (record top_cts_6). On the routed fourth pass the array's
  latency is within 595 ps, port skew and clock slew pass sign-off, and the third
  pass's hold misses at FF on scan inputs are gone.
- The context image's SRAM is clocked by `clk` again, so crossings, equiv, rtl (every
  register paired), the gate-level runs, power and ir pass (run signoff_top_4). The
  198 registers that the rtl check could not pair on the third pass were analysed
  (record rtl_partners_1).
- Clock gates beside their registers, and one repeater per tile column on each
  broadcast to the tiles. With them and the new tree, setup at SS went from -32.4 ps
  (clock-gate enables) to +0.44 ps, and the worst slew from 443.9 ps to 243.7 ps.
- The whole array's scan shift (four chains of 10,635 to 10,644 flops) and the
  four-state reset check pass on the routed databases of both levels (runs
  top_route_4 and top_route_5).
- Hold at the top. The flow now repairs `in_data` against sign-off's minimum delay,
  and hold is met at SS, TT and FF on the fifth pass (run signoff_top_5e).
- A rebuild from a clean checkout. The tile came out identical to its signed-off
  database, its views equal the committed ones, and both levels route in under three
  hours side by side (record rebuild_1). `make signoff` now runs the two levels as
  parallel chains. From commit dfc5c9c its tile chain ended in SIGNOFF PASS with the
  figures of run signoff_tile_7 and views equal to the committed ones (record
  rebuild_2, run signoff_tile_8).
- The top's ECO stage, like the tile's, tries threshold swaps first and applies them
  to the routed database without a route when they are its only change; slew repair
  runs only on a pin that misses its limit on sign-off's extraction, and hold repair
  only within 1 ps of a miss, where its timing and sign-off's read 0.19 ps apart
  (commit dfc5c9c, then at 2 ps: 9 min on run signoff_top_7's database, which needed
  no change).
- `make handoff` and `make handoff-retime` (run handoff_1), the thread counts of every
  flow stage fixed per level, and CI through global placement of the tile (records
  ci_time_1 and ci_time_2).
- The top, signed off (run signoff_top_7). Its ECO stage repairs slew, setup and
  hold on sign-off's extraction of the routed top and routes the result over the
  whole die (`flow/common/eco_route_whole.tcl`, record top_eco_4): setup went from
  -18.0 ps to +10.6 ps at SS and the worst slew from 208.5 ps to 171.9 ps, with
  routing and drc clean. The bounded route of records top_eco_2 and top_eco_3, which
  routed only the changed nets against the others held as fixed wires, was left: its
  router judges no corner spacing against the held wires (28 faults on the top, 70 on
  the tile), and the router's own rule check of the merged top did not fit in memory.

Open:

- `make signoff` has not run to its end from a clean checkout. From commit dfc5c9c
  (record rebuild_2) it rebuilt the tile to SIGNOFF PASS with views equal to the
  committed ones, and routed the top's sixth pass clean in 3 h 47 min (its detailed
  route 2 h 15 min). The top's ECO stage then had 5 slew misses and a hold slack of
  1.87 ps to mend on sign-off's extraction, so it began a route over the whole die,
  and the run was stopped there: that route (1 h 38 min in record top_eco_4) and the
  top's sign-off (76 min) would not end within a session. The whole rebuild takes
  about 5 h 35 min when the top's ECO stage is threshold swaps alone and about 7 h
  when it routes.
- The sixth pass's slew misses: the enable of gen_feed[3]'s head clock gate
  (557.4 ps at SS), whose six repeaters setup repair removed at global route, and
  column 3's clock leaves (up to 203.4 ps), whose parent net the SRAMs' own clock
  buffers stretched to 263.6 um. Both are mended in the flow, and at global route
  the seventh pass has neither (record top_grt_5), but it has not been routed; two
  repeater inputs read 204.8 ps there.
- The array's clock skew on a signed-off top: 118.1 ps at SS on the signed-off fifth
  pass (run flat_timing_3), 94.3 ps on the sixth pass before its ECO stage (run
  flat_timing_4), against 100 ps.
- The signed-off top holds the earlier tile and was built on its views. The sixth
  pass is built on the committed views of the port-buffered tile but is not signed
  off.
- The tile's ECO routes over the whole tile stopped on a pin without access point
  (DRT-1231 on `spine_q[76]`'s SI) whenever the router had to reroute that net; the
  cause was not found. The stage meets setup with threshold swaps alone, which need
  no route (record tile_eco_3). An ECO that must size or buffer the tile would meet
  it again.
- The top's drop fed at its bumps leaves 0.12 percentage points of its 2% share on
  VDD. Sign-off's ir check passes with the bumps as its sources (run signoff_top_7).
- Sign-off's power figure counts every tile at the busiest tile's power. The array's
  power with each tile at its own activity (about 75 mW) is an estimate.
- The 81 flops on `reg_clk` and the four reset-synchronizer flops are not on any scan
  chain.
- The top holds about 29,900 cells at synthesis, under its 32,000 ceiling. Most of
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
| `make signoff` | rebuilds both levels to GDS and signs them off. Two chains run side by side, the tile's (flow, ECO stage, sign-off and views) and the top's (flow on the committed views in `views/`, sign-off's extraction of it, then its ECO stage). `views-check` then requires the rebuilt tile's views to equal the committed ones, and the top's GDS merge waits for the tile's GDS. The top's sign-off of its ECO database, the project checks, flat timing, `ir-total` and the hand-off views follow. The failed steps are listed at the end, and each step's log and time is kept in `build/signoff_steps/` |
| `make handoff` | collects the tile's LEF, GDS and Liberty at SS, TT and FF, and both levels' GDS, netlist, SPEF per corner and SDC per mode and corner, from the databases that the last sign-off runs judged. They go into `build/handoff/` with a manifest of each file's source, sha256 and sign-off verdict. `HANDOFF_BUILD` may name another build folder |
| `make handoff-retime` | times the top from those views alone in OpenSTA (func and shift at SS, TT and FF) and prints worst slack and TNS of setup and hold, to compare with the table above (run handoff_1) |
| `make project-checks` | floorplan, Vt share, clock tree, scan shift of the whole array and the four-state check on the finished layouts |
| `make ir-total` | the worst drops of the tile's and the top's sign-off runs added, against the 3% of the requirements |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | runs the flow of a level through placement under `build/` |
| `make early` | checks constraints and taps of both levels before routing |
| `make views` | writes the tile's abstract and its Liberty at SS, TT and FF into `build/views/`, one corner a session |
| `make views-update` | copies those views into `views/`, which the top's flow reads by default |
| `make views-update-lib` | renews the Liberty in `views/` alone and leaves the abstract as committed |
| `make flat-timing` | compares flat timing of the array with the top's model-based timing, and gives the array's clock latency and skew |
| `make scan-sim-top`, `make fourstate-netlist` | run the shift through the whole array's chains and the four-state check on the databases of a chosen stage |
| `make -f flow/top/top.mk top-eco` | runs the top's ECO stage on its routed database: slew, setup and hold repair against the committed SDC and a sign-off run's extraction (`ECO_SPEF_FROM`), then a detailed route of the whole die from that hand-over (record top_eco_4). `top-eco-route` starts again from the hand-over |
| `make -C flow tile-eco` | runs the tile's ECO stage: setup repair by threshold swaps first, then sizing and buffering only if swaps leave setup short of its margin, and slew repair. Swaps alone are applied to the routed database outside any router, keeping every wire; any other change is routed over the whole tile (record tile_eco_3). `TILE_ECO_ROUTE=bounded` keeps the earlier bounded route with its rule check. `tile-eco-route` starts again from the hand-over |
| `make self-tests` | shows the project's own checks failing on a planted fault |

`build/` holds every result and is never committed. `views/` holds the tile's
abstract and Liberty as the top's flow reads them. `make views-update` generates them,
and `make views-update-lib` the Liberty alone.
