Block order 1: stream configurations that stopped the array
===========================================================

Two kernels that the interface specification allows stopped the array for good.

- A: II = 2, N = 600, S = 1, feeders 0 and 1 in stream mode with BLOCK 1 and 128 and
  FEED_COUNT 600 each, both FIFOs popped in slot 0, stage 0. 262 words were taken,
  then ``in_ready`` stayed 0 and STATUS read 0x00000001.
- B: II = 4, N = 100, S = 8, feeders 0 and 1 with BLOCK 1 and FEED_COUNT 200, FIFO 0
  popped in stage 0 and FIFO 1 in stage 7, each in slots 0 and 2. 16 of 200 words
  were taken, and the array stayed RUNNING.

Cause
-----

The input writer took stream blocks round the enabled feeders and waited for a free
half of the feeder whose block was next. When the array needed samples of one feeder
that lay behind another feeder's block in the stream, and that block waited for a half
that only the array's pops could free, neither side moved. A fixed round of blocks
cannot follow pop rates out of proportion to the block lengths (A), nor a stream
popped many stages after another (B: seven iterations of two pops against eight FIFO
entries and two one-word halves).

Change
------

Stream blocks now go in the order in which the kernel needs them (interface
specification, section Input buffers and feeders). A block that starts at sample m
is due at the first position of the pop schedule at which its FIFO has been popped
m - 2 times, which is where the stall would hold the array for it. Blocks go in order
of due position, lowest feeder first at one position. Past the last position the
count goes on as if every FIFO were popped once a position, so that a kernel that pops
a stream fewer times than its FEED_COUNT also ends (with the first rule of leaving
such blocks to the end, 4 of 12 random seeds hung there).

``cgra_block_order`` replays the pop schedule from START: slot and kernel iteration
counters with their own stage-valid vector, the pop fields of two spine slots a cycle
from a second read port of the spine context, and for each stream feeder the pops left
until its next block is due. Due blocks enter a two-entry queue that the writer takes
its next block from. The walk passes two positions a cycle where nothing falls due at
the first; at one position a cycle an II = 1 kernel with one 128-word stream stalled
128 cycles at its first block boundary (5,101 cycles against 4,973 for 3,000
iterations).

If the writer's block waits for a half while the array is stalled on another FIFO,
the waiting feeder's FIFO is full and it holds two blocks more, so its block is due
after the stalled position; the stalled FIFO's next block is due at or before it and
was therefore sent first. The order was not model-checked; the argument and the
random kernels below stand for that.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - round-robin order (commit 2862448)
     - demand order (commit 07b5189)
   * - ``block_order`` (A and B)
     - hangs (262 and 16 words taken)
     - DONE with every result, 4,618 cycles for both
   * - ``block_stress`` (24 random short kernels: BLOCK 1 to 128, random pop slots
       and stages, FEED_COUNT equal to, above and below the pops)
     - 7 of 24 hang
     - every kernel ends with the model's results
   * - ``workload``
     - 8.000 cycles an iteration
     - 8.000 cycles an iteration

Beyond the committed cases, 80 more seeds of 24 kernels, and 24 runs of twelve kernels
with N up to 400 and ``in_valid`` and ``out_ready`` at 30 to 100%, all ended with the
model's results (not committed). Sign-off's RTL checks passed: coverage 100% of lines
and 99.5% of branches, mutants 29 of 30 and 19 of 20, both mutants drawn in
``cgra_block_order`` caught. The top grew from 29,913 to 31,363 cells at synthesis
(about 500 of them the second spine-context port and the double step). Faults in the
walk's end-of-kernel logic that change only the order of words a kernel never takes
survive the bench, since the ports cannot show them, and a double step stuck at one
position would cost only throughput, which no case but the workload measures.
