#!/usr/bin/env python3
"""Writes the testbench's command scripts, tests/cases/NAME.hex, from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cgra_model import (  # noqa: E402
    CF, CF_COLLISION, CLEAR, COUNT, CTRL, CTX_DEPTH, DONE, BUSY_WRITE, FEEDS, FEED_ADDR, FEED_COUNT,
    FEED_CTRL, II, IMAGE, LOAD, LOAD_MASK, LOAD_ROW, LOAD_SLOT, LOAD_WORDS, LOADING, SPINE,
    STAGES, START, STATUS, STATUS_MASK, TILES, UNITS, ArrayState, Device, FeedConfig, Kernel,
    ModelError, SpineSlot, field_mask, lane_hop, run_kernel)
from random_kernel import DenseKernel, RandomKernel  # noqa: E402
from reference import (  # noqa: E402
    ref_add, ref_cmul, ref_iq, ref_mul, ref_shift, ref_sub, ref_swap, ref_word)

GENERATOR = 'model/cases.py'


class CaseError(Exception):
    pass


def expect_equal(what, got, wanted):
    if got != wanted:
        for index, (g, w) in enumerate(zip(got, wanted)):
            if g != w:
                raise CaseError('%s: model and reference differ at %d: 0x%08x, 0x%08x'
                                % (what, index, g, w))
        raise CaseError('%s: model gives %d values, reference %d' % (what, len(got), len(wanted)))


# Test data

CORNERS = (-32768, 32767, -32767, -1, 0, 1, 16384, -16384)


def samples(rng, count, amplitude=32767, corners=0.1):
    values = []
    for _ in range(count):
        halves = []
        for _ in range(2):
            if rng.random() < corners:
                halves.append(rng.choice(CORNERS))
            else:
                halves.append(rng.randint(-amplitude, amplitude))
        values.append(ref_word(*halves))
    return values


def to_words(values, rng):
    """Pack samples two to a word; an odd last word gets a random high half."""
    words = []
    for index in range(0, len(values), 2):
        high = values[index + 1] if index + 1 < len(values) else rng.getrandbits(32)
        words.append(values[index] | high << 32)
    return words


# Command script

class Script:
    def __init__(self, name, purpose, seed):
        self.name = name
        self.purpose = purpose
        self.rng = random.Random(seed)
        self.dev = Device(seed)
        self.lines = []
        self.kernel_cycles = 0

    def emit(self, op, arg=0, data=0, mask=0):
        self.lines.append('%02X_%06X_%016X_%08X' % (op, arg, data & ((1 << 64) - 1), mask))

    # register port
    def write(self, address, value):
        self.dev.write(address, value)
        self.emit(0x01, address, value)

    def read(self, address, mask=None):
        value, fixed = self.dev.read(address)
        self.emit(0x02, address, value, fixed if mask is None else mask & fixed)
        return value

    def poll(self, address, value, mask):
        self.emit(0x03, address, value, mask)

    def write_async(self, address, value):
        self.dev.write(address, value)
        self.emit(0x0C, address, value)

    def read_async(self, address, value, mask=0xFFFFFFFF):
        self.emit(0x0D, address, value, mask)

    def reg_wait(self):
        self.emit(0x0E)

    def write_first(self, address, value):
        self.dev.write(address, value)
        self.emit(0x13, address, value)

    # streams and time
    def in_words(self, words):
        for word in words:
            self.emit(0x04, 0, word)

    def out_words(self, words):
        for word in words:
            self.emit(0x05, 0, word)

    def wait_out(self):
        self.emit(0x06)

    def idle(self, cycles):
        self.emit(0x07, cycles)

    def in_mode(self, percent, seed=1):
        self.emit(0x08, percent, seed)

    def out_mode(self, percent, seed=1):
        self.emit(0x09, percent, seed)

    def core_reset(self, cycles, delay_ps):
        if cycles < 4:
            raise CaseError('a reset is held for at least four cycles')
        self.emit(0x0A, cycles, 0, delay_ps)
        self.dev.core_reset()

    def reg_reset(self, cycles, delay_ps):
        if cycles < 4:
            raise CaseError('a reset is held for at least four cycles')
        self.emit(0x0B, cycles, 0, delay_ps)

    def wait_out_count(self, count):
        self.emit(0x0F, count)

    def mark(self):
        self.emit(0x10)

    def figure(self, iterations):
        self.emit(0x11, iterations)

    def expect_in_ready(self, value):
        self.emit(0x12, 0, value)

    # status
    def status(self):
        return self.read(STATUS)

    def clear(self):
        self.write(CTRL, CLEAR)

    def set(self, address, value):
        """Write a register only when the model holds another value."""
        value &= field_mask(address)
        current, _ = self.dev.read(address)
        if current != value:
            self.write(address, value)

    # contexts
    def load_contexts(self, kernel, first_row=0, all_units=False):
        ii = kernel.ii
        wanted = kernel.unit_contexts()
        groups = {}
        for tile in range(TILES):
            for unit in range(UNITS):
                context = tuple(wanted[tile][unit][:ii])
                if all_units or self.dev.contexts[tile][unit][:ii] != list(context):
                    groups.setdefault(context, 0)
                    groups[context] |= 1 << (4 * tile + unit)
        row = first_row
        for context, mask in groups.items():
            padded = list(context) + [0] * (ii % 2)
            for index in range(0, ii, 2):
                image_row = (row + index // 2) % 256
                value = padded[index] | padded[index + 1] << 32
                if self.dev.image[image_row] != value:
                    self.write(IMAGE(image_row, 0), padded[index])
                    self.write(IMAGE(image_row, 1), padded[index + 1])
            self.load(row, 0, ii, mask)
            row += (ii + 1) // 2
        return row

    def load(self, row, slot, words, mask):
        self.set(LOAD_ROW, row)
        self.set(LOAD_SLOT, slot)
        self.set(LOAD_WORDS, words)
        self.set(LOAD_MASK, mask)
        self.write(CTRL, LOAD)
        self.poll(STATUS, 0, LOADING)
        self.dev.settle_load()

    def program(self, kernel, count, feeds=None, cf=None):
        self.set(II, kernel.ii)
        self.set(COUNT, count)
        self.set(STAGES, kernel.stages)
        feeds = feeds or {}
        for feed in range(FEEDS):
            ctrl, samples_due, address = feeds.get(feed, FeedConfig()).registers()
            self.set(FEED_CTRL(feed), ctrl)
            self.set(FEED_COUNT(feed), samples_due)
            self.set(FEED_ADDR(feed), address)
        for entry, value in (cf or {}).items():
            self.set(CF(entry), value)
        words = kernel.spine_words()
        for slot in range(kernel.ii):
            for word in range(4):
                self.set(SPINE(slot, word), words[4 * slot + word])

    def start(self, words=None, input_first=True, extra=0):
        """START; queues the expected output first, because a short kernel can finish
        before the register write has completed its handshake."""
        self.dev.input_words = [list((words or {}).get(f, [])) for f in range(FEEDS)]
        self.start_cf = list(self.dev.cf)
        before = self.dev.kernels
        self.dev.write(CTRL, START | extra)
        if self.dev.kernels == before:
            self.emit(0x01, CTRL, START | extra)
            return None
        self.kernel_cycles += self.dev.pending.cycles
        self.out_words(self.dev.pending_words)
        if input_first:
            self.in_words(self.dev.pending_stream)
            self.emit(0x01, CTRL, START | extra)
        else:
            self.emit(0x01, CTRL, START | extra)
            self.in_words(self.dev.pending_stream)
        return self.dev.pending

    def finish(self, live_outs=(), idle_check=True):
        self.poll(STATUS, DONE, DONE)
        self.dev.finish()
        self.status()
        if idle_check:
            self.expect_in_ready(0)
        for entry in live_outs:
            self.read(CF(entry))

    def run(self, kernel, count, feeds=None, words=None, cf=None, live_outs=(), **start):
        self.load_contexts(kernel)
        self.program(kernel, count, feeds, cf)
        result = self.start(words, **start)
        if result is None:
            raise CaseError('%s: START refused' % kernel.name)
        outputs = list(result.outputs)
        final_cf = list(result.cf)
        self.finish(live_outs)
        return outputs, final_cf

    def save(self, folder):
        self.emit(0x06)
        self.emit(0x00)
        path = os.path.join(folder, self.name + '.hex')
        with open(path, 'w') as handle:
            handle.write('// generated by %s, do not edit\n' % GENERATOR)
            handle.write('// case %s\n' % self.name)
            for line in self.purpose.strip().splitlines():
                handle.write('// %s\n' % line.strip())
            for line in self.lines:
                handle.write(line + '\n')
        return len(self.lines)


def stream(count, block=128):
    return FeedConfig(enable=1, block=block, count=count)


def table(count, block, base=0, stride=1, wrap=None):
    return FeedConfig(enable=1, block=block, count=count, base=base, stride=stride,
                      wrap=wrap if wrap is not None else 2 * block)


def table_sequence(config, values):
    return [values[config.base + (j * config.stride) % config.wrap] for j in range(config.count)]


# Kernels

def cmul_kernel(tile=0, live_out=5):
    """y = x w with x on feed 0 and w on feed 1, II = 4 in two stages."""
    kernel = Kernel(4, 2, 'cmul')
    kernel.op(tile, 0, 0, 'MOV', a='F1')
    kernel.pop(1, 0)
    kernel.op(tile, 3, 1, 'MUL', a='F0', b='U0')
    kernel.op(tile, 3, 2, 'MUL', a='F0', b='U0', swap_b=True)
    kernel.pop(0, 2)
    kernel.op(tile, 1, 4, 'SUB', a='U3', b='U3', swap_b=True)
    kernel.op(tile, 2, 5, 'ADD', a='U3', b='U3', swap_b=True)
    kernel.op(tile, 0, 6, 'PACK', a='U1', b='U2', out=True)
    kernel.output(tile, 6)
    kernel.cf_write(0, live_out, tile, 6)
    return kernel


FIR_DELAY = (1, 2, 3)
FIR_OUT = 4


def fir_kernel():
    """Four-tap complex FIR at II = 8. Tap j runs in tile j, the taps are summed along
    the lane from tile 0 to tile 3, and the delay line x[n-1..n-3] lives in the central
    file, so it is a live-in and a live-out of every block."""
    kernel = Kernel(8, 2, 'fir')
    for tap in range(4):
        kernel.op(tap, 0, tap, 'MOV', a='F1')
        kernel.pop(1, tap)
        source = 'F0' if tap == 0 else 'C%d' % tap
        kernel.op(tap, 3, tap + 1, 'MUL', a=source, b='U0')
        kernel.op(tap, 3, tap + 2, 'MUL', a=source, b='U0', swap_b=True)
        kernel.op(tap, 1, tap + 4, 'SUB', a='U3', b='U3', swap_b=True)
        kernel.op(tap, 2, tap + 5, 'ADD', a='U3', b='U3', swap_b=True)
        kernel.op(tap, 1, tap + 6, 'PACK', a='U1', b='U2', west=tap == 0)
    kernel.pop(0, 2)
    for port in (1, 2, 3):
        kernel.cf_read(port, FIR_DELAY[port - 1], port + 1)

    # partial sums along the lane
    kernel.op(1, 0, 8, 'ADD', a='EAST', b='U1', west=True)
    kernel.op(2, 2, 10, 'ADD', a='EAST', b='U1', west=True)
    kernel.op(3, 2, 12, 'ADD', a='EAST', b='U1', out=True)
    kernel.output(3, 12)
    kernel.cf_write(3, FIR_OUT, 3, 12)

    # delay line
    kernel.op(4, 0, 1, 'MOV', a='F0', out=True)
    kernel.cf_write(0, FIR_DELAY[0], 4, 1)
    kernel.op(5, 0, 3, 'MOV', a='C1', out=True)
    kernel.cf_write(1, FIR_DELAY[1], 5, 3)
    kernel.op(6, 0, 4, 'MOV', a='C2', out=True)
    kernel.cf_write(2, FIR_DELAY[2], 6, 4)
    return kernel


def fir_reference(x, taps, history):
    """history = (x[-1], x[-2], x[-3])."""
    line = list(reversed(history)) + list(x)
    y = []
    for n in range(len(x)):
        products = [ref_cmul(line[n + 3 - j], taps[j]) for j in range(4)]
        total = ref_add(products[0], products[1])
        total = ref_add(total, products[2])
        y.append(ref_add(total, products[3]))
    tail = tuple(line[-1 - j] for j in range(3))
    return y, tail


STAGE_STEP, STAGE_INIT, STAGE_R, STAGE_Z = 0, 1, 8, 9


def stages_kernel():
    """II = 3 in four stages: a ramp from live-ins in stage 0, pops of feeds 0, 1 and 2
    in stages 1, 2 and 3, and results from stages 2 and 3."""
    kernel = Kernel(3, 4, 'stages')
    kernel.op(0, 2, 0, 'ADD', a='U1', b='C0')
    kernel.cf_read(0, STAGE_STEP, 0)
    kernel.op(0, 1, 1, 'SELFIRST', a='U2', b='C1', out=True)
    kernel.cf_read(1, STAGE_INIT, 1)
    kernel.cf_write(0, STAGE_R, 0, 1)
    kernel.op(0, 0, 3, 'ADD', a='F0', b='U1', east=True)
    kernel.pop(0, 3)
    kernel.op(7, 3, 6, 'MUL', a='EAST', b='F1', out=True)
    kernel.pop(1, 6)
    kernel.output(7, 8)
    kernel.op(7, 1, 9, 'SUB', a='U3', b='F2', out=True)
    kernel.pop(2, 9)
    kernel.output(7, 9)
    kernel.cf_write(1, STAGE_Z, 7, 9)
    return kernel


def stages_reference(step, init, x, u, v):
    ramp = init
    outputs = []
    r = z = None
    for i in range(len(x)):
        ramp = init if i == 0 else ref_add(ramp, step)
        s = ref_add(x[i], ramp)
        y = ref_mul(s, u[i])
        z = ref_sub(y, v[i])
        outputs += [y, z]
        r = ramp
    return outputs, r, z


ACC_IN, ENERGY_IN, ACC_OUT, ENERGY_OUT = 2, 3, 10, 11


def accumulate_kernel():
    """acc_i = acc_(i-1) + x_i and e_i = e_(i-1) + x_i^2 per half, each recurrence in a
    rotating register file and started from a live-in by SELFIRST."""
    kernel = Kernel(2, 4, 'accumulate')
    kernel.op(2, 0, 0, 'SELFIRST', a='RF', ra=0, b='C0')
    kernel.cf_read(0, ACC_IN, 0)
    kernel.op(2, 0, 1, 'ADD', a='U0', b='F0', wa=1, out=True)
    kernel.cf_write(0, ACC_OUT, 2, 1)
    kernel.output(2, 1)
    kernel.op(3, 3, 1, 'MUL', a='F0', b='F0')
    kernel.pop(0, 1)
    kernel.op(3, 0, 4, 'SELFIRST', a='RF', ra=0, b='C1')
    kernel.cf_read(1, ENERGY_IN, 4)
    kernel.op(3, 0, 5, 'ADD', a='U0', b='U3', wa=1, out=True)
    kernel.cf_write(1, ENERGY_OUT, 3, 5)
    kernel.op(3, 1, 6, 'MOV', a='U0', out=True)
    kernel.output(3, 6)
    return kernel


def accumulate_reference(x, acc_in, energy_in):
    events = []
    acc, energy = acc_in, energy_in
    for i, value in enumerate(x):
        acc = ref_add(acc, value)
        energy = ref_add(energy, ref_mul(value, value))
        events.append((2 * i + 3, acc))
        events.append((2 * i + 8, energy))
    return [value for _, value in sorted(events)], acc, energy


GAIN, OFFSET, LAST = 0, 1, 12


def scale_kernel(swap_gain=False, tile=0):
    """II = 1 in five stages: y = sat(x g + c), one pop and one result every cycle."""
    kernel = Kernel(1, 5, 'scale')
    kernel.op(tile, 0, 0, 'MOV', a='F0')
    kernel.pop(0, 0)
    kernel.op(tile, 1, 0, 'MOV', a='C0')
    kernel.cf_read(0, GAIN, 0)
    kernel.op(tile, 3, 1, 'MUL', a='U0', b='U1', swap_b=swap_gain)
    kernel.op(tile, 2, 4, 'ADD', a='U3', b='C1', out=True)
    kernel.cf_read(1, OFFSET, 4)
    kernel.output(tile, 4)
    kernel.cf_write(0, LAST, tile, 4)
    return kernel


def scale_reference(x, gain, offset, swap_gain=False):
    gain = ref_swap(gain) if swap_gain else gain
    return [ref_add(ref_mul(value, gain), offset) for value in x]


def difference_kernel():
    """II = 1: y = (x0 - x1) >>> s with two feeds popped every cycle, feed 1 a stage
    ahead of feed 0."""
    kernel = Kernel(1, 3, 'difference')
    kernel.op(6, 1, 0, 'MOV', a='F1')
    kernel.pop(1, 0)
    kernel.op(6, 0, 1, 'SUB', a='F0', b='U1')
    kernel.pop(0, 1)
    kernel.op(6, 2, 2, 'SHRA', a='U0', b='C2', out=True)
    kernel.cf_read(2, 5, 2)
    kernel.output(6, 2)
    return kernel


def ring_kernel():
    """II = 16: a sample travels round the ring both ways through all eight tiles and
    every tile adds (one way) or subtracts (the other) a table sample."""
    kernel = Kernel(16, 2, 'ring')
    kernel.op(0, 0, 0, 'MOV', a='F0', east=True, west=True)
    kernel.pop(0, 0)
    for cycle in range(0, 16, 2):
        kernel.pop(1, cycle)
        kernel.pop(2, cycle)
    forward = [0, 1, 2, 3, 4, 5, 6, 7, 0]
    backward = [0, 7, 6, 5, 4, 3, 2, 1, 0]
    for order, unit, name, feed in ((forward, 0, 'ADD', 'F1'), (backward, 1, 'SUB', 'F2')):
        for hop in range(1, 8):
            source, tile, target = order[hop - 1], order[hop], order[hop + 1]
            _, lane_in = lane_hop(source, tile)
            lane_out, _ = lane_hop(tile, target)
            kernel.op(tile, unit, 2 * hop, name, a=lane_in, b=feed,
                      east=lane_out == 'EAST', west=lane_out == 'WEST')
    _, forward_in = lane_hop(7, 0)
    _, backward_in = lane_hop(1, 0)
    kernel.op(0, 1, 16, 'ADD', a=forward_in, b='F1', out=True)
    kernel.op(0, 2, 16, 'SUB', a=backward_in, b='F2', out=True)
    kernel.output(0, 16)
    kernel.cf_write(0, 6, 0, 16)
    kernel.op(0, 0, 17, 'MOV', a='U2', out=True)
    kernel.output(0, 17)
    kernel.cf_write(1, 7, 0, 17)
    return kernel


def ring_reference(x, forward_table, backward_table):
    outputs = []
    for i, value in enumerate(x):
        forward = backward = value
        for hop in range(1, 9):
            forward = ref_add(forward, forward_table[8 * i + hop])
            backward = ref_sub(backward, backward_table[8 * i + hop])
        outputs += [forward, backward]
    return outputs


# Cases

def case_cmul():
    script = Script('cmul', 'Complex multiply y = x w on packed {Q, I} samples, bit-exact:\n'
                    'MUL, MUL with swapped B, SUB and ADD with swapped B, PACK.', 101)
    rng = script.rng
    for tile, count in ((0, 160), (5, 37)):
        kernel = cmul_kernel(tile)
        x = samples(rng, count, corners=0.25)
        w = samples(rng, count, corners=0.25)
        x[:4] = [ref_word(-32768, -32768), ref_word(32767, -32768), ref_word(-32768, 0),
                 ref_word(1, -1)]
        w[:4] = [ref_word(-32768, -32768), ref_word(-32768, 32767), ref_word(-32768, 32767),
                 ref_word(16384, 16384)]
        feeds = {0: stream(count, 64), 1: stream(count, 32)}
        words = {0: to_words(x, rng), 1: to_words(w, rng)}
        outputs, cf = script.run(kernel, count, feeds, words, live_outs=(5,), input_first=False)
        wanted = [ref_cmul(a, b) for a, b in zip(x, w)]
        expect_equal('cmul', outputs, wanted)
        expect_equal('cmul live-out', [cf[5]], wanted[-1:])
    return script


def case_workload():
    script = Script('workload', 'Sustained four-tap complex FIR at II = 8 on tiles 0 to 6 with the\n'
                    'delay line in the central file; FIGURE over 512 iterations between\n'
                    'the first words of the first two full output buffers.', 102)
    rng = script.rng
    kernel = fir_kernel()
    count = 1040
    taps = samples(rng, 4, amplitude=12000, corners=0)
    taps[1] = ref_word(-32768, 9000)
    history = tuple(samples(rng, 3, amplitude=20000, corners=0))
    x = samples(rng, count, amplitude=20000, corners=0.03)
    feeds = {0: stream(count), 1: table(4 * count, 2, 0, 1, 4)}
    words = {0: to_words(x, rng), 1: to_words(taps, rng)}
    cf = {FIR_DELAY[j]: history[j] for j in range(3)}
    script.in_mode(100)
    script.out_mode(100)
    script.load_contexts(kernel)
    script.program(kernel, count, feeds, cf)
    result = script.start(words)
    wanted, tail = fir_reference(x, taps, history)
    expect_equal('fir', result.outputs, wanted)
    expect_equal('fir live-outs', [result.cf[e] for e in FIR_DELAY] + [result.cf[FIR_OUT]],
                 list(tail) + wanted[-1:])
    script.wait_out_count(1)
    script.mark()
    script.wait_out_count(257)
    script.figure(512)
    script.finish(FIR_DELAY + (FIR_OUT,))
    return script


def case_stages():
    script = Script('stages', 'Kernel of four stages at II = 3 with pops in stages 1, 2 and 3,\n'
                    'run with N = 1, 2, 3 and 9, dense random kernels of eight stages\n'
                    'with writes that a stage acting out of turn would make, and probes of\n'
                    'all eight stages in every tile.', 103)
    rng = script.rng
    kernel = stages_kernel()
    for count in (1, 2, 3, 9):
        step, init = samples(rng, 2, amplitude=3000)
        x = samples(rng, count)
        v = samples(rng, count)
        values = samples(rng, 10, corners=0.3)
        u_config = table(count, 5, base=1 + count % 3, stride=3, wrap=7)
        u = table_sequence(u_config, values)
        feeds = {0: stream(count, 2), 1: u_config, 2: stream(count, 1)}
        words = {0: to_words(x, rng), 1: to_words(values, rng), 2: to_words(v, rng)}
        cf = {STAGE_STEP: step, STAGE_INIT: init}
        outputs, final = script.run(kernel, count, feeds, words, cf, (STAGE_R, STAGE_Z))
        wanted, r, z = stages_reference(step, init, x, u, v)
        expect_equal('stages', outputs, wanted)
        expect_equal('stages live-outs', [final[STAGE_R], final[STAGE_Z]], [r, z])

    # Dense kernels of eight stages over half the array each. Their central-file
    # probes and spare output writes are made only where a driver's stage is valid, so
    # a stage that acts outside its kernel iterations shows in the results.
    for index, (ii, tiles, count) in enumerate(((6, range(0, 4), 5), (6, range(4, 8), 7))):
        kernel_rng = random.Random(rng.getrandbits(32))
        pops = {0: sorted(kernel_rng.sample(range(ii), 2)),
                2: sorted(kernel_rng.sample(range(ii, 2 * ii), 1))}
        generated = DenseKernel(ii, 8, kernel_rng, SUITE_COVERAGE, 'pipeline%d' % index, pops,
                                tiles=tiles, nops=1, exits=ii // 2)
        run_dense(script, generated, count)

    # stage probes of every tile, with none made at N = 2 and all made at N = 10
    kernel = stage_probe_kernel()
    for count in (2, 10):
        live = samples(rng, 16)
        outputs, final = script.run(kernel, count, {}, {}, {e: live[e] for e in range(16)}, range(12))
        wanted, wanted_cf = stage_probe_reference(count, script.start_cf)
        expect_equal('stage probes', outputs, wanted)
        expect_equal('stage probe live-outs', final, wanted_cf)
    return script


PROBE_READS = range(12, 16)


def stage_probe_kernel():
    """II = 16 in eight stages, no feeder. Each tile has one spine-out driver of every
    stage, tiles 0 to 3 in slots 0 to 7 and tiles 4 to 7 in slots 8 to 15, so the four
    tiles of a row share their contexts. The driver's
    slot carries an output or central-file write from that tile at stage 0 (at stage 7
    for drivers of stages 0 and 1). Such a write is made only in kernel iterations in
    which both stages are valid, so with N = 2 none is made, and a stage that a tile
    takes as valid out of turn adds outputs or overwrites a live-in."""
    kernel = Kernel(16, 8, 'stage_probe')
    for port, entry in enumerate(PROBE_READS):
        kernel.cf_read(port, entry, 0)
    for slot in range(16):
        stage = slot % 8
        group = range(4 * (slot // 8), 4 * (slot // 8) + 4)
        write_stage = 0 if stage >= 2 else 7
        ports = iter(range(4))
        for position, tile in enumerate(group):
            kernel.op(tile, stage % 3, slot + 16 * stage, 'MOV', a='C%d' % (stage % 4), out=True)
            if position == slot % 4:
                kernel.output(tile, slot + 16 * write_stage)
            else:
                entry = (3 * slot + position) % 12
                kernel.cf_write(next(ports), entry, tile, slot + 16 * write_stage)
    return kernel


def stage_probe_reference(count, cf):
    """Outputs and central file: a write is made in kernel iterations max(s, w) to
    min(s, w) + N - 1 for driver stage s and write stage w."""
    cf = list(cf)
    events = []
    for slot in range(16):
        stage = slot % 8
        write_stage = 0 if stage >= 2 else 7
        for position, tile in enumerate(range(4 * (slot // 8), 4 * (slot // 8) + 4)):
            value = cf[PROBE_READS[stage % 4]]
            for k in range(max(stage, write_stage), min(stage, write_stage) + count):
                entry = None if position == slot % 4 else (3 * slot + position) % 12
                events.append((16 * k + slot, entry, value))
    outputs = []
    for _, entry, value in sorted(events, key=lambda e: e[0]):
        if entry is None:
            outputs.append(value)
        else:
            cf[entry] = value
    return outputs, cf


def run_dense(script, generated, count, block=8):
    """Runs a dense kernel with stream feeds 0 and 2, all live-ins and live-outs set
    and read back."""
    rng = script.rng
    feeds, data, words = {}, {}, {}
    for feed, number in generated.pops.items():
        data[feed] = samples(rng, number * count, amplitude=10000, corners=0.03)
        feeds[feed] = stream(number * count, block)
        words[feed] = to_words(data[feed], rng)
    live = samples(rng, 16, amplitude=10000, corners=0.03)
    outputs, final = script.run(generated.kernel, count, feeds, words,
                                {entry: live[entry] for entry in range(16)}, range(4, 16))
    wanted, wanted_cf = generated.reference(count, data, script.start_cf)
    expect_equal(generated.kernel.name, outputs, wanted)
    expect_equal(generated.kernel.name + ' live-outs', final, wanted_cf)
    return script


def constant_kernel():
    """No feeder at all: y = (a << s) - (b >>> s) from live-ins, in tile 4."""
    kernel = Kernel(3, 2, 'constant')
    kernel.cf_read(0, 0, 0)
    kernel.cf_read(1, 1, 0)
    kernel.cf_read(2, 2, 1)
    kernel.op(4, 0, 0, 'MOV', a='C0')
    kernel.op(4, 2, 0, 'MOV', a='C1')
    kernel.op(4, 1, 1, 'SHL', a='U0', b='C2')
    kernel.op(4, 0, 2, 'SHRA', a='U2', b='C2')
    kernel.op(4, 1, 3, 'SUB', a='U1', b='U0', out=True)
    kernel.output(4, 3)
    kernel.cf_write(3, 9, 4, 3)
    return kernel


def case_short():
    script = Script('short', 'N = 1 and N = 2 kernels, one with an odd single-sample stream,\n'
                    'one with every feeder disabled but holding a sample count; each ends\n'
                    'by DONE.', 104)
    rng = script.rng

    kernel = scale_kernel(tile=5)
    for count in (1, 2):
        x = samples(rng, count)
        gain, offset = samples(rng, 2)
        outputs, _ = script.run(kernel, count, {0: stream(count, 1)}, {0: to_words(x, rng)},
                                {GAIN: gain, OFFSET: offset}, (LAST,))
        expect_equal('short scale', outputs, scale_reference(x, gain, offset))

    kernel = cmul_kernel(tile=2)
    for count in (1, 2):
        x, w = samples(rng, count), samples(rng, count)
        outputs, _ = script.run(kernel, count, {0: stream(count, 1), 1: stream(count, 128)},
                                {0: to_words(x, rng), 1: to_words(w, rng)}, live_outs=(5,))
        expect_equal('short cmul', outputs, [ref_cmul(a, b) for a, b in zip(x, w)])

    # Every feeder is disabled but keeps a sample count, in stream mode for the first
    # run and in table mode for the second; none may stall the array.
    kernel = constant_kernel()
    for count in (1, 2):
        a, b, shift = samples(rng, 3)
        idle = {feed: FeedConfig(enable=0, block=1 + 9 * feed, count=3 + 40 * feed + count,
                                 base=feed, stride=1 + feed, wrap=(count - 1) * (5 + feed))
                for feed in range(FEEDS)}
        outputs, final = script.run(kernel, count, idle, {}, {0: a, 1: b, 2: shift}, (9,))
        wanted = ref_sub(ref_shift(a, shift, True), ref_shift(b, shift, False))
        expect_equal('short constant', outputs, [wanted] * count)
    return script


def case_backpressure():
    script = Script('backpressure', 'II = 1 with random out_ready and 350 output words; then two\n'
                    'kernels back to back with out_ready low until the second has started.', 105)
    rng = script.rng
    kernel = scale_kernel(swap_gain=True)
    script.out_mode(45, 7)
    count = 700
    x = samples(rng, count)
    gain, offset = samples(rng, 2, corners=0.3)
    outputs, _ = script.run(kernel, count, {0: stream(count)}, {0: to_words(x, rng)},
                            {GAIN: gain, OFFSET: offset}, (LAST,))
    expect_equal('backpressure', outputs, scale_reference(x, gain, offset, True))
    script.wait_out()

    # first kernel leaves both buffers full, the second waits for one to drain
    script.out_mode(0)
    kernel = scale_kernel(swap_gain=False, tile=7)
    first = 2 * (256 + 200)
    x = samples(rng, first)
    gain, offset = samples(rng, 2)
    outputs, _ = script.run(kernel, first, {0: stream(first, 100)}, {0: to_words(x, rng)},
                            {GAIN: gain, OFFSET: offset}, (LAST,))
    expect_equal('first of two', outputs, scale_reference(x, gain, offset))
    second = 333
    y = samples(rng, second)
    script.program(kernel, second, {0: stream(second, 17)}, {GAIN: offset, OFFSET: gain})
    result = script.start({0: to_words(y, rng)})
    expect_equal('second of two', result.outputs, scale_reference(y, offset, gain))
    script.idle(300)
    script.dev.held = True
    script.status()
    script.out_mode(60, 3)
    script.finish((LAST,))
    script.wait_out()
    return script


LOOP_ENTRY = 4


def cf_loop_kernel():
    """II = 5: acc_i = acc_(i-1) + x_i through the central file, which is exactly the
    five-cycle round trip; a read one cycle earlier must still see acc_(i-2)."""
    kernel = Kernel(5, 1, 'cf_loop')
    kernel.op(3, 1, 0, 'MOV', a='F0')
    kernel.pop(0, 0)
    kernel.cf_read(1, LOOP_ENTRY, 0)
    kernel.op(4, 0, 0, 'MOV', a='C1', out=True)
    kernel.output(4, 0)
    kernel.cf_read(0, LOOP_ENTRY, 1)
    kernel.op(3, 0, 1, 'ADD', a='C0', b='U1', out=True)
    kernel.cf_write(0, LOOP_ENTRY, 3, 1)
    kernel.output(3, 1)
    return kernel


def cf_loop_reference(x, init):
    history = [init, init]
    outputs = []
    for value in x:
        history.append(ref_add(history[-1], value))
        outputs += [history[-3], history[-1]]
    return outputs, history[-1]


SELECT_GROUPS = ((0, 1, 2), (3, 4, 5), (6, 7))


def select_compare(group, unit):
    return 'CMPEQ' if (group + unit) % 2 == 0 else 'CMPLT'


def select_kernel(rotation):
    """II = 15: every ALU of every tile keeps x1 in its register file, compares x0 with
    x1 (CMPEQ and CMPLT in turn) and selects x0 or its own compare result, which gives
    x0 where the predicate half is set and 0 elsewhere. The tiles of a group share their
    contexts, and each select goes out as an output or as a central-file write; rotation
    picks which tile of each group goes out as an output."""
    kernel = Kernel(15, 1, 'select')
    entries = iter(range(16))
    for group, tiles in enumerate(SELECT_GROUPS):
        offset = 5 * group
        for unit in range(3):
            cycle = offset + unit
            ports = iter(range(4))
            for position, tile in enumerate(tiles):
                kernel.op(tile, unit, cycle, 'MOV', a='F1', wa=0)
                kernel.op(tile, unit, cycle + 1, select_compare(group, unit), a='F0', b='RF', rb=0)
                kernel.op(tile, unit, cycle + 2, 'SEL', a='F0', b='U%d' % unit, out=True)
                if position == (unit + rotation) % len(tiles):
                    kernel.output(tile, cycle + 2)
                else:
                    kernel.cf_write(next(ports), next(entries), tile, cycle + 2)
    kernel.pop(0, 14)
    kernel.pop(1, 14)
    return kernel


def select_reference(rotation, x0, x1, cf):
    cf = list(cf)
    outputs = []
    for a, b in zip(x0, x1):
        entry = 0
        for group, tiles in enumerate(SELECT_GROUPS):
            for unit in range(3):
                halves = []
                for h in (0, 1):
                    x, y = ref_iq(a)[h], ref_iq(b)[h]
                    taken = x == y if select_compare(group, unit) == 'CMPEQ' else x < y
                    halves.append(x if taken else 0)
                value = ref_word(*halves)
                for position, _ in enumerate(tiles):
                    if position == (unit + rotation) % len(tiles):
                        outputs.append(value)
                    else:
                        cf[entry] = value
                        entry += 1
    return outputs, cf


def case_accumulate():
    script = Script('accumulate', 'Recurrences in the rotating register file started from live-ins\n'
                    'by SELFIRST, run twice back to back with other live-ins, and a compare\n'
                    'and select in every ALU of every tile.', 106)
    rng = script.rng
    kernel = accumulate_kernel()
    for count in (45, 62):
        x = samples(rng, count, amplitude=9000, corners=0.05)
        acc_in, energy_in = samples(rng, 2, amplitude=30000)
        outputs, final = script.run(kernel, count, {0: stream(count, 16)}, {0: to_words(x, rng)},
                                    {ACC_IN: acc_in, ENERGY_IN: energy_in}, (ACC_OUT, ENERGY_OUT))
        wanted, acc, energy = accumulate_reference(x, acc_in, energy_in)
        expect_equal('accumulate', outputs, wanted)
        expect_equal('accumulate live-outs', [final[ACC_OUT], final[ENERGY_OUT]], [acc, energy])

    kernel = cf_loop_kernel()
    for count in (1, 2, 30):
        x = samples(rng, count, amplitude=12000, corners=0.05)
        init = samples(rng, 1)[0]
        outputs, final = script.run(kernel, count, {0: stream(count, 4)}, {0: to_words(x, rng)},
                                    {LOOP_ENTRY: init}, (LOOP_ENTRY,))
        wanted, last = cf_loop_reference(x, init)
        expect_equal('cf_loop', outputs, wanted)
        expect_equal('cf_loop live-out', [final[LOOP_ENTRY]], [last])

    # Half the halves of x1 equal those of x0, so that CMPEQ is often true. The last
    # samples are equal in the low half and x0 < x1 in the high half, so that a predicate
    # half stuck at either value shows in the central-file writes too.
    for rotation in range(3):
        count = 8
        x0, x1 = samples(rng, count), samples(rng, count)
        for index in range(count):
            halves = [ref_iq(x1[index])[h] if rng.random() < 0.5 else ref_iq(x0[index])[h] for h in (0, 1)]
            x1[index] = ref_word(*halves)
        low = rng.choice([-1, 1]) * rng.randint(1, 30000)
        x0[-1] = ref_word(low, -rng.randint(1, 30000))
        x1[-1] = ref_word(low, rng.randint(1, 30000))
        outputs, final = script.run(select_kernel(rotation), count,
                                    {0: stream(count, 4), 1: stream(count, 4)},
                                    {0: to_words(x0, rng), 1: to_words(x1, rng)}, live_outs=range(15))
        wanted, wanted_cf = select_reference(rotation, x0, x1, script.start_cf)
        expect_equal('select', outputs, wanted)
        expect_equal('select live-outs', final, wanted_cf)
    return script


def case_resets():
    script = Script('resets', 'Each reset alone in mid-traffic: core reset during a kernel and during\n'
                    'register requests, register-port reset during requests that the core has\n'
                    'and may not have carried out, and accesses in the first cycle after each.', 107)
    rng = script.rng
    dev = script.dev
    kernel = scale_kernel(tile=3)
    count = 500
    x = samples(rng, count)
    gain, offset = samples(rng, 2)
    outputs, _ = script.run(kernel, 40, {0: stream(40, 8)}, {0: to_words(x[:40], rng)},
                            {GAIN: gain, OFFSET: offset}, (LAST,))
    expect_equal('resets warm-up', outputs, scale_reference(x[:40], gain, offset))
    script.wait_out()

    # core reset while a kernel runs with traffic in both directions
    script.in_mode(30, 11)
    script.out_mode(70, 12)
    script.program(kernel, count, {0: stream(count, 32)})
    script.start({0: to_words(x, rng)})
    script.idle(700)
    script.core_reset(6, 250)
    script.expect_in_ready(0)
    script.status()
    for address in (II, COUNT, STAGES, FEED_CTRL(0), FEED_COUNT(0), LOAD_MASK, CF(GAIN), CF(OFFSET),
                    SPINE(0, 0), SPINE(0, 3)):
        script.read(address)
    script.read(IMAGE(0, 0))
    script.read(IMAGE(0, 1))

    # core reset during a register write and a register read
    script.emit(0x0C, CF(5), 0x13579BDF)
    script.core_reset(4, 400)
    dev.write(CF(5), 0x13579BDF)
    script.reg_wait()
    script.read(CF(5))
    script.write(II, 7)
    script.read_async(II, 0)
    script.core_reset(5, 100)
    script.reg_wait()
    script.read(II)

    # register-port reset after the core has carried the write out
    script.write_async(CF(6), 0x2468ACE0)
    script.idle(12)
    script.reg_reset(4, 700)
    script.reg_wait()
    script.read(CF(6))

    # register-port reset right after the request rises: either outcome, never a mixed word
    script.write(CF(7), 0x5A5A0000)
    for entry in range(16):
        if entry not in (5, 6, 7):
            script.write(CF(entry), 0x1000 * entry + 0x11)
    script.emit(0x0C, CF(7), 0x5A5AFFFF)
    script.reg_reset(4, 100)
    script.write_first(CF(8), 0x0F0F3C3C)
    script.reg_wait()
    script.read(CF(7), 0xFFFF0000)
    for entry in range(16):
        if entry != 7:
            script.read(CF(entry))
    script.write(CF(7), 0)

    # first kernel after the core reset: the first input word waits for in_ready
    script.in_mode(100)
    script.out_mode(100)
    count = 90
    y = samples(rng, count)
    outputs, _ = script.run(kernel, count, {0: stream(count, 16)}, {0: to_words(y, rng)},
                            {GAIN: offset, OFFSET: gain}, (LAST,))
    expect_equal('after core reset', outputs, scale_reference(y, offset, gain))
    script.wait_out()

    # register-port reset while a kernel streams: the kernel never notices
    script.in_mode(50, 13)
    script.out_mode(50, 14)
    count = 300
    z = samples(rng, count)
    script.program(kernel, count, {0: stream(count, 64)}, {GAIN: gain, OFFSET: offset})
    result = script.start({0: to_words(z, rng)})
    expect_equal('during register reset', result.outputs, scale_reference(z, gain, offset))
    script.emit(0x0C, LOAD_ROW, 0x33)
    script.reg_reset(5, 1500)
    script.write_first(LOAD_SLOT, 3)
    script.write(LOAD_ROW, 0x44)
    script.read(LOAD_SLOT)
    script.read(LOAD_ROW)
    script.finish((LAST,))
    script.wait_out()
    return script


# One image fill holds this many context words of each of the 32 units.
FILL_DEPTH = 2 * 256 // (TILES * UNITS)


def run_fulldepth(script, generated, count, base, block=40, **start):
    """Runs a random kernel that pops feeds 0 and 2 as streams and feed 1 as a table.
    The data are kept to about a third of full scale, so that sums seldom saturate
    and every bit of a result depends on its operands."""
    rng = script.rng
    pops = generated.pops
    table_values = samples(rng, 2 * 9, amplitude=10000, corners=0.03)
    feeds = {0: stream(pops[0] * count, block),
             1: table(pops[1] * count, 9, base=base, stride=5, wrap=17),
             2: stream(pops[2] * count, 7)}
    x0 = samples(rng, pops[0] * count, amplitude=10000, corners=0.03)
    x2 = samples(rng, pops[2] * count, amplitude=10000, corners=0.03)
    live = samples(rng, 16, amplitude=10000, corners=0.03)
    cf = {entry: live[entry] for entry in range(16)}
    words = {0: to_words(x0, rng), 1: to_words(table_values, rng), 2: to_words(x2, rng)}
    outputs, final = script.run(generated.kernel, count, feeds, words, cf, range(4, 16), **start)
    wanted, wanted_cf = generated.reference(
        count, {0: x0, 1: table_sequence(feeds[1], table_values), 2: x2}, script.start_cf)
    expect_equal(generated.kernel.name, outputs, wanted)
    expect_equal(generated.kernel.name + ' live-outs', final, wanted_cf)


def observed_spine_words(generated, slots, rng):
    """Words of the given spine slots whose removal changes what the kernel leaves
    behind, as word indices 0 to 3, from a short model run on random data."""
    kernel = generated.kernel
    ii = kernel.ii
    count = 3
    feeds = [None] * FEEDS
    for feed, number in generated.pops.items():
        feeds[feed] = samples(rng, number * count)
    cf = samples(rng, 16)
    contexts = kernel.unit_contexts()

    def outcome(words):
        spine = [SpineSlot.from_words(words[4 * slot:4 * slot + 4]) for slot in range(ii)]
        try:
            result = run_kernel(contexts, spine, ii, count, 1, feeds, cf, ArrayState())
        except ModelError:
            return None
        return result.outputs, result.cf

    words = kernel.spine_words()
    wanted = outcome(words)
    observed = set()
    for slot in slots:
        for word in range(4):
            if words[4 * slot + word]:
                changed = list(words)
                changed[4 * slot + word] = 0
                if outcome(changed) != wanted:
                    observed.add(word)
    return observed


def case_fulldepth():
    script = Script('fulldepth', 'A kernel of %d slots over all 32 units with different contexts, loaded\n'
                    'from one fill of the 512-word image by 32 LOAD commands. Then II = CTX_DEPTH = %d\n'
                    'with slots %d to %d of every unit loaded from a second fill at LOAD_SLOT = %d,\n'
                    'one of those loads wrapping from image row 255 to row 0. Last, II = %d in two\n'
                    'stages with a MUL in every slot of every multiplier, summed per tile.'
                    % (FILL_DEPTH, CTX_DEPTH, FILL_DEPTH, CTX_DEPTH - 1, FILL_DEPTH, CTX_DEPTH), 108)
    rng = script.rng
    if CTX_DEPTH <= FILL_DEPTH:
        raise CaseError('CTX_DEPTH %d fits one image fill' % CTX_DEPTH)
    head, tail = range(FILL_DEPTH), range(FILL_DEPTH, CTX_DEPTH)

    # The full-depth kernel's first FILL_DEPTH slots are a kernel of their own, so one
    # fill serves both kernels. In the later slots, a central-file read, a central-file
    # write and a pop or output write must each show in the results. A rejected
    # kernel's coverage is dropped.
    for attempt in range(20):
        kernel_rng = random.Random(rng.getrandbits(32))
        pop_slots = {0: kernel_rng.sample(head, 2) + kernel_rng.sample(tail, 1),
                     1: kernel_rng.sample(head, 1),
                     2: kernel_rng.sample(head, 1) + kernel_rng.sample(tail, 1)}
        coverage = dict(SUITE_COVERAGE)
        pop_cycles = {feed: sorted(slots) for feed, slots in pop_slots.items()}
        full = DenseKernel(CTX_DEPTH, 1, kernel_rng, coverage, 'fulldepth', pop_cycles, nops=1,
                           prefix=FILL_DEPTH)
        short = full.truncated('fulldepth%d' % FILL_DEPTH)
        contexts = full.kernel.unit_contexts()
        heads = set(tuple(contexts[t][u][:FILL_DEPTH]) for t in range(TILES) for u in range(UNITS))
        tails = set(tuple(contexts[t][u][FILL_DEPTH:]) for t in range(TILES) for u in range(UNITS))
        if len(heads) < 32 or len(tails) < 32 or not short.outputs:
            continue
        observed = observed_spine_words(full, tail, kernel_rng)
        if 0 in observed and 3 in observed and observed & {1, 2}:
            break
    else:
        raise CaseError('no full-depth kernel with 32 different contexts')
    SUITE_COVERAGE.update(coverage)

    # one fill, 32 loads, the short kernel
    end = script.load_contexts(short.kernel, all_units=True)
    if end != 256:
        raise CaseError('image fill uses %d rows' % end)
    run_fulldepth(script, short, 24, 0)

    # second fill and 32 loads of the remaining slots; mask bit 15's words start in row 255
    words = CTX_DEPTH - FILL_DEPTH
    rows = (words + 1) // 2
    first_row = 255 - 15 * rows
    for bit in range(TILES * UNITS):
        padded = contexts[bit // 4][bit % 4][FILL_DEPTH:] + [0] * (words % 2)
        for index in range(0, words, 2):
            row = (first_row + rows * bit + index // 2) % 256
            script.write(IMAGE(row, 0), padded[index])
            script.write(IMAGE(row, 1), padded[index + 1])
    for bit in range(TILES * UNITS):
        script.load((first_row + rows * bit) % 256, FILL_DEPTH, words, 1 << bit)
    if script.dev.contexts != contexts:
        raise CaseError('contexts after the second fill differ from the kernel')
    run_fulldepth(script, full, 21, 1)
    script.read(IMAGE(255, 1))

    # every multiplier slot busy, each sum leaving once as an output over four runs
    chain = ProductChain(random.Random(rng.getrandbits(32)))
    for rotation in range(4):
        count = 5
        x0 = samples(rng, count, amplitude=12000, corners=0)
        x1 = samples(rng, count, amplitude=12000, corners=0)
        live = samples(rng, 4, amplitude=12000, corners=0)
        outputs, final = script.run(chain.kernel(rotation), count,
                                    {0: stream(count, 3), 1: stream(count, 3)},
                                    {0: to_words(x0, rng), 1: to_words(x1, rng)},
                                    {entry: live[entry] for entry in range(4)}, range(4, 10))
        wanted, wanted_cf = chain.reference(rotation, x0, x1, script.start_cf)
        expect_equal('products', outputs, wanted)
        expect_equal('products live-outs', final, wanted_cf)
    return script


class ProductChain:
    """II = CTX_DEPTH in two stages, in which every slot of every multiplier holds a MUL
    whose product reaches a result. In each tile, ALU 1 and ALU 2 take x0 and x1, the
    multiplier issues in CTX_DEPTH consecutive cycles on operands drawn from what is
    defined at that cycle (x0 and x1 in ALU 1 and 2, its own last product, the running
    sum, central-file read ports, the feeds and its register file), and ALU 0 sums the
    products. Tiles 4g to 4g + 3 start g cycles late and share their contexts, so each
    group's sums leave in a slot of their own, one tile's as an output and the others'
    as central-file writes."""

    def __init__(self, rng):
        self.ii = CTX_DEPTH
        self.plans = {}
        for offset in range(2):
            free = list(range(8))
            rng.shuffle(free)
            written = []
            plan = []
            for cycle in range(offset + 2, offset + 2 + self.ii):
                choices = ['C0', 'C1', 'C2', 'C3']
                if cycle <= offset + self.ii:
                    choices.append('U1')
                if cycle <= offset + self.ii + 1:
                    choices.append('U2')
                if cycle >= offset + 5:
                    choices.append('U3')
                if cycle >= offset + 6:
                    choices.append('U0')
                if cycle < self.ii:
                    choices += ['F0', 'F1']
                landed = [entry for written_cycle, entry in written if written_cycle + 3 <= cycle]
                if landed:
                    choices.append('RF')

                # products of products soon round to 0, so most operands are data
                def pick(names):
                    chained = [name for name in names if name in ('U0', 'U3', 'RF')]
                    if chained and rng.random() < 0.3:
                        return rng.choice(chained)
                    return rng.choice([name for name in names if name not in chained])
                a = pick(choices)
                b = pick([c for c in choices if not (a[0] in 'CF' and c[0] in 'CF') or c == a])
                reads = [(name, rng.choice(landed) if name == 'RF' else None) for name in (a, b)]
                write = None
                if cycle < self.ii and free and rng.random() < 0.4:
                    write = free.pop()
                    written.append((cycle, write))
                plan.append(dict(cycle=cycle, reads=reads, swap_b=rng.random() < 0.5, write=write))
            self.plans[offset] = plan

    def captures(self, rotation):
        """(tile, cycle, central-file entry or None for an output) of every tile's sum."""
        result = []
        for group in range(2):
            entries = iter(range(4 + 3 * group, 7 + 3 * group))
            for position, tile in enumerate(range(4 * group, 4 * group + 4)):
                entry = None if position == rotation else next(entries)
                result.append((tile, group + 4 + self.ii, entry))
        return result

    def kernel(self, rotation):
        ii = self.ii
        kernel = Kernel(ii, 2, 'products%d' % rotation)
        for port in range(4):
            kernel.cf_read(port, port, 0)
        kernel.pop(0, ii - 1)
        kernel.pop(1, ii - 1)
        for tile in range(TILES):
            offset = tile // 4
            plan = self.plans[offset]
            kernel.op(tile, 1, offset, 'MOV', a='F0')
            kernel.op(tile, 2, offset + 1, 'MOV', a='F1')
            for step in plan:
                cycle = step['cycle']
                # a register-file index is logical, so a read in stage 1 names the entry one lower
                indices = [(writer - cycle // ii) % 8 if writer is not None else 0
                           for _, writer in step['reads']]
                kernel.op(tile, 3, cycle, 'MUL', a=step['reads'][0][0], b=step['reads'][1][0],
                          ra=indices[0], rb=indices[1], wa=step['write'], swap_b=step['swap_b'])
            kernel.op(tile, 0, offset + 5, 'MOV', a='U3')
            for cycle in range(offset + 6, offset + 5 + ii):
                kernel.op(tile, 0, cycle, 'ADD', a='U3', b='U0', out=cycle == offset + 4 + ii)
        ports = {}
        for tile, cycle, entry in self.captures(rotation):
            if entry is None:
                kernel.output(tile, cycle)
            else:
                ports[cycle] = ports.get(cycle, -1) + 1
                kernel.cf_write(ports[cycle], entry, tile, cycle)
        return kernel

    def reference(self, rotation, x0, x1, cf):
        ii = self.ii
        live = list(cf[:4])
        cf = list(cf)
        outputs = []
        for i in range(len(x0)):
            sums = {}
            for tile in range(TILES):
                offset = tile // 4
                steps = {step['cycle']: step for step in self.plans[offset]}
                products, total, rf = {}, {}, {}
                for cycle in range(offset + 2, offset + 5 + ii):
                    step = steps.get(cycle)
                    if step:
                        operands = []
                        for name, writer in step['reads']:
                            if name[0] == 'C':
                                operands.append(live[int(name[1])])
                            elif name in ('U1', 'F0'):
                                operands.append(x0[i])
                            elif name in ('U2', 'F1'):
                                operands.append(x1[i])
                            elif name == 'U3':
                                operands.append(products[cycle - 3])
                            elif name == 'U0':
                                operands.append(total[cycle - 1])
                            else:
                                operands.append(rf[writer])
                        b = ref_swap(operands[1]) if step['swap_b'] else operands[1]
                        products[cycle] = ref_mul(operands[0], b)
                        if step['write'] is not None:
                            rf[step['write']] = products[cycle]
                    if cycle == offset + 5:
                        total[cycle] = products[cycle - 3]
                    elif cycle > offset + 5:
                        total[cycle] = ref_add(products[cycle - 3], total[cycle - 1])
                sums[tile] = total[offset + 4 + ii]
            for tile, _, entry in self.captures(rotation):
                if entry is None:
                    outputs.append(sums[tile])
                else:
                    cf[entry] = sums[tile]
        return outputs, cf


COLLIDE, PLAIN_A, PLAIN_B = 12, 13, 14


def collision_kernel():
    """Two write ports on one entry in every iteration; port 3 must win."""
    kernel = Kernel(2, 1, 'collision')
    kernel.cf_read(0, 1, 0)
    kernel.op(1, 0, 0, 'MOV', a='F0', out=True)
    kernel.op(6, 2, 0, 'ADD', a='F0', b='F0', swap_b=True, out=True)
    kernel.pop(0, 0)
    kernel.cf_write(1, COLLIDE, 1, 0)
    kernel.cf_write(3, COLLIDE, 6, 0)
    kernel.cf_write(0, PLAIN_A, 1, 0)
    kernel.cf_write(2, PLAIN_B, 6, 0)
    kernel.output(1, 0)
    kernel.op(2, 0, 0, 'MOV', a='C0')
    kernel.op(2, 1, 1, 'SUB', a='F1', b='U0', out=True)
    kernel.pop(1, 1)
    kernel.output(2, 1)
    return kernel


def case_conflicts():
    script = Script('conflicts', 'Requests that meet: two central-file write ports on one entry,\n'
                    'register writes, LOAD and START while busy, refused commands, an image\n'
                    'write racing a load, unmapped addresses, FIFOs pushed and popped in\n'
                    'one cycle, and every spine word and central-file entry read back.', 109)
    rng = script.rng
    dev = script.dev

    # central-file collision
    kernel = collision_kernel()
    count = 30
    x, u = samples(rng, count), samples(rng, count)
    c = samples(rng, 1)[0]
    outputs, final = script.run(kernel, count, {0: stream(count, 8), 1: stream(count, 8)},
                                {0: to_words(x, rng), 1: to_words(u, rng)}, {1: c},
                                (COLLIDE, PLAIN_A, PLAIN_B))
    wanted = []
    for i in range(count):
        wanted += [x[i], ref_sub(u[i], c)]
    expect_equal('collision outputs', outputs, wanted)
    expect_equal('collision live-outs', [final[COLLIDE], final[PLAIN_A], final[PLAIN_B]],
                 [ref_add(x[-1], ref_swap(x[-1])), x[-1], ref_add(x[-1], ref_swap(x[-1]))])
    if not dev.status & CF_COLLISION:
        raise CaseError('collision not flagged by the model')
    script.clear()
    script.status()

    # refused commands while idle
    kernel = scale_kernel(tile=2)
    script.load_contexts(kernel)
    script.program(kernel, 50, {0: stream(50, 8)}, {GAIN: 0x40004000, OFFSET: 0x00010001})
    for address, bad, good in ((II, 0, 1), (II, CTX_DEPTH + 1, 1), (II, 31, 1), (COUNT, 0, 50),
                               (STAGES, 0, 5), (STAGES, 9, 5)):
        script.write(address, bad)
        script.write(CTRL, START)
        script.status()
        script.write(address, good)
        script.clear()
    for slot, words in ((0, 0), (0, CTX_DEPTH + 1), (CTX_DEPTH - 6, 7), (CTX_DEPTH, 1)):
        script.write(LOAD_SLOT, slot)
        script.write(LOAD_WORDS, words)
        script.write(CTRL, LOAD)
        script.status()
        script.clear()
    script.status()

    # a held run: input withheld, so the kernel cannot pass its first cycle
    script.in_mode(0)
    count = 50
    x = samples(rng, count)
    result = script.start({0: to_words(x, rng)})
    expect_equal('held run', result.outputs, scale_reference(x, 0x40004000, 0x00010001))
    dev.held = True
    script.status()
    refused = ((II, 3), (COUNT, 9), (STAGES, 2), (FEED_CTRL(0), 0x0101), (FEED_COUNT(1), 77),
               (FEED_ADDR(2), 0x00100305), (CF(GAIN), 0x7FFF7FFF), (CF(9), 0x12345678),
               (SPINE(0, 0), 0xFFFFFFFF), (SPINE(3, 3), 0x00400008),
               (SPINE(CTX_DEPTH - 1, 1), 0x04010401))
    for address, value in refused:
        script.write(address, value)
    for address, _ in refused:
        script.read(address)
    script.status()
    for address, value in ((LOAD_ROW, 0x21), (LOAD_SLOT, 2), (LOAD_WORDS, 5),
                           (LOAD_MASK, 0x80000001), (IMAGE(200, 0), 0xCAFEF00D),
                           (IMAGE(200, 1), 0x0BADBEEF)):
        script.write(address, value)
    for address in (LOAD_ROW, LOAD_SLOT, LOAD_WORDS, LOAD_MASK, IMAGE(200, 0), IMAGE(200, 1)):
        script.read(address)
    script.write(CTRL, LOAD)
    script.status()
    script.write(CTRL, START)
    script.status()
    script.clear()
    script.status()
    script.write(CF(3), 0x0BAD0BAD)
    script.status()
    script.in_mode(100)
    script.finish((GAIN, OFFSET, 3, 9, LAST))
    script.clear()

    # START and LOAD together, CLEAR and START together
    count = 20
    x = samples(rng, count)
    script.program(kernel, count, {0: stream(count, 8)})
    result = script.start({0: to_words(x, rng)}, extra=LOAD)
    expect_equal('START with LOAD', result.outputs, scale_reference(x, 0x40004000, 0x00010001))
    script.finish((LAST,))
    y = samples(rng, count)
    result = script.start({0: to_words(y, rng)}, extra=CLEAR)
    expect_equal('CLEAR with START', result.outputs, scale_reference(y, 0x40004000, 0x00010001))
    script.finish((LAST,))

    # an image write and read racing a load: the load copies the old row either way
    kernel = cmul_kernel(tile=4)
    context = kernel.unit_contexts()[4][0]
    rows = (140, 141)
    for index, row in enumerate(rows):
        script.write(IMAGE(row, 0), context[2 * index])
        script.write(IMAGE(row, 1), context[2 * index + 1])
    script.write(IMAGE(rows[1], 0), 0x0F0F0F0F)
    script.set(LOAD_ROW, rows[0])
    script.set(LOAD_SLOT, 0)
    script.set(LOAD_WORDS, 4)
    script.set(LOAD_MASK, 1 << 16)
    script.write(CTRL, LOAD)
    script.emit(0x01, IMAGE(rows[1], 1), 0xF0F0F0F0)
    script.emit(0x02, IMAGE(rows[0], 0), 0, 0)
    script.poll(STATUS, 0, LOADING)
    dev.settle_load()
    dev.image[rows[1]] = None
    script.read(STATUS, STATUS_MASK & ~BUSY_WRITE)
    script.clear()
    count = 40
    x, w = samples(rng, count), samples(rng, count)
    outputs, _ = script.run(kernel, count, {0: stream(count, 8), 1: stream(count, 8)},
                            {0: to_words(x, rng), 1: to_words(w, rng)}, live_outs=(5,))
    expect_equal('cmul after the race', outputs, [ref_cmul(a, b) for a, b in zip(x, w)])

    # unmapped addresses
    spine_end = SPINE(CTX_DEPTH, 0)
    for address in (0x005, 0x00C, 0x01F, 0x02F, 0x0FF, 0x110, spine_end, 0x7FF, 0xA00, 0xFFF):
        script.read(address)
    script.write(SPINE(CTX_DEPTH - 1, 3), 0x00400008)
    script.write(0x005, 0xFFFFFFFF)
    script.write(spine_end, 0x12345678)
    script.write(0xA00, 0x12345678)
    for address in (0x005, spine_end, 0xA00, CTRL, SPINE(0, 0), SPINE(CTX_DEPTH - 1, 3), II):
        script.read(address)

    # FIFOs pushed and popped in the same cycle at II = 1
    kernel = difference_kernel()
    count = 400
    a, b = samples(rng, count), samples(rng, count)
    shift = ref_word(3, 1)
    outputs, _ = script.run(kernel, count, {0: stream(count, 128), 1: stream(count, 128)},
                            {0: to_words(a, rng), 1: to_words(b, rng)}, {5: shift})
    expect_equal('difference', outputs, [ref_shift(ref_sub(p, q), shift, False) for p, q in zip(a, b)])

    # every spine word and central-file entry written and read back
    addresses = [SPINE(slot, word) for slot in range(CTX_DEPTH) for word in range(4)]
    addresses += [CF(entry) for entry in range(16)]
    for address in addresses:
        script.write(address, rng.getrandbits(32))
    for address in addresses:
        script.read(address)
    return script


def case_streams():
    script = Script('streams', 'Table mode with BASE, STRIDE and WRAP, a stream whose last block\n'
                    'fills 100 of 128 words, and the lane ring both ways through all tiles.', 110)
    rng = script.rng
    kernel = ring_kernel()
    for run, (count, first, second) in enumerate((
            (12, dict(block=8, base=3, stride=5, wrap=11), dict(block=128, base=0, stride=255, wrap=256)),
            (7, dict(block=4, base=7, stride=0, wrap=1), dict(block=50, base=40, stride=13, wrap=60)))):
        x = samples(rng, count)
        tables = [samples(rng, 2 * first['block'], corners=0.2),
                  samples(rng, 2 * second['block'], corners=0.2)]
        feeds = {0: stream(count, 3), 1: table(8 * count + 1, **first), 2: table(8 * count + 1, **second)}
        words = {0: to_words(x, rng), 1: to_words(tables[0], rng), 2: to_words(tables[1], rng)}
        outputs, final = script.run(kernel, count, feeds, words, live_outs=(6, 7))
        wanted = ring_reference(x, table_sequence(feeds[1], tables[0]), table_sequence(feeds[2], tables[1]))
        expect_equal('ring', outputs, wanted)
        expect_equal('ring live-outs', [final[6], final[7]], wanted[-2:])

    kernel = difference_kernel()
    for count, blocks in ((456, (128, 128)), (455, (100, 60))):
        a, b = samples(rng, count), samples(rng, count)
        shift = ref_word(count % 16, 15)
        outputs, _ = script.run(kernel, count, {0: stream(count, blocks[0]), 1: stream(count, blocks[1])},
                                {0: to_words(a, rng), 1: to_words(b, rng)}, {5: shift})
        expect_equal('partial blocks', outputs,
                     [ref_shift(ref_sub(p, q), shift, False) for p, q in zip(a, b)])
    return script



def proportion_kernel():
    """II = 2 in one stage: both feeds are popped in slot 0 and y = x0 + x1 leaves in
    slot 1, so feeds with blocks of 1 and 128 words are drawn at one rate."""
    kernel = Kernel(2, 1, 'proportion')
    kernel.op(0, 1, 0, 'MOV', a='F1')
    kernel.op(0, 2, 0, 'MOV', a='F0')
    kernel.pop(0, 0)
    kernel.pop(1, 0)
    kernel.op(0, 0, 1, 'ADD', a='U2', b='U1', out=True)
    kernel.output(0, 1)
    return kernel


def lag_kernel():
    """II = 4 in eight stages: slots 0 and 2 pop feed 0 in stage 0 and feed 1 in
    stage 7, so feed 1 is drawn seven kernel iterations after feed 0."""
    kernel = Kernel(4, 8, 'lag')
    for slot in (0, 2):
        kernel.pop(0, slot)
        kernel.pop(1, slot + 28)
    kernel.op(0, 0, 28, 'MOV', a='F1', out=True)
    kernel.output(0, 28)
    kernel.op(1, 0, 1, 'MOV', a='F0', out=True)
    kernel.output(1, 1)
    return kernel


def case_block_order():
    script = Script('block_order', 'Two stream feeders whose blocks are out of proportion to their pop\n'
                    'rates (BLOCK 1 and 128, one pop each an iteration), then two feeders of\n'
                    'one-word blocks popped seven stages apart; both must run to DONE.', 118)
    rng = script.rng
    script.in_mode(100)
    script.out_mode(100)

    count = 600
    x0, x1 = samples(rng, count), samples(rng, count)
    outputs, _ = script.run(proportion_kernel(), count, {0: stream(count, 1), 1: stream(count, 128)},
                            {0: to_words(x0, rng), 1: to_words(x1, rng)})
    expect_equal('proportion', outputs, [ref_add(a, b) for a, b in zip(x0, x1)])

    count = 100
    x0, x1 = samples(rng, 2 * count), samples(rng, 2 * count)
    outputs, _ = script.run(lag_kernel(), count, {0: stream(2 * count, 1), 1: stream(2 * count, 1)},
                            {0: to_words(x0, rng), 1: to_words(x1, rng)})
    wanted = []
    for k in range(count + 7):
        if k >= 7:
            wanted.append(x1[2 * (k - 7)])
        if k < count:
            wanted.append(x0[2 * k + 1])
    expect_equal('lag', outputs, wanted)
    return script


IN_DROP = 0x14
CORE_RESET_AFTER_REQUEST = 0x15
STRESS_BLOCKS = (1, 1, 1, 2, 3, 7, 64, 127, 128, 128)


def stress_kernel(rng, name):
    """A short kernel of random II, stage count and N whose stream feeders have random
    blocks, pop slots and stages, and FEED_COUNT equal to, above or below their pops.
    Each feeder that delivers every sample it is popped for is watched by an output
    write at one of its pops. Returns the kernel, N and the feed configurations."""
    ii = rng.choice((1, 1, 2, 2, 3, 4, 5, 6, 8, rng.randint(1, CTX_DEPTH)))
    kernel = Kernel(ii, rng.randint(1, 8), name)
    count = rng.randint(1, 24) if rng.random() < 0.5 else rng.randint(40, 120)
    feeds = {}
    for feed in range(FEEDS):
        mode = rng.random()
        if mode < 0.1:
            continue
        slots = rng.sample(range(ii), rng.randint(0, min(ii, 3)))
        cycles = [slot + ii * rng.randrange(kernel.stages) for slot in slots]
        for cycle in cycles:
            kernel.pop(feed, cycle)
        pops = count * len(cycles)

        # now and then a pop in a stage of S or more, valid from kernel iteration s on
        if rng.random() < 0.15 and len(slots) < ii:
            slot = rng.choice([s for s in range(ii) if s not in slots])
            stage = rng.randint(kernel.stages, 7) if kernel.stages < 8 else 7
            kernel.spine[slot].pops[feed] = stage
            pops += len([k for k in range(count + kernel.stages - 1) if 0 <= k - stage < count])
        block = rng.choice(STRESS_BLOCKS)
        if mode < 0.2:
            wrap = rng.randint(1, 2 * block)
            feeds[feed] = table(pops, block, base=rng.randint(0, 2 * block - wrap),
                                stride=rng.randint(0, 9), wrap=wrap)
        else:
            shape = rng.random()
            if shape < 0.4:
                due = pops
            elif shape < 0.7:
                due = pops + rng.randint(1, 300)
            else:
                due = rng.randint(0, pops) if pops else 0
            feeds[feed] = stream(due, block)
        if cycles and feeds[feed].count >= pops:
            cycle = rng.choice(cycles)
            if kernel.spine[cycle % ii].output is None:
                kernel.op(feed, 0, cycle, 'MOV', a='F%d' % feed, out=True)
                kernel.output(feed, cycle)
    return kernel, count, feeds


def case_block_stress():
    script = Script('block_stress', 'Short random kernels, each of random II, stage count and N, whose\n'
                    'stream feeders have blocks of 1 to 128 words, pops in random slots and\n'
                    'stages, and FEED_COUNT equal to, above or below their pops; a table\n'
                    'feeder now and then. Every kernel must end with DONE; words that it\n'
                    'did not need are dropped.', 119)
    rng = script.rng
    script.dev.exact_feeds = False
    for index in range(24):
        kernel, count, feeds = stress_kernel(rng, 'stress%d' % index)
        words = {}
        for feed, config in feeds.items():
            values = samples(rng, 2 * config.input_words())
            words[feed] = to_words(values, rng)
        script.run(kernel, count, feeds, words)
        script.emit(IN_DROP)
    return script

# Random kernels of fulldepth and lanes_spine count toward one coverage goal, so
# lanes_spine only adds kernels for what fulldepth left out.
SUITE_COVERAGE = {}


def coverage_goals():
    goals = set()
    for unit in range(3):
        goals |= {('op', unit, code) for code in range(16)}
    goals |= {('op', 3, code) for code in range(16)}
    for unit in range(UNITS):
        goals |= {('src_a', unit, code) for code in range(8)}
        goals |= {('src_b', unit, code) for code in range(8)}
    goals |= {('priority', field) for field in ('east', 'west', 'spine_out')}
    goals |= {('sel', select) for select in range(8)}
    goals |= {('lane', tile, lane) for tile in range(TILES) for lane in ('east', 'west')}
    goals |= {('spine_out', tile, unit) for tile in range(TILES) for unit in range(UNITS)}
    goals |= {('output', tile) for tile in range(TILES)}
    goals |= {('cf_write', port) for port in range(4)}
    return goals


def case_lanes_spine():
    script = Script('lanes_spine', 'A dense kernel of six stages, a dense kernel that stalls often for\n'
                    'want of input, then random kernels built until, with the full-depth\n'
                    'kernel, every opcode, operand source and spine select of every unit,\n'
                    'both lanes of every tile, spine-out from every unit, output writes from\n'
                    'every tile and every central-file write port are covered; last, a\n'
                    'starved kernel that pops every feed in alternate slots.', 117)
    rng = script.rng

    # a dense kernel of six stages over the middle tiles
    kernel_rng = random.Random(rng.getrandbits(32))
    pops = {0: sorted(kernel_rng.sample(range(5), 2)), 2: sorted(kernel_rng.sample(range(5, 10), 1))}
    generated = DenseKernel(5, 6, kernel_rng, SUITE_COVERAGE, 'pipeline2', pops, tiles=range(2, 6),
                            nops=1, exits=2)
    run_dense(script, generated, 4)

    # A dense kernel that pops feed 0 in every cycle while the input arrives in 40% of
    # cycles, so the array stalls often, also while products land in register files.
    kernel_rng = random.Random(rng.getrandbits(32))
    generated = DenseKernel(4, 2, kernel_rng, SUITE_COVERAGE, 'starved', {0: [0, 1, 2, 3]},
                            tiles=(1, 6), nops=1)
    script.in_mode(40, 21)
    run_dense(script, generated, 60, block=6)
    script.in_mode(100)

    coverage = SUITE_COVERAGE
    goals = coverage_goals()
    for index, ii in enumerate((9, 8, 10, 7, 11, 9, 8, 12)):
        generated = RandomKernel(ii, random.Random(rng.getrandbits(32)), coverage, 'random%d' % index,
                                 density=0.75, pops={0: 2, 1: 1, 2: 1, 3: 2}, reserved=0.08)
        count = rng.randint(8, 20)
        tables = {1: samples(rng, 2 * 11, corners=0.25), 3: samples(rng, 2 * 6, corners=0.25)}
        feeds = {0: stream(2 * count, rng.randint(8, 40)), 1: table(count, 11, base=2, stride=7, wrap=19),
                 2: stream(count, rng.randint(8, 40)), 3: table(2 * count, 6, base=1, stride=1, wrap=11)}
        x0, x2 = samples(rng, 2 * count, corners=0.2), samples(rng, count, corners=0.2)
        live = samples(rng, 8, corners=0.3)
        words = {0: to_words(x0, rng), 1: to_words(tables[1], rng), 2: to_words(x2, rng),
                 3: to_words(tables[3], rng)}
        outputs, final = script.run(generated.kernel, count, feeds, words,
                                    {e: live[e] for e in range(8)}, range(8, 16))
        wanted, wanted_cf = generated.reference(
            count, {0: x0, 1: table_sequence(feeds[1], tables[1]), 2: x2,
                    3: table_sequence(feeds[3], tables[3])}, script.start_cf)
        expect_equal(generated.kernel.name, outputs, wanted)
        expect_equal(generated.kernel.name + ' live-outs', final, wanted_cf)
        if goals <= set(coverage):
            break
    missing = goals - set(coverage)
    if missing:
        raise CaseError('fulldepth and lanes_spine leave uncovered: %s' % sorted(missing))

    # A dense kernel starved in the same way, in which every feed pops in alternate
    # slots, so that a stall which starts between two slots finds a pop in one and
    # none in the other whichever the slot.
    kernel_rng = random.Random(rng.getrandbits(32))
    generated = DenseKernel(4, 2, kernel_rng, {}, 'alternate', {0: [0, 2], 1: [1, 7], 2: [3, 5], 3: [4, 6]},
                            tiles=(0, 3, 4, 7), nops=1)
    script.in_mode(40, 22)
    run_dense(script, generated, 24, block=5)
    script.in_mode(100)
    return script


def case_reset_request():
    script = Script('reset_request', 'A core reset while a register request is outstanding, in 0.5 ns steps\n'
                    'after the request rises. Held six cycles, 4.0 to 16.0 ns after a COUNT write,\n'
                    'which the core carries out at about 7 ns and acknowledges at 16.3 ns, and\n'
                    '8.0 to 20.0 ns after a COUNT read, acknowledged at 20.3 ns; then the reads\n'
                    'again with the reset held the minimum four cycles. The write is carried out\n'
                    'again after the reset, and the read returns the value after it.', 118)
    dev = script.dev
    for step in range(25):
        script.write_async(COUNT, 0x1012)
        script.emit(CORE_RESET_AFTER_REQUEST, 6, 0, 4000 + 500 * step)
        dev.core_reset()
        dev.write(COUNT, 0x1012)
        script.reg_wait()
        script.idle(8)
        script.read(COUNT)

    for hold in (6, 4):
        for step in range(25):
            script.write(COUNT, 0x2000 + step)
            dev.core_reset()
            script.read_async(COUNT, *dev.read(COUNT))
            script.emit(CORE_RESET_AFTER_REQUEST, hold, 0, 8000 + 500 * step)
            script.reg_wait()
    return script


REGISTER_OPS = ('01', '02', '03', '0C', '0D', '13')

CASES = (case_workload, case_cmul, case_stages, case_short, case_backpressure, case_accumulate,
         case_resets, case_fulldepth, case_conflicts, case_streams, case_lanes_spine,
         case_reset_request, case_block_order, case_block_stress)


def main(argv):
    if len(argv) != 2:
        print('usage: %s OUTPUT_FOLDER' % argv[0], file=sys.stderr)
        return 2
    folder = argv[1]
    os.makedirs(folder, exist_ok=True)
    for case in CASES:
        try:
            script = case()
        except (CaseError, ModelError) as error:
            print('%s: %s' % (case.__name__, error), file=sys.stderr)
            return 1
        lines = script.save(folder)
        if lines > 65536:
            print('%s: %d commands exceed the script memory' % (script.name, lines), file=sys.stderr)
            return 1
        register_ops = sum(1 for line in script.lines if line[:2] in REGISTER_OPS)
        print('%-13s %5d commands, %4d register accesses, %2d kernels, %6d kernel cycles'
              % (script.name, lines, register_ops, script.dev.kernels, script.kernel_cycles))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
