"""Checks of the reference model against values worked out by hand from the specification."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

from cgra_model import (ArrayState, Device, FeedConfig, Kernel, ModelError, SpineSlot,  # noqa: E402
                        EAST_IN_FROM, WEST_IN_FROM, alu, join, mul,
                        pack_outputs, pop_positions, run_kernel, writer_blocks, CF, CTRL, START,
                        STATUS, II, COUNT, STAGES, BAD_COMMAND)

ADD, SUB, CMPLT, CMPEQ, SEL, SELFIRST, SHL, SHRA, PACK, MOV = range(1, 11)


def word(low, high):
    return join(low, high)


# one half at a time: (op, a, b, expected result)
ALU_CASES = [
    (ADD, word(32767, -32768), word(1, -1), word(32767, -32768)),
    (ADD, word(-32768, 100), word(-32768, -200), word(-32768, -100)),
    (SUB, word(0, -32768), word(-32768, 1), word(32767, -32768)),
    (SUB, word(-2, 5), word(3, 7), word(-5, -2)),
    (SHL, word(0x4001, 1), word(1, 0x0011), word(0x8002 - 0x10000, 2)),
    (SHL, word(-1, 3), word(15, 16), word(-32768, 3)),
    (SHRA, word(-32768, -32768), word(15, 4), word(-1, -2048)),
    (SHRA, word(0x7FFF, -5), word(0x0013, 1), word(0x0FFF, -3)),
    (PACK, word(0x1234, 0x5678), word(-0x2000, 0x7ABC), word(0x1234, -0x2000)),
    (MOV, 0xDEADBEEF, 0x12345678, 0xDEADBEEF),
]


@pytest.mark.parametrize('op, a, b, expected', ALU_CASES)
def test_alu_values(op, a, b, expected):
    result, _ = alu(op, a, b, 0, False)
    assert result == expected


MUL_CASES = [
    (-32768, -32768, 32767),      # the only product that saturates
    (32767, 32767, 32766),
    (-32768, 32767, -32767),
    (1, 16384, 1),                # +0.5 rounds up
    (-1, 16384, 0),               # -0.5 rounds up to 0
    (3, 16384, 2),                # 1.5
    (-3, 16384, -1),              # -1.5
    (16384, 16384, 8192),
    (0, -32768, 0),
]


@pytest.mark.parametrize('a, b, expected', MUL_CASES + [
    pytest.param(-32768, -32768, -32768, marks=pytest.mark.xfail(strict=True, reason='wrong on purpose')),
    pytest.param(-1, 16384, -1, marks=pytest.mark.xfail(strict=True, reason='wrong on purpose')),
])
def test_mul_rounding_and_saturation(a, b, expected):
    assert mul(1, word(a, 0), word(b, 0)) == word(expected, 0)
    assert mul(1, word(0, a), word(0, b)) == word(0, expected)


def test_compare_sets_predicate_per_half_and_select_uses_it():
    result, predicate = alu(CMPLT, word(-5, 7), word(3, 7), 0, False)
    assert result == word(-1, 0) and predicate == 1
    result, predicate = alu(CMPEQ, word(-5, 7), word(3, 7), 0, False)
    assert result == word(0, -1) and predicate == 2
    assert alu(SEL, word(11, 22), word(33, 44), 2, False) == (word(33, 22), 2)
    assert alu(SELFIRST, 1, 2, 0, True)[0] == 2
    assert alu(SELFIRST, 1, 2, 0, False)[0] == 1
    assert alu(11, 1, 2, 0, False) is None
    assert mul(2, 1, 2) is None


def test_lane_ring_is_one_ring():
    outputs = [source for source in WEST_IN_FROM + EAST_IN_FROM]
    assert len(set(outputs)) == 16


def run(kernel, count, feeds=None, cf=None):
    spine = [SpineSlot.from_words(kernel.spine_words()[4 * s:4 * s + 4]) for s in range(16)]
    feeds = feeds or [None] * 4
    return run_kernel(kernel.unit_contexts(), spine, kernel.ii, count, kernel.stages, feeds,
                      cf or [0] * 16, ArrayState())


def test_register_file_rotation():
    # iteration k writes x_k at logical 1 and reads logical 0, which is x_(k-1)
    kernel = Kernel(2, 1)
    kernel.op(0, 0, 0, 'MOV', a='F0', wa=1)
    kernel.pop(0, 0)
    kernel.op(0, 0, 1, 'MOV', a='RF', ra=0, out=True)
    kernel.output(0, 1)
    samples = [10, 20, 30, 40]
    result = run(kernel, 4, [samples, None, None, None])
    assert result.outputs[1:] == [10, 20, 30]


def test_mul_result_timing():
    # MUL issued in cycle 1: result usable from cycle 4
    kernel = Kernel(8, 1)
    kernel.op(0, 1, 0, 'MOV', a='F0')
    kernel.op(0, 3, 1, 'MUL', a='U1', b='U1')
    kernel.op(0, 0, 3, 'MOV', a='U3', out=True)
    kernel.op(0, 2, 4, 'MOV', a='U3', out=True)
    kernel.output(0, 3)
    kernel.output(0, 4)
    value = word(16384, -16384)
    result = run(kernel, 1, [[value], None, None, None])
    assert result.outputs == [0, word(8192, 8192)]


def test_lane_and_central_file_latency():
    # tile 0 result at cycle 0 reaches tile 1 in cycle 2, the central file in cycle 5
    kernel = Kernel(8, 1)
    kernel.op(0, 0, 0, 'MOV', a='F0', west=True, out=True)
    kernel.cf_write(0, 3, 0, 0)
    kernel.op(1, 0, 1, 'MOV', a='EAST', out=True)
    kernel.op(1, 1, 2, 'MOV', a='EAST', out=True)
    kernel.output(1, 1)
    kernel.output(1, 2)
    kernel.cf_read(0, 3, 4)
    kernel.cf_read(1, 3, 5)
    kernel.op(2, 0, 5, 'MOV', a='C0', out=True)
    kernel.op(3, 0, 6, 'MOV', a='C1', out=True)
    kernel.output(2, 5)
    kernel.output(3, 6)
    result = run(kernel, 1, [[77], None, None, None], [5] * 16)
    assert result.outputs == [0, 77, 5, 77]


def test_collision_takes_higher_port():
    kernel = Kernel(1, 1)
    kernel.op(0, 0, 0, 'MOV', a='F0', out=True)
    kernel.op(1, 0, 0, 'ADD', a='F0', b='F0', out=True)
    kernel.pop(0, 0)
    kernel.cf_write(2, 4, 0, 0)
    kernel.cf_write(1, 4, 1, 0)
    result = run(kernel, 2, [[3, 5], None, None, None])
    assert result.cf[4] == 5 and result.collision


def test_output_packing():
    assert pack_outputs([1, 2, 3]) == [1 | 2 << 32, 3]


def test_writer_order_by_demand():
    # II = 1, N = 3: feed 0 is popped at every position, feed 2 never
    slot = SpineSlot()
    slot.pops[0] = 0
    positions = pop_positions([slot], 1, 3, 1)
    assert positions == [[True, False, False, False]] * 3
    configs = [FeedConfig(1, 1, 10), FeedConfig(1, 4, 10, 0, 1, 8), FeedConfig(1, 1, 8),
               FeedConfig()]
    # Table block first. Words 0 and 1 of feeds 0 and 2 at (0, 0), and word 2 of feed 0
    # (sample 4) once two samples have been popped, at position 2. Past the last
    # position every FIFO counts as popped once a position, so words 3 and 4 of feed 0
    # are due at positions 4 and 6, and words 2 and 3 of feed 2 at 5 and 7.
    assert writer_blocks(configs, positions) == [(1, 0, 4), (0, 0, 1), (0, 1, 1), (2, 0, 1),
                                                 (2, 1, 1), (0, 2, 1), (0, 3, 1), (2, 2, 1),
                                                 (0, 4, 1), (2, 3, 1)]


def test_writer_order_of_disproportionate_blocks():
    # II = 2, N = 600: slot 0 pops feeds 0 and 1, whose blocks are 1 and 128 words
    slot = SpineSlot()
    slot.pops[0] = 0
    slot.pops[1] = 0
    configs = [FeedConfig(1, 1, 600), FeedConfig(1, 128, 600), FeedConfig(), FeedConfig()]
    blocks = writer_blocks(configs, pop_positions([slot, SpineSlot()], 2, 600, 1))
    runs = []
    for feed, first, size in blocks:
        if runs and runs[-1][0] == feed and runs[-1][2] == first:
            runs[-1][2] += size
        else:
            runs.append([feed, first, first + size])
    assert runs == [[0, 0, 2], [1, 0, 128], [0, 2, 129], [1, 128, 256], [0, 129, 257],
                    [1, 256, 300], [0, 257, 300]]


def test_stale_state_is_rejected():
    # reads unit 1 before anything in this kernel wrote it
    kernel = Kernel(1, 1)
    kernel.op(0, 0, 0, 'ADD', a='F0', b='U1', out=True)
    kernel.op(0, 1, 0, 'MOV', a='F0')
    kernel.pop(0, 0)
    kernel.output(0, 0)
    device = Device()
    for tile in range(8):
        for unit in range(4):
            device.contexts[tile][unit] = list(kernel.unit_contexts()[tile][unit])
    for slot, value in enumerate(kernel.spine_words()[:4]):
        device.write(0x400 + slot, value)
    device.write(II, 1)
    device.write(COUNT, 2)
    device.write(STAGES, 1)
    device.write(0x020, 0x0101)
    device.write(0x021, 2)
    device.input_words[0] = [1 | 2 << 32]
    with pytest.raises(ModelError):
        device.write(CTRL, START)


def test_refused_start_and_busy_write():
    device = Device()
    device.write(CTRL, START)
    assert device.read(STATUS)[0] == BAD_COMMAND
    device.write(CF(2), 9)
    assert device.read(CF(2))[0] == 9


@pytest.mark.parametrize('ii, stages, seed', [(7, 1, 1), (6, 8, 2), (5, 6, 3), (4, 2, 4)])
def test_dense_kernel_reference_matches_model(ii, stages, seed):
    import random
    from random_kernel import DenseKernel
    rng = random.Random(seed)
    pops = {0: sorted(rng.sample(range(ii), 2)), 2: [ii - 1]}
    generated = DenseKernel(ii, stages, rng, {}, 'dense', pops, nops=1, exits=ii // 2 + 1)
    count = 5
    data = {feed: [rng.getrandbits(32) & 0x3FFF3FFF for _ in range(number * count)]
            for feed, number in generated.pops.items()}
    feeds = [data.get(feed) for feed in range(4)]
    cf = [rng.getrandbits(32) for _ in range(16)]
    kernel = generated.kernel
    spine = [SpineSlot.from_words(kernel.spine_words()[4 * s:4 * s + 4]) for s in range(ii)]
    result = run_kernel(kernel.unit_contexts(), spine, ii, count, stages, feeds, cf, ArrayState())
    outputs, final = generated.reference(count, data, cf)
    assert result.outputs == outputs and result.cf == final
    assert outputs
