# gaspeite-cgra

gaspeite-cgra is an eight-tile coarse-grained array that runs one modulo-scheduled
loop kernel at a time for one 100 MHz carrier of a 5G radio unit. Four feeders stream
I/Q samples out of SRAM input buffers, 32 execution units (eight tiles of three ALUs
and a multiplier) run the kernel body once every II cycles, and results leave through
a central file or two output buffers. At II = 8 and 983.04 MHz the array completes
122.88 M iterations a second. It is built on ASAP7 as eight hardened tiles
(`cgra_tile`) on a top (`cgra_top`) with seven 256 x 64 SRAMs.

![cgra_top after routing](doc/images/cgra_top_route.png)

*The routed top (run top_route_1), 562.0 x 172.8 um: the eight tiles in two rows
facing the spine, the SRAMs at the ends, the top's own logic in the spine. Drawn from
the flow's routing image by `make top-route-picture`; `make tile-picture` draws the
tile.*

The design is **not signed off**. Both levels are routed to GDS. The tile passes
sign-off (`SIGNOFF PASS`, run signoff_tile_2); the top's first run fails, as recorded
in run signoff_top_1.
The sections below say what has been run and what is open.

## Targets and results

Figures come from the runs named in the last column, which are rows of
`runs/runs.csv` with their records in `runs/`. The runs were made on commits up to
621a4e9.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 983.04 MHz (1017.25 ps) at SS, 5% OCV | func: setup +2.9 ps at SS, hold +6.8 ps at FF; shift: setup +3.73 ns, hold +6.8 ps | signoff_tile_1 |
| core clock, top | as the tile | func: setup -49.2 ps at SS (35 endpoints, a `reg_clk` to `clk` crossing), hold -11.3 ps at FF (113 endpoints from `in_data`) | signoff_top_1 |
| throughput | at most 8 cycles an iteration, 122.88 Msps | 8.000 cycles, 122.88 Msps (workload run) | signoff_function_2 |
| tile size | about 25,000 cells (ceiling 50,000) | 23,996 at synthesis with scan; 22,204 logic cells in the routed tile | signoff_tile_1 |
| top size | about 16,000 cells (ceiling 32,000) | 29,913 instances at synthesis, of which 15 are the tiles and SRAMs | top_place_4 |
| tile outline | 2:1 at 56% starting utilization | 117.504 x 58.320 um (6,853 um2); cells 67% of the core after routing | tile_route_1 |
| top outline | two rows facing the spine, channels at most 10 um | 562.032 x 172.800 um (97,119 um2), 6.48 um channels, 51.84 um spine | top_place_1 |
| SLVT share | at most 28% at each level | tile 7.69% routed; top 0.16% after placement | signoff_tile_1, top_place_4 |
| tile clock | pin to flop 350 ps, skew 80 ps | routed: mean latency 258 ps, skew 54 ps at SS; 227.6 to 284.0 ps on placement parasitics | signoff_tile_1, tile_cts_4 |
| array clock | port to flop 595 ps, skew 100 ps | missed: top flops 547 to 733 ps at SS, tile flops about 530 to 595 ps (placement parasitics) | top_cts_2 |
| static IR drop | 1% tile, 2% top | tile 0.36% (ideal supplies at its pins); top 0.80% VDD and 0.85% VSS, with the tiles' power only as their views state it (an estimate) | signoff_tile_1, signoff_top_1 |
| coverage | 90% of lines and branches | top 100% and 99.4%, tile 100% and 100% | signoff_function_2 |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 19; tile 27 and 18 | signoff_function_2 |
| tile models against flat timing | within 10 ps at every tile-boundary endpoint | not run on the routed levels; 3,056 of 7,800 endpoints over on an unrouted stand-in | views_1 |
| sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS**; top: fails macros, electrical, slack, clocks and lvs (28 shorts), each listed in `signoff/pending` | signoff_tile_2, signoff_top_1 |

## Closed and open

Closed:

- The specification, the interface specification and the review of the plan, each
  fault of the review with its fix and its covering run.
- The RTL of both levels at full size (`CTX_DEPTH` = 20), frozen at commit c246204
  (run record rtl_freeze). The bench's eleven runs pass bit-exactly against the
  reference model, the throughput goal is met, and coverage and mutants pass at both
  levels in CI.
- The tile from RTL to GDS: scan (four chains of 1,124 or 1,125 flops), clock tree,
  routing with no overflow and a clean router check, and an ECO stage, signed off
  with `SIGNOFF PASS` (run records signoff_tile_1 and signoff_tile_2). Its views
  (LEF and Liberty at SS, TT and FF) are written from the routed database.
- The top from RTL to GDS on the tile's views: scan (6,575 flops in four segments
  after `u_tile7`), clock tree, global routing without overflow and detailed routing
  with a clean router check (run top_route_1).
  The shift through all four chains of the whole array passes in simulation on the
  clock-tree databases of both levels, as does the four-state reset check on both
  levels' netlists.
- `make signoff`, `make handoff` and the ECO stage are written.

Open:

- The top's first `signoff run` (signoff_top_1) fails `macros` (the top was built on
  the tile's clock-tree abstract), `electrical` (`test_mode` unbuffered to the tiles,
  1.84 ns), `slack` (above) and `clocks` (port skew 68 ps against 51 ps, clock slew
  218 ps at TT on one gated branch) and `lvs` (28 shorts, most of them naming tile
  pins, cause not yet analysed). Its ir (0.85%) and power pass; its drc, mutants and
  levels verdicts had not reported when this was written.
- The fixes above call for a second pass of the top from its clock tree on the
  routed tile's views, with `test_mode` buffered in the flow, or an ECO on the routed
  top; neither has been run.
- The array's clock misses the plan's 595 ps and 100 ps: the tree builder delays the
  top's register tree by some 390 ps to meet the tiles' insertion delay, and the
  repair after the tree leaves about 24 flops at the die's west end near 730 ps.
- The top's scan segments follow x strips, so segment 3 starts 532 um from
  `u_tile7` and ends 571 um from its port (247 repair buffers on that chain). A
  stitch that runs each segment out and back from the west edge is the fix.
- Flat timing of the routed array against the top's model-based timing has not been
  run, so the 10 ps agreement of the tile models is open.
- The top was built on views from the tile's clock-tree database (run tile_cts_4).
  The routed tile's views give the same insertion delay within 2 ps and are committed
  in `views/`, but the top has not been rebuilt on them.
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

It runs, three at a time, the model's tests, a check that the committed bench cases
are what the generator writes, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state reset simulation of the RTL, the tile's placement held
to the floorplan and scan targets, a shift through the tile's four scan chains, and
`signoff run --early` on the placed tile and the synthesized top.

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS (the tile, its ECO stage, its views, then the top), runs `signoff run` at both levels and the project checks, and lists the steps that failed |
| `make handoff` | collects GDS, netlist, SDC and SPEF of both levels and the tile's LEF and Liberty into `build/handoff/` |
| `make project-checks` | floorplan, Vt share, clock tree, flat timing, scan shift of the whole array and the four-state check on the finished layouts |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make tile-place`, `make top-place` | runs the flow of a level through placement under `build/` |
| `make early` | constraints and taps of both levels before routing |
| `make views` | the tile's abstract and its Liberty at SS, TT and FF, one corner a session, into `build/views/` |
| `make views-update` | copies those views into `views/`, which the top's flow reads by default |
| `make flat-timing` | flat timing of the array against the top's model-based timing, with the array's clock latency and skew |
| `make scan-sim-top`, `make fourstate-netlist` | the shift through the whole array's chains and the four-state check, on the databases of a chosen stage |
| `make self-tests` | shows the project's own checks failing on a planted fault |

`build/` holds every result and is never committed. `views/` holds the tile's
abstract and Liberty as the top's flow reads them; they are generated by
`make views-update`.
