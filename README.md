# gaspeite-cgra

gaspeite-cgra is an eight-tile coarse-grained array that runs one modulo-scheduled
loop kernel at a time for one 100 MHz carrier of a 5G radio unit. Four feeders stream
I/Q samples out of SRAM input buffers, 32 execution units (eight tiles of three ALUs
and a multiplier) run the kernel body once every II cycles, and results leave through
a central file or two output buffers. At II = 8 and 983.04 MHz the array completes
122.88 M iterations a second. It is built on ASAP7 as eight hardened tiles
(`cgra_tile`) on a top (`cgra_top`) with seven 256 x 64 SRAMs.

![cgra_top after routing](doc/images/cgra_top_route.png)

*The routed top of the third pass (run top_route_3), 562.0 x 190.1 um: the eight
tiles in two rows facing the spine, the SRAMs at the ends, the top's own logic in the
spine's west half. Drawn from the flow's routing image by `make top-route-picture`;
`make tile-picture` draws the tile.*

The design is **not signed off**. The tile passes sign-off (`SIGNOFF PASS`, run
signoff_tile_4, on its rebuild from RTL). The top's third pass is routed clean to GDS
(run top_route_3) and fails sign-off (runs signoff_top_2 and signoff_top_3): among
other misses, the step after its clock tree hung the context image's SRAM on a
`reg_clk` leaf, which the flow now avoids for the next pass. The sections below say
what has been run and what is open.

## Targets and results

Figures come from the runs named in the last column, which are rows of
`runs/runs.csv` with their records in `runs/`. The tile's figures come from its
rebuild on commits up to 5889593 (runs tile_route_2 and signoff_tile_4); the top's
come from its third pass, built from commit 1a44ca3 (runs top_grt_3 and top_route_3)
and judged by runs signoff_top_2 (configuration of commit 7af1eb7, stopped in drc)
and signoff_top_3 (commit 62de185, complete).

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 983.04 MHz (1017.25 ps) at SS, 5% OCV | func: setup +5.4 ps at SS, hold +8.6 ps at FF; shift: setup +3.73 ns, hold +8.6 ps | signoff_tile_4 |
| core clock, top | as the tile | missed: func setup -32.4 ps at SS (18 endpoints, clock-gate enables); hold -21.2 ps at SS (134 endpoints from `in_data`), -28.1 ps at FF (261, scan inputs); shift hold the same | signoff_top_2 |
| throughput | at most 8 cycles an iteration, 122.88 Msps | 8.000 cycles, 122.88 Msps (workload run) | signoff_function_2 |
| tile size | about 25,000 cells (ceiling 50,000) | 23,996 at synthesis with scan | signoff_tile_1 |
| top size | about 16,000 cells (ceiling 32,000) | 29,913 instances at synthesis, of which 15 are the tiles and SRAMs | top_place_4 |
| tile outline | 2:1 at 56% starting utilization | 117.504 x 58.320 um (6,853 um2); cells 4,330 um2, 67% of the core after routing | signoff_tile_4 |
| top outline | two rows facing the spine, channels at most 10 um | 562.032 x 190.080 um (106,831 um2), 6.48 um channels, 69.12 um spine (its buses at 45% of the M4 and M6 tracks) | top_place_6 |
| SLVT share | at most 28% at each level | tile 7.77% routed (after its ECO); top 1.80% routed (own count, `make top-vt` on the third pass) | signoff_tile_4, top_route_3 |
| tile clock | pin to flop 350 ps, skew 80 ps | 235.4 to 295.1 ps at SS, skew 59.8 ps (own script on the routed tile, global-route parasitics); sign-off's port skew 32.5 ps and clock slew 47.9 ps | signoff_tile_4 |
| array clock | port to flop 595 ps, skew 100 ps | missed: flat timing of the routed array at SS, top flops 528.4 to 779.8 ps, tile flops 478.6 to 601.5 ps, skew 301.2 ps (216.0 ps at FF) | top_route_3 |
| static IR drop | 1% tile, 2% top | tile 0.37% (ideal supplies at its pins); top: not measured on the third pass (ir cannot run while the workload fails on its final netlist); 0.80% VDD and 0.85% VSS on the first pass, with the tiles' power only as their views state it (an estimate) | signoff_tile_4, signoff_top_2, signoff_top_1 |
| coverage | 90% of lines and branches | top 100% and 99.4%, tile 100% and 100% | signoff_function_2 |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 19; tile 27 and 18 | signoff_function_2 |
| tile models against flat timing | within 10 ps at every tile-boundary endpoint | missed: 60 of 7,808 checks over 10 ps at SS, 30 at FF, all on the hops from `scan_out[0]` and `scan_out[2]` (worst -31.9 ps); inputs, other outputs and the clock pin within 9.1 ps (2,845 and 1,706 over before) | flat_timing_2 |
| sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS** (rebuilt tile, `--record`); top: **SIGNOFF FAIL** on its third pass: drc (228 of 1,140 windows), lvs, routing, macros and levels pass; power and ir cannot run; gatesim, equiv, rtl, crossings, electrical, slack, clocks and record open, each in `signoff/pending` | signoff_tile_4, signoff_top_3 |

## Closed and open

Closed:

- The specification, the interface specification and the review of the plan, each
  fault of the review with its fix and its covering run.
- The RTL of both levels at full size (`CTX_DEPTH` = 20), frozen at commit c246204
  (run record rtl_freeze). The bench's eleven runs pass bit-exactly against the
  reference model, the throughput goal is met, and coverage and mutants pass at both
  levels in CI.
- The tile from RTL to GDS: scan (four chains of 1,124 or 1,125 flops), clock tree,
  routing with no overflow and a clean router check, and an ECO stage that buffers
  bare scan outputs and repairs setup and slew on the routed database (run
  tile_route_2), signed off with `SIGNOFF PASS` (run signoff_tile_4). Its views
  (LEF and Liberty at SS, TT and FF), written from the routed
  ECO database one corner a session, are committed in `views/`.
- The top's third pass from RTL to GDS on those views (runs top_place_6, top_cts_4,
  top_grt_3, top_route_3): a spine a third taller (its buses at 45% of the M4 and M6
  tracks), global routing without overflow at a derate of 0.20, and detailed routing
  clean in 2 h 12 min on 14 threads, where the second pass's narrower spine left
  27,179 violations after the first iteration. The register port's reads through
  `u_control`'s group registers are bounded to 1.5 `clk` periods with the
  handshake's proof in the constraints, which ends the conflict of run top_grt_2.
  On this layout sign-off's drc (on 228 of the die's 1,140 windows), lvs (no
  short), routing, macros, levels, grid, parasitics, corners, structure, sdc,
  constrained and exceptions pass (run signoff_top_3).
- The whole array's scan shift passes on the routed databases of both levels (four
  chains of 10,635 to 10,644 flops, run top_route_3).
- Flat timing of the routed array against the top's model-based timing, with the
  array's clock latency and skew, runs on sign-off's netlist and extraction (`make
  flat-timing`); its results are misses (below).
- `make signoff`, the ECO stages and `make self-tests` are written. `make handoff`
  collects the views of the third pass with their manifest, and `make handoff-retime`
  gives sign-off's func slack from those views alone at SS, TT and FF (run
  handoff_1); in shift the two differ, as that run's record says.

Open:

- The top is not signed off (runs signoff_top_2 and signoff_top_3). The step after
  its clock tree hung the context image's SRAM on a `reg_clk` leaf, so crossings,
  equiv, rtl and the gate-level runs fail and power and ir cannot run. The flow now
  keeps each SRAM on its own clock's leaves (`flow/top/cts_post.tcl`). Mending the
  routed database by the ECO stage (`make top-eco`) was started and stopped: its
  router's first iteration ran at the pace of a full route (about 2 h), beyond this
  pass. Every other miss stands in `signoff/pending`: setup -32.4 ps at SS on
  clock-gate enables, hold -28.1 ps at FF on scan inputs and -21.2 ps at SS from
  `in_data`, 206 pins over the slew limit, port skew 96 ps against 51 ps and clock
  slew 103 ps on 6 pins.
- The four-state reset check fails on the routed databases (every tile's
  `spine_out_valid` unknown from 1,335 ns), put down by reasoning to the same SRAM
  clock; it passed on the second pass's clock-tree database (pending row
  `fourstate_netlist`).
- The array's clock misses the plan's 595 ps and 100 ps (478.6 to 779.8 ps at SS in
  flat timing): the tree builder delays the top's register tree with chains of delay
  buffers to meet the tiles' insertion delay, and those chains and the long leaf wires
  scale apart between corners, so leaves 16 ps apart at SS are 140 ps apart at FF
  (run top_grt_3). The tree's structure has not been reworked.
- The tile models miss flat timing by more than 10 ps on 60 of 7,808 checks at SS
  and 30 at FF, all on the scan hops from `scan_out[0]` and `scan_out[2]`, whose
  pins sit behind 3.1 and 0.55 kOhm of the tile's own wire (run flat_timing_2). The
  views now committed were written from the tile's own timing tables and have not
  yet been through the top's flow or sign-off.
- The flow does not repeat a run exactly between sessions: the tile's rebuild closed
  at -7.06 ps where the earlier run had +2.97 ps, from a global route 35 um of wire
  apart (run tile_route_2). Its ECO stage now repairs that.
- The taller spine costs timing: the third pass lost 100 ps of setup at placement
  against the second, and the spine's logic still packs into its west half.
- `make signoff` has not yet been run end to end from a clean checkout; the results
  above come from the stages run one by one, as the run records say.
- The 81 flops on `reg_clk` and the four reset-synchronizer flops are not on any scan
  chain.
- The top holds about 29,000 cells at synthesis against the plan's 16,000, under the
  32,000 ceiling; most of it is the spine context, the central file's ports and the
  feeders' FIFOs that the specification asks for.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, registers and behaviour, the contract for the RTL and the bench
- `doc/design_review.rst`: the review of the plan, each fault with its fix and covering run
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the installed ASAP7 kit, OpenROAD-flow-scripts, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick
(for the pictures only), Python 3 with pytest, and the machine's `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as
signed off.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`:

    make test

It runs, four at a time, the model's tests, a check that the committed bench cases
are what the generator writes, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state reset simulation of the RTL, the tile's flow through
global placement held to the floorplan and scan targets, a shift through the tile's
four scan chains, and `signoff run --early` on the globally placed tile and the
synthesized top.

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS (the tile, its ECO stage, its views, then the top), runs `signoff run` at both levels and the project checks, and lists the steps that failed |
| `make handoff` | collects, from the databases that the last sign-off runs judged, the tile's LEF, GDS and Liberty at SS, TT and FF and both levels' GDS, netlist, SPEF per corner and SDC per mode and corner into `build/handoff/`, with a manifest of each file's source, sha256 and sign-off verdict; `HANDOFF_BUILD` may name another build folder |
| `make handoff-retime` | times the top from those views alone in OpenSTA (func and shift at SS, TT and FF) and prints worst slack and TNS of setup and hold, to compare with the table above (run handoff_1) |
| `make project-checks` | floorplan, Vt share, clock tree, flat timing, scan shift of the whole array and the four-state check on the finished layouts |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | runs the flow of a level through placement under `build/` |
| `make early` | constraints and taps of both levels before routing |
| `make views` | the tile's abstract and its Liberty at SS, TT and FF, one corner a session, into `build/views/` |
| `make views-update` | copies those views into `views/`, which the top's flow reads by default |
| `make views-update-lib` | renews the Liberty in `views/` alone, leaving the abstract as committed |
| `make flat-timing` | flat timing of the array against the top's model-based timing, with the array's clock latency and skew |
| `make scan-sim-top`, `make fourstate-netlist` | the shift through the whole array's chains and the four-state check, on the databases of a chosen stage |
| `make -f flow/top/top.mk top-eco` | the top's ECO stage on its routed database: SRAM clocks, then slew and hold repair against the committed SDC and a sign-off run's extraction, then an incremental route (started once on the third pass and stopped; not yet run to the end) |
| `make self-tests` | shows the project's own checks failing on a planted fault |

`build/` holds every result and is never committed. `views/` holds the tile's
abstract and Liberty as the top's flow reads them; they are generated by
`make views-update` (the Liberty alone by `make views-update-lib`).
