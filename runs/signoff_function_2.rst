Sign-off function run 2: mutants after the cross-die pipelining
================================================================

The cross-die pipelining of the top (commit eb0f0e7) added local copies of the
feeder registers, a staged pop register beside each FIFO and a registered stall for
it. The mutant draw over all modules of the top then caught 25 of 30, one below the
bar, and this run answers the survivors with new cases. The RTL and the draw are as
they were.

We ran ``signoff run signoff/cgra_top.toml --only mutants -j 2`` on the cases of
commit 63f15d3 and again on those of commit 97237a2, with ``--only
lock,design,bench,coverage`` on the new cases in between, and ``signoff run
signoff/cgra_tile.toml --only mutants -j 2`` on the new cases. Before::

    OPEN  mutants      1 of 2 items passed, 2013 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

After::

    PASS  mutants      2 of 2 items passed, 1413 s
            note: survivor 27 (all): rtl/cgra_regport.sv:61: '!request' stuck at 1, in the logic of u_regport.access_addr
            note: survivor 94 (control): rtl/cgra_mul_unit.sv:137: '!freeze' stuck at 1 in 'round_write && !freeze', in the logic of u_tile5.u_mul.u_regfile.write_enable

Causes and new cases
--------------------

Every case wrote FEED_COUNT 0 for a feeder that it left disabled, so a local enable
copy stuck at 1 found nothing to fetch. The no-feeder kernel of ``short`` now runs
with every feeder disabled but holding a sample count, once in stream mode and once
in table mode. The stuck copy then stalls the array for input that never comes, and
the run hangs (feeders 0 and 2, mutants 19 and 99).

The only kernel that stalled in mid-run popped feed 0 in every slot. The pop entering
stage B was then the same on both sides of any stall, and a staged pop register that
ignores the stall gave the right pops. ``lanes_spine`` now ends with a starved dense
kernel in which each of the four feeds pops in alternate slots, so every stall that
starts finds a pop in one slot and none in the next (mutant 102).

The eight-stage dense kernels probed only some tile and stage pairs. ``stages`` now
adds a probe kernel at II = 16 in which each tile has one spine-out driver of every
stage, and the driver's slot carries an output or central-file write at stage 0 (at
stage 7 for drivers of stages 0 and 1). With N = 2 no such write is made, so a
stage-valid bit that a tile sets out of turn adds outputs or overwrites a live-in. It
runs again with N = 10, where every write is made (stage bit 5 of tile 0, mutant 9).

The dense kernels only follow a CMPLT with a select, and no select of tile 4's ALU 2
reached a result. ``accumulate`` now adds a kernel in which every ALU of every tile
keeps x1 in its register file, compares x0 with it (CMPEQ and CMPLT alternate over
the ALUs) and selects x0 against its own compare result. x1 equals x0 in half the
halves, and the last samples make one predicate half true and the other false, so the
central-file writes show a stuck predicate too (mutant 20).

No case read the spine words back, and no kernel's results depended on the word of
slot 14 that a host write never reached. ``conflicts`` now writes every spine
word and central-file entry and reads it back (mutant 98).

In the full-depth kernel the multiplier's slots 14, 15, 18 and 19 must hold NOPs,
because a product issued there would land after the end of the 16-slot kernel or of
the body. ``fulldepth`` now ends with a kernel of II = 20 in two stages, in which
every slot of every multiplier issues a MUL on operands drawn from what is defined in
that cycle, and ALU 0 sums the products of its tile. Four runs rotate which tile of
each row leaves as an output. In a model run on random data, one inverted bit of the
operand sources of a multiplier word changed a result in 920 of 960 cases (mutant 1
is such a bit, of slot 14 in tile 6).

Results
-------

============================  ====================  ====================
figure                        before                after
============================  ====================  ====================
cgra_top, all modules         25 of 30 (bar 26)     29 of 30
cgra_top, control             16 of 20 (bar 14)     19 of 20
cgra_tile, all modules        27 of 30 (bar 26)     27 of 30
cgra_tile, control            17 of 20 (bar 14)     18 of 20
bench                         15 of 15 items        15 of 15 items
lines, branches               100%, 99.4%           100%, 99.4%
simulated time, 11 runs       176 us                226 us
rtl_simulation_s              19.7 s                29.1 s
============================  ====================  ====================

The tile's figures before are from the last tile run on the old cases, which came
before the top's pipelining. The tile's RTL has not changed since. rtl_simulation_s
depends on the machine's load: the tile's run on the old cases reported 28.4 s for
the same 176 us. The cases still pass bit-exactly, and ``make cases-check`` and
``python3 -m pytest tests`` pass. The row ``cgra_top:mutants:all`` is removed from the
open items, since nothing fails under it.

Survivors
---------

* Top, mutant 27: the register port's held words reload while a request is up. A
  host that keeps the handshake holds ``reg_addr``, ``reg_we`` and ``reg_wdata``
  stable while ``reg_req`` is 1, so the reload loads the same words. A test would have
  to break the handshake that the specification requires of the host.
* Top, mutant 94: a multiplier's register-file write is made during a stall. While
  the tile is frozen, the write flag, the index and the rounded product are held, and
  the first unfrozen edge (or the first reset edge, which drops the freeze) makes the
  same write. Reads in between go only to operand registers that are frozen too, so we
  take this mutant to change no output. The proof did not decide it within its time.
* Tile, mutant 23: ALU 2's PACK decode with op bit 2 stuck at 0 takes the reserved
  code 13 for PACK. A reserved code is never carried out, so the result register never
  loads that value, and we take this mutant to change no output either.
* Tile, mutant 95: the multiplier's round-stage valid stuck at 1 reloads the result
  register from the rounding registers in every unfrozen cycle. Those registers hold
  the last product that was loaded, so the result changes only before the first
  product after power-on, when it is unknown anyway.
* Tile, mutant 109: the multiplier's issue-stage valid comes out of reset at 1, which
  loads the result register with a product of stale operands once after each reset.
  The model takes result registers as unknown after a core reset, so no case reads one
  before writing it. A test needs the specification to say what a core reset does to
  the result registers.
* Tile, mutant 9: the reset register of ALU 0's fetch stage stuck inactive. The fetch
  registers reload from the run-gated issue decision at every edge, so they are 0 one
  edge into a reset. What differs is at most one write in the first reset cycle, into
  state that the model takes as unknown after a reset.
* Tile, mutant 4: one bit of a compressor in the multiplier's high half. It was not
  analysed further here.

The tile's control draw gained the CMPEQ predicate update of ALU 2 (mutant 98), from
the select kernel. Its other survivors are those listed in sign-off function run 1.

A second draw of the top (``--seed 2``) on the same cases passes with 27 of 30 and 17
of 20. Its survivors are a constant of the input writer's ``in_ready`` at START, the
output queue's head-register gate with push stuck at 1, the first-iteration select of
one ALU, the core reset synchronizer's test-mode bypass stuck on, an own-result
operand select of one ALU and a first-iteration bit of tile 4. They were not analysed
here. Gate-level simulation and the tile's other draws were not run.
