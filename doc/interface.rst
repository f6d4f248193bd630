Interface specification
=======================

gaspeite-cgra runs one modulo-scheduled loop kernel at a time. A host loads unit
contexts, a spine context, live-ins and stream descriptors over the register port,
writes START, streams samples in on ``in_data`` and takes results from ``out_data``.
Eight tiles of four execution units execute the kernel body once every II cycles of
``clk``. This document gives everything that is seen at the ports and registers, and
the outcome wherever two requests meet on one address or resource. The sizes derive
from the package constant ``CTX_DEPTH`` (20 in this release), the context depth.

Numbers are decimal unless written with ``0x``. A 32-bit datum is a pair of signed
16-bit halves, high half Q and low half I: ``x = {xQ, xI}``. Bit ranges are
inclusive, most significant first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 983.04 MHz (1017.25 ps); every port below but the register port is
       sampled and driven on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a two-stage
       synchronizer on ``clk``
   * - ``reg_clk``
     - in
     - register-port clock, 245.76 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - register-port reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``reg_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0 in functional operation; ``test_mode`` = 1 bypasses the reset
       synchronizers, ``scan_en`` = 1 shifts the scan chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains (see the scan section of the plan)

The two domains are reset independently.

* A core reset clears the control and status registers, the central file, the spine
  context, every counter, the stream FIFOs and the input and output buffer state (the
  SRAM contents are kept). A running kernel is abandoned and DONE is not set. While
  the core is in reset, ``in_ready`` and ``out_valid`` are 0 and no register request
  is acknowledged. The units' contexts, register files and result registers, the
  tiles' lane output and spine-out registers, and the image holding register are not
  reset.
* A register-port reset clears only the register port's own handshake state. A
  request whose write had already been carried out by the core stays carried out;
  its acknowledge is dropped. ``reg_ack`` is 0 while the register port is in reset.
  A request that the core has not yet carried out is either carried out once or
  dropped. A ``reg_req`` still high when the reset ends starts a new request.
* The held address, write data and read data of the register port have no reset,
  so a reset of either domain never clears a word that the other domain may be
  sampling.

A reset must be held for at least four cycles of its own clock with the clock
running. Because assertion is asynchronous at the synchronizer, ``in_ready``,
``out_valid`` and ``reg_ack`` fall at the first edge of their clock after the reset
pin falls. For the same reason ``reg_ack`` may still rise at the first ``reg_clk``
edge after ``rst_n`` falls, but not from the second edge until the core reset has
ended.

The first cycle after a reset ends behaves as any other: an ``in_valid`` word offered
in the first cycle in which ``in_ready`` is 1 again is accepted, and a register
request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` is released is
carried out.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - request, raised by the host and held until ``reg_ack`` is 1
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read; stable while ``reg_req`` is 1
   * - ``reg_addr[11:0]``
     - in
     - word address; stable while ``reg_req`` is 1
   * - ``reg_wdata[31:0]``
     - in
     - write data; stable while ``reg_req`` is 1
   * - ``reg_ack``
     - out
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is 1 and held until the next read completes

The port uses a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
address, write flag and data, and holds them until it sees ``reg_ack`` = 1. It then
lowers ``reg_req`` and waits for ``reg_ack`` = 0 before the next request. Each
request is carried out once in the core domain, between the rise of
``reg_req`` and the rise of ``reg_ack``. At the rated clocks a write round trip takes
five ``reg_clk`` cycles and a read six. A request that is outstanding when the core is
reset is carried out after the core reset ends, because it has not been acknowledged.
If the core had already carried it out, it is carried out a second time. Every
register write is idempotent except a write of CTRL, so a host must not reset the
core during a CTRL write.

Register map
------------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes. All
registers reset to 0. Bits outside the fields below read 0 and are not stored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - W
     - [0] START, [1] LOAD, [2] CLEAR; each bit acts when written as 1; reads 0
   * - 0x001
     - STATUS
     - R
     - [0] RUNNING, [1] LOADING, [2] DONE, [8] BUSY_WRITE, [9] BAD_COMMAND,
       [10] CF_COLLISION
   * - 0x002
     - II
     - RW
     - [4:0] initiation interval, 1 to ``CTX_DEPTH``
   * - 0x003
     - COUNT
     - RW
     - [15:0] iteration count N, at least 1
   * - 0x004
     - STAGES
     - RW
     - [3:0] stage count S, 1 to 8
   * - 0x008
     - LOAD_ROW
     - RW
     - [7:0] first image row
   * - 0x009
     - LOAD_SLOT
     - RW
     - [4:0] first context slot
   * - 0x00A
     - LOAD_WORDS
     - RW
     - [9:0] word count, 1 to ``CTX_DEPTH`` - LOAD_SLOT
   * - 0x00B
     - LOAD_MASK
     - RW
     - [31:0] unit mask, bit 4t + u selects unit u of tile t
   * - 0x020 + 4f
     - FEED_CTRL f
     - RW
     - [0] ENABLE, [15:8] BLOCK, input block length in 64-bit words, 1 to 128
   * - 0x021 + 4f
     - FEED_COUNT f
     - RW
     - [15:0] samples to deliver
   * - 0x022 + 4f
     - FEED_ADDR f
     - RW
     - [7:0] BASE, [15:8] STRIDE, [24:16] WRAP (0 to 256, 0 selects stream mode)
   * - 0x100 + e
     - CF e
     - RW
     - central-file entry e, 0 to 15
   * - 0x400 + 4s + w
     - SPINE s.w
     - RW
     - spine-context slot s (0 to ``CTX_DEPTH`` - 1), word w (0 to 3); the fields of
       section Spine context
   * - 0x800 + 2r + h
     - IMAGE r.h
     - RW
     - context-image row r (0 to 255), half h (0 low, 1 high)

STATUS flags:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set by
     - Cleared by
   * - RUNNING
     - an accepted START
     - the kernel's end (DONE rises in the same cycle) or a core reset
   * - LOADING
     - an accepted LOAD
     - the load's last word written
   * - DONE
     - the kernel's end
     - START, CLEAR
   * - BUSY_WRITE
     - a write refused because the array was running or loading
     - CLEAR
   * - BAD_COMMAND
     - a START or LOAD refused
     - CLEAR
   * - CF_COLLISION
     - two central-file write ports on one entry in one cycle
     - CLEAR

A START is refused while RUNNING or LOADING, or when II, COUNT or STAGES is out of
range. A LOAD is refused while RUNNING or LOADING, or when LOAD_WORDS is out of range.
A refused command sets BAD_COMMAND and changes nothing else. If START and LOAD are
written together, LOAD is refused, and START is taken unless it is refused itself.
CLEAR acts before START in the same write.

Access while busy
~~~~~~~~~~~~~~~~~

Reads are always carried out and return the current value. While RUNNING is 1, a
write to II, COUNT, STAGES, a FEED register, a CF entry or a SPINE word is refused:
the register keeps its value, BUSY_WRITE is set and the request is acknowledged. The
LOAD registers and the image may be written during a run, so the next kernel can be
prepared. While LOADING is 1, image reads return 0 and image writes are refused
(BUSY_WRITE), because the loader owns the image SRAM's port. CTRL and STATUS are
never refused.

Context image
~~~~~~~~~~~~~

The image is one 256 x 64 SRAM. A write of IMAGE r.0 only loads a holding register.
A write of IMAGE r.1 writes row r as ``{wdata, holding register}``. Writing the low
half first and then the high half of the same row is therefore the way to write a
row. A read of IMAGE r.h reads the row and returns half h.

Context loader
~~~~~~~~~~~~~~

LOAD copies LOAD_WORDS consecutive 32-bit words of the image, starting with the low
half of row LOAD_ROW, into slots LOAD_SLOT, LOAD_SLOT + 1, ... of every unit whose
LOAD_MASK bit is set. Word j of the copy is half j mod 2 of row LOAD_ROW + j / 2 (row
numbers wrap at 256). A full depth-16 kernel of 32 different units fills the whole
image once (512 words) and takes 32 loads. The loader writes one word a cycle after
the SRAM read latency. The spine context is not in the image. The loader takes the
LOAD registers when LOAD is accepted, so writing them during a load changes only the
next load.

Streams
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``, ``in_ready``
     - in, out
     - input handshake; a word moves on a rising edge of ``clk`` with both at 1
   * - ``in_data[63:0]``
     - in
     - two samples, the earlier one in [31:0]
   * - ``out_valid``, ``out_ready``
     - out, in
     - output handshake
   * - ``out_data[63:0]``
     - out
     - two results, the earlier one in [31:0]

``out_valid`` stays 1 and ``out_data`` stays unchanged until the word is taken.

Input buffers and feeders
~~~~~~~~~~~~~~~~~~~~~~~~~~

Feeder f (0 to 3) reads input buffer f, a 256 x 64 SRAM split into two halves of 128
words, and pushes 32-bit samples into its stream FIFO of eight entries. The FIFO's
head is broadcast to every tile as spine feed f. A feeder with ENABLE = 0 takes no
input, delivers nothing and never stalls the array.

Stream mode (WRAP = 0). The feeder delivers FEED_COUNT samples that arrive on the
input stream. The input writer fills a half with a block of min(BLOCK, words still
due) words, W = ceil(FEED_COUNT / 2) words in all, and then closes it. The feeder
drains a closed half in order (low sample of each word first, and only the first
FEED_COUNT samples in all), then frees it. Halves alternate, starting with half 0.
BASE and STRIDE are not used in stream mode.

Table mode (WRAP > 0). The input writer fills half 0 once with a block of BLOCK
words. The feeder then delivers FEED_COUNT samples, sample j being the sample at
index (BASE + ((j x STRIDE) mod WRAP)) mod 256 of half 0, where sample index 2a is the low
half of word a and 2a + 1 its high half. The half stays closed until the kernel
ends, so a coefficient table can be read any number of times. An index past the
2 x BLOCK samples that the block wrote reads whatever the half held before.

BLOCK is not checked at START. A BLOCK of 0 or above 128 gives undefined results,
so a host must keep it within 1 to 128.

Input writer. At START the input writer lays out the input stream as a sequence of
blocks. First comes one block for each enabled table-mode feeder, in feeder order.
Then come the stream-mode blocks, in the order in which the kernel needs them.

Block b of a stream-mode feeder f starts at word b x BLOCK, which holds sample
m = 2 x b x BLOCK. The kernel's positions are (k, t) for k = 0 to N + S - 2 and t = 0
to II - 1, taken in that order. FIFO f is popped at (k, t) when the pop field of
spine slot t for FIFO f is enabled with stage s and 0 <= k - s < N. Let c_f be the
number of pops of FIFO f at the positions before (k, t). A block is due at the first
position at which c_f >= m - 2, which is where the stall would hold the array for its
samples, so blocks with m <= 2 are due at (0, 0). Past the last position, c_f goes on
as if every FIFO were popped once at each further position. The blocks go in order
of due position, blocks due at the same position lowest feeder first, and each
feeder's blocks in their own order. A block that waits for a free half is then
always due after every block that the array can stall for, so every kernel runs to
its end.

For example, take II = 2, N = 600 and S = 1, with feeders 0 and 1 in stream mode,
BLOCK 1 and 128 and FEED_COUNT 600 each, and spine slot 0 popping both FIFOs in stage
0. Word j of feeder 0 (j >= 2) is due at (2j - 3, 1), and block 1 of feeder 1 at
(253, 1). The stream is words 0 and 1 of feeder 0, words 0 to 127 of feeder 1, words
2 to 128 of feeder 0, words 128 to 255 of feeder 1, words 129 to 256 of feeder 0,
words 256 to 299 of feeder 1 and words 257 to 299 of feeder 0.

The host must send exactly this sequence. ``in_ready`` is 0 when no kernel is
running, while the block in turn has no free half, and in cycles in which the buffer
port is taken by its feeder. A half held by a feeder is never written. A kernel that
pops a stream fewer times than its FEED_COUNT can end before all of that stream's
words are taken. The host then drops the words that were not taken before it writes
the next START.

Buffer port. Each input buffer has one SRAM port. A feeder read takes it first and a
write of the input writer takes a free cycle, behind a small input holding FIFO.

A FIFO may be pushed by its feeder and popped by the spine context in the same
cycle. Both then take place: the popped sample is the old head, the pushed one joins
the tail and the count is unchanged. A feeder never pushes into a full FIFO, it
waits.

``in_ready`` depends on the feeders' use of the buffer ports and on the input
holding FIFO, so the cycles in which it is 0 are not specified. A host must follow
the handshake and must not rely on a fixed pattern. Only the order of the accepted
words is specified.

At START every FIFO is emptied and every half is freed. A word still waiting in a
FIFO at the kernel's end is discarded at the next START.

Output buffers
~~~~~~~~~~~~~~

Results leave through two 256 x 64 output buffers, used as a ping-pong pair of whole
buffers. Output writes of the spine context pack two 32-bit results into a word, the
first in [31:0]. A buffer closes when it holds 256 words, and at a kernel's end with
its word count, when it holds any; an odd last result leaves [63:32] of the last word
0. A filling buffer that holds no result at a kernel's end stays the filling buffer.
Closed buffers drain onto ``out_data`` in the order in which they closed. The
buffer that fills next is the one that was not filled last, once it has drained. A
closed buffer has drained once its last word has been read into the output queue, which
holds three words.

Array timing and the kernel
---------------------------

A kernel is N iterations of a loop body that is split into S stages of II cycles.
The array runs kernel iterations k = 0, 1, ..., N + S - 2. In kernel iteration k,
stage s works for loop iteration i = k - s, and that stage is valid when 0 <= i < N.
Slot t of a unit's context (0 <= t < II) is executed in cycle t of every kernel
iteration. The execute cycle of slot t in kernel iteration k is written E(k, t). The
stall (below) freezes the whole array, so cycles here count only unstalled cycles,
and E(k, t + 1) = E(k, t) + 1 and E(k + 1, 0) = E(k, II - 1) + 1.

An operation in a context word carries its stage number s. It is carried out only
when stage s is valid in the kernel iteration in which it issues, and is otherwise a
NOP (no write of the result register, register file, predicate, lanes or spine-out).

Stall. A FIFO raises the stall when it holds two samples or fewer while its feeder is
enabled and still has samples to fetch, counting reads already on their way to
the FIFO. An output buffer raises it when the filling
buffer holds 254 words or more while the other buffer has not drained, and whenever
no buffer is free to fill. The stall freezes every unit, the spine context and the
spine pipeline three edges after the condition. A kernel's first cycle waits until no
stall condition holds. A stall is not visible to a kernel except through time.

Kernel end. After the last kernel iteration has ended and its last results have
reached the central file and the output buffer, RUNNING falls and DONE rises, and a
filling output buffer that holds any result closes. This takes a few cycles after the
last slot of kernel iteration N + S - 2.

A context load and a kernel never overlap (a LOAD or START while busy is refused),
so a kernel always runs with the contexts it was started with.

Execution units
---------------

Each tile t (0 to 7) holds units 0, 1 and 2, which are ALUs, and unit 3, a
multiplier. Each unit has a context memory of ``CTX_DEPTH`` 32-bit words, an
8-entry rotating register file of 32-bit entries, a result register, and two operand
selects. Each ALU also has a 2-bit predicate, one bit per half.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - OP
     - operation (tables below)
   * - [6:4]
     - SRC_A
     - operand A source
   * - [9:7]
     - SRC_B
     - operand B source
   * - [12:10]
     - SPINE_SEL
     - spine source: 0 to 3 feed 0 to 3, 4 to 7 central-file read port 0 to 3
   * - [15:13]
     - RF_RA
     - register-file read index for operand A (logical)
   * - [18:16]
     - RF_RB
     - register-file read index for operand B (logical)
   * - [21:19]
     - RF_WA
     - register-file write index (logical)
   * - [22]
     - RF_WE
     - write the result into the register file
   * - [23]
     - SWAP_B
     - swap the halves of operand B
   * - [26:24]
     - STAGE
     - stage number
   * - [27]
     - EAST
     - drive the result onto ``east_out``
   * - [28]
     - WEST
     - drive the result onto ``west_out``
   * - [29]
     - SPINE_OUT
     - drive the result onto ``spine_out``
   * - [31:30]
     - reserved
     - write 0

Operand sources, for operand A and for operand B of unit u:

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - 0
     - the unit's own result register
   * - 1, 2, 3
     - the result register of unit (u + 1), (u + 2), (u + 3) mod 4 of the same tile
   * - 4
     - the west lane register (what arrived on ``west_in``)
   * - 5
     - the east lane register (what arrived on ``east_in``)
   * - 6
     - the spine value chosen by SPINE_SEL
   * - 7
     - register-file read port A (for operand A) or B (for operand B)

Operand B is then swapped when SWAP_B is 1: ``b = {b[15:0], b[31:16]}``.

ALU operations (units 0 to 2), applied to each 16-bit half h separately unless
stated. ``sat`` clamps to -32768 .. 32767.

.. list-table::
   :header-rows: 1

   * - OP
     - Name
     - Result
   * - 0
     - NOP
     - nothing is written
   * - 1
     - ADD
     - ``sat(a_h + b_h)``
   * - 2
     - SUB
     - ``sat(a_h - b_h)``
   * - 3
     - CMPLT
     - ``p_h = (a_h < b_h)`` signed; result half 0xFFFF if ``p_h`` else 0; sets the predicate
   * - 4
     - CMPEQ
     - ``p_h = (a_h == b_h)``; result as CMPLT; sets the predicate
   * - 5
     - SEL
     - ``p_h ? a_h : b_h`` with the predicate as it was before this operation
   * - 6
     - SELFIRST
     - whole word: ``b`` in the first loop iteration (i = 0), ``a`` in every other
   * - 7
     - SHL
     - ``a_h << b_h[3:0]``, bits shifted out are lost
   * - 8
     - SHRA
     - ``a_h >>> b_h[3:0]``, arithmetic
   * - 9
     - PACK
     - whole word: ``{b[15:0], a[15:0]}``
   * - 10
     - MOV
     - whole word: ``a``
   * - 11 to 15
     - reserved
     - as NOP

Multiplier operations (unit 3):

.. list-table::
   :header-rows: 1

   * - OP
     - Name
     - Result
   * - 0
     - NOP
     - nothing is written
   * - 1
     - MUL
     - per half: ``sat((a_h x b_h + 0x4000) >>> 15)``, a Q1.15 product rounded half up
   * - 2 to 15
     - reserved
     - as NOP

The only product that saturates is -32768 x -32768, which gives 32767.

Complex multiply of ``x = {xQ, xI}`` by ``w = {wQ, wI}`` takes two MULs, a SUB, an
ADD and a PACK: ``m1 = MUL(x, w) = {xQ wQ, xI wI}``, ``m2 = MUL(x, swap(w)) =
{xQ wI, xI wQ}``, ``re = SUB(m1, swap(m1))`` has ``xI wI - xQ wQ`` in its low half,
``im = ADD(m2, swap(m2))`` has ``xI wQ + xQ wI`` in its low half, and ``PACK(re, im)``
gives ``{im, re}`` low halves joined.

Latency and the result register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Operands are read in the execute cycle. An ALU result is in the result register at
the end of its execute cycle and can be used by any operation in the next cycle,
its own unit included. A MUL issued in cycle c has its result in the multiplier's
result register at the end of cycle c + 2, usable from cycle c + 3. A result register
is written only by a carried-out operation that is not a NOP, and otherwise holds.

Register file
~~~~~~~~~~~~~

Each unit's register file has eight entries, two read ports and one write port. The
base B starts at 0 when a kernel starts and advances by one (mod 8) at the end of
every kernel iteration. A logical index x names physical entry (x + B) mod 8, with
the B of the cycle in which the index is used. So a value written at logical index x
in kernel iteration k is read at logical index x - 1 (mod 8) in kernel iteration
k + 1. An ALU's write lands at the end of its execute cycle, so an operation in the
next cycle reads the new value. A MUL's write lands at the end of cycle c + 2, at the
physical entry that its logical index named at issue. The register files are not
cleared between kernels.

Predicates
~~~~~~~~~~

The predicate is cleared when a kernel starts. CMPLT and CMPEQ set both of its
bits. SEL reads it as it was at the start of its execute cycle.

Lanes and the spine
~~~~~~~~~~~~~~~~~~~

``east_out`` and ``west_out`` each come from a lane output register, and
``spine_out`` from the spine-out register. Each of these loads the result of the
lowest-numbered unit that drives it (EAST, WEST or SPINE_OUT set in a carried-out
operation) at the moment that the result enters that unit's result register, and
holds otherwise. ``spine_out_valid`` is 1 for exactly the cycle after a load of
``spine_out``. A MUL drives its lanes when its result comes out, two cycles after
issue.

The lane input registers load ``west_in`` and ``east_in`` in every cycle without a
stall, whether or not a kernel runs. A result made
in cycle c in one tile and driven onto a lane is therefore in the lane register of
the tile that the lane feeds at the end of cycle c + 1, and usable there in cycle
c + 2.

The lanes join the eight tiles into one ring. The upper row (tiles 0 to 3, west to
east) and the lower row (tiles 7 to 4, west to east) are both flipped in x, so a
tile's own east edge faces the die's west. The row ends are joined east to east at
the west end and west to west at the east end. Each lane input is driven as follows.

.. list-table::
   :header-rows: 1

   * - Tile
     - ``west_in`` from
     - ``east_in`` from
   * - 0
     - tile 1 ``east_out``
     - tile 7 ``east_out``
   * - 1
     - tile 2 ``east_out``
     - tile 0 ``west_out``
   * - 2
     - tile 3 ``east_out``
     - tile 1 ``west_out``
   * - 3
     - tile 4 ``west_out``
     - tile 2 ``west_out``
   * - 4
     - tile 3 ``west_out``
     - tile 5 ``west_out``
   * - 5
     - tile 4 ``east_out``
     - tile 6 ``west_out``
   * - 6
     - tile 5 ``east_out``
     - tile 7 ``west_out``
   * - 7
     - tile 6 ``east_out``
     - tile 0 ``east_out``

Spine values. Spine feed f shows, in an execute cycle, the head of FIFO f as it was
at the start of the previous cycle, and central-file read port p shows the value
that port read two cycles before (below). Every tile sees the same spine values in
the same cycle.

Spine context
-------------

The spine context has ``CTX_DEPTH`` slots of four words. Slot t describes what the
top does for slot t of every kernel iteration. Each field carries its own stage
number and enable, and acts only when enabled and when its stage is valid in that
kernel iteration.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [8p+3:8p], [8p+6:8p+4], [8p+7]
     - central-file read port p (0 to 3): entry, stage, enable
   * - 1
     - [3:0], [6:4], [9:7], [10]
     - central-file write port 0: entry, source tile, stage, enable
   * - 1
     - [19:16], [22:20], [25:23], [26]
     - central-file write port 1, as port 0
   * - 2
     - as word 1
     - central-file write ports 2 and 3
   * - 3
     - [4f+2:4f], [4f+3]
     - pop of FIFO f (0 to 3): stage, enable
   * - 3
     - [18:16], [21:19], [22]
     - output write: source tile, stage, enable

Pop. When slot t pops FIFO f, the value that units see as spine feed f in E(k, t)
is consumed, and units see the next sample from E(k, t) + 1 on. Without a pop the
head stays. A pop of an empty FIFO is a scheduling fault of the kernel (the stall
rule prevents it while a feeder is fetching) and delivers an undefined value.

Central-file read. When slot t reads entry e on port p, units see the value of
entry e on central-file read port p (``spine_cf``, SPINE_SEL 4 + p) in E(k, t). The read takes the
entry's value at the end of cycle E(k, t) - 2, before any write that lands at that
edge. Without a read, the port keeps showing its last value. A core reset sets every
read port to 0.

Central-file write and output write. When slot t writes entry e from source tile q
on port p, the value that tile q loaded into ``spine_out`` at the end of E(k, t) is
written to entry e at the end of E(k, t) + 2. An output write appends that value
to the output stream in the same way. A write whose source tile's
``spine_out_valid`` is 0 in cycle E(k, t) + 1 is not made, so a write can only store
a value that a carried-out operation produced. A value written at the end of cycle
E(k, t) + 2 is seen by reads whose execute cycle is E(k, t) + 5 or later: the central
file round trip from a result in tile q to its use in any tile is five cycles.

Two write ports that land on one entry in the same cycle write the value of the
higher-numbered port and set CF_COLLISION. Only writes that are made count (field
enabled, stage valid and ``spine_out_valid`` of the source tile at 1). A host write of a CF entry is refused
while RUNNING, so it never meets a spine write.

Tile ports
----------

Each ``cgra_tile`` has the ports below, all on ``clk``. Every input feeds a register
through at most one buffer, and every output is driven by a register through at most
one buffer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset from the top's synchronizer, active low
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan
   * - ``run``
     - in
     - 1 while a kernel runs; the tile starts kernel iteration 0 at slot 0 in the
       second cycle after ``run`` rises at its pin, and issues nothing while it is 0
   * - ``stall``
     - in
     - freezes the tile's execution state from the second edge after it rises at the
       pin
   * - ``ctx_we[3:0]``
     - in
     - write ``ctx_data`` into slot ``ctx_slot`` of unit u's context when bit u is 1
   * - ``ctx_slot[4:0]``
     - in
     - context slot
   * - ``ctx_data[31:0]``
     - in
     - context word
   * - ``ctx_ii[4:0]``
     - in
     - II of the kernel, static while ``run`` is 1
   * - ``ctx_count[15:0]``
     - in
     - N of the kernel, static while ``run`` is 1
   * - ``spine_feed[127:0]``
     - in
     - FIFO heads, feed f on [32f+31:32f]
   * - ``spine_cf[127:0]``
     - in
     - central-file read ports, port p on [32p+31:32p]
   * - ``spine_out[31:0]``
     - out
     - spine-out register
   * - ``spine_out_valid``
     - out
     - 1 in the cycle after ``spine_out`` was loaded
   * - ``west_in[31:0]``, ``west_out[31:0]``
     - in, out
     - west lane
   * - ``east_in[31:0]``, ``east_out[31:0]``
     - in, out
     - east lane

Tile timing in detail. The registers at the pins of ``run`` and ``stall`` load every
cycle. If the ``run`` register rises at edge r, the tile executes E(0, 0) in the
cycle that starts at edge r + 1 (it reads slot 0 of the context in the cycle between
r and r + 1). While the ``stall`` register is 1, the clock of the tile's execution
state (counters, result, pipeline, predicate, register-file, lane and spine
registers) is gated off, so a stall register that rises at edge x freezes the state
from edge x + 1 on. Spine input registers are part of that state. The tile's own
copies of the modulo counter, the kernel iteration and the stage-valid register
advance with the same ``run`` and ``stall`` in every tile, so all tiles stay in
step. A MUL in flight when ``run`` falls still completes.

While ``run`` is 0 the tile issues nothing, the modulo counter, kernel iteration,
base and predicates are held at 0 (a stall does not keep them from clearing), and
the register files, result registers and lane output registers keep their values. Once the
stage-valid bits have run out after kernel iteration N + S - 2, the tile issues
nothing more, so ``run`` may stay high for a few cycles while the top drains the
spine pipeline. A context word that names a stage of S or more is a fault of the
kernel.

``rst_n`` has its own pin register in the tile, so the tile's control registers reset one
edge after ``rst_n`` falls at the tile's pin. The top drives that pin from a register
of its own, so the tiles reset two edges after the top's flops. A reset opens every clock gate, so a stall can't hold off the clearing.
A word on ``ctx_*`` at the pins in cycle c is in the context memory from the end of
cycle c + 1, so the loader's last write must reach the pins at least one cycle
before ``run``. The context memory is written whenever ``ctx_we`` asks,
whatever ``run`` and ``stall`` are.
