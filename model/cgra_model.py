"""Bit-exact reference model of gaspeite-cgra as seen at its ports and registers."""

import random

CTX_DEPTH = 20
TILES = 8
UNITS = 4
FEEDS = 4
CF_ENTRIES = 16
RF_ENTRIES = 8
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


class ModelError(Exception):
    """A kernel or a script that the specification leaves undefined."""


# 16-bit halves

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def split(word):
    return signed16(word), signed16(word >> 16)


def join(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def swap(word):
    return ((word & 0xFFFF) << 16) | ((word >> 16) & 0xFFFF)


def per_half(a, b, function):
    a_low, a_high = split(a)
    b_low, b_high = split(b)
    return join(function(a_low, b_low), function(a_high, b_high))


def q15_product(a, b):
    return sat16((a * b + 0x4000) >> 15)


# Operations

ALU_OPS = {'NOP': 0, 'ADD': 1, 'SUB': 2, 'CMPLT': 3, 'CMPEQ': 4, 'SEL': 5, 'SELFIRST': 6,
           'SHL': 7, 'SHRA': 8, 'PACK': 9, 'MOV': 10}
MUL_OPS = {'NOP': 0, 'MUL': 1}


def alu(op, a, b, predicate, first):
    """One ALU operation. Returns (result, predicate) or None for a NOP."""
    if op == 1:
        return per_half(a, b, lambda x, y: sat16(x + y)), predicate
    if op == 2:
        return per_half(a, b, lambda x, y: sat16(x - y)), predicate
    if op in (3, 4):
        a_low, a_high = split(a)
        b_low, b_high = split(b)
        if op == 3:
            bits = (a_low < b_low) | (a_high < b_high) << 1
        else:
            bits = (a_low == b_low) | (a_high == b_high) << 1
        return join(-(bits & 1), -(bits >> 1)), bits
    if op == 5:
        low = a if predicate & 1 else b
        high = a if predicate & 2 else b
        return (low & 0xFFFF) | (high & 0xFFFF0000), predicate
    if op == 6:
        return (b if first else a), predicate
    if op == 7:
        return per_half(a, b, lambda x, y: x << (y & 15)), predicate
    if op == 8:
        return per_half(a, b, lambda x, y: x >> (y & 15)), predicate
    if op == 9:
        return ((b & 0xFFFF) << 16) | (a & 0xFFFF), predicate
    if op == 10:
        return a, predicate
    return None


def mul(op, a, b):
    if op != 1:
        return None
    return per_half(a, b, q15_product)


# Unit context word

SOURCES = {'WEST': 4, 'EAST': 5, 'SPINE': 6, 'RF': 7}
SPINE_SELECTS = {'F0': 0, 'F1': 1, 'F2': 2, 'F3': 3, 'C0': 4, 'C1': 5, 'C2': 6, 'C3': 7}


def unit_word(op=0, src_a=0, src_b=0, spine_sel=0, rf_ra=0, rf_rb=0, rf_wa=0, rf_we=0,
              swap_b=0, stage=0, east=0, west=0, spine_out=0):
    fields = ((op, 0, 4), (src_a, 4, 3), (src_b, 7, 3), (spine_sel, 10, 3), (rf_ra, 13, 3),
              (rf_rb, 16, 3), (rf_wa, 19, 3), (rf_we, 22, 1), (swap_b, 23, 1), (stage, 24, 3),
              (east, 27, 1), (west, 28, 1), (spine_out, 29, 1))
    word = 0
    for value, low, width in fields:
        value = int(value)
        if not 0 <= value < (1 << width):
            raise ModelError('context field out of range: %r at bit %d' % (value, low))
        word |= value << low
    return word


def decode_unit_word(word):
    return dict(op=word & 15, src_a=(word >> 4) & 7, src_b=(word >> 7) & 7,
                spine_sel=(word >> 10) & 7, rf_ra=(word >> 13) & 7, rf_rb=(word >> 16) & 7,
                rf_wa=(word >> 19) & 7, rf_we=(word >> 22) & 1, swap_b=(word >> 23) & 1,
                stage=(word >> 24) & 7, east=(word >> 27) & 1, west=(word >> 28) & 1,
                spine_out=(word >> 29) & 1)


# Spine context slot: four words

class SpineSlot:
    def __init__(self):
        self.reads = [None] * 4       # (entry, stage)
        self.writes = [None] * 4      # (entry, tile, stage)
        self.pops = [None] * FEEDS    # stage
        self.output = None            # (tile, stage)

    def words(self):
        word0 = 0
        for port, read in enumerate(self.reads):
            if read is not None:
                entry, stage = read
                word0 |= (entry | stage << 4 | 1 << 7) << (8 * port)
        pairs = [0, 0]
        for port, write in enumerate(self.writes):
            if write is not None:
                entry, tile, stage = write
                pairs[port // 2] |= (entry | tile << 4 | stage << 7 | 1 << 10) << (16 * (port % 2))
        word3 = 0
        for feed, stage in enumerate(self.pops):
            if stage is not None:
                word3 |= (stage | 1 << 3) << (4 * feed)
        if self.output is not None:
            tile, stage = self.output
            word3 |= (tile | stage << 3 | 1 << 6) << 16
        return [word0, pairs[0], pairs[1], word3]

    @classmethod
    def from_words(cls, words):
        slot = cls()
        for port in range(4):
            field = (words[0] >> (8 * port)) & 0xFF
            if field & 0x80:
                slot.reads[port] = (field & 15, (field >> 4) & 7)
        for port in range(4):
            field = (words[1 + port // 2] >> (16 * (port % 2))) & 0x7FF
            if field & 0x400:
                slot.writes[port] = (field & 15, (field >> 4) & 7, (field >> 7) & 7)
        for feed in range(FEEDS):
            field = (words[3] >> (4 * feed)) & 15
            if field & 8:
                slot.pops[feed] = field & 7
        field = (words[3] >> 16) & 0x7F
        if field & 0x40:
            slot.output = (field & 7, (field >> 3) & 7)
        return slot


SPINE_WORD_MASKS = (0xFFFFFFFF, 0x07FF07FF, 0x07FF07FF, 0x007FFFFF)


# Lane ring: (source tile, source lane) for each tile's west_in and east_in

WEST_IN_FROM = [(1, 'east'), (2, 'east'), (3, 'east'), (4, 'west'),
                (3, 'west'), (4, 'east'), (5, 'east'), (6, 'east')]
EAST_IN_FROM = [(7, 'east'), (0, 'west'), (1, 'west'), (2, 'west'),
                (5, 'west'), (6, 'west'), (7, 'west'), (0, 'east')]


def lane_hop(source, target):
    """Flag to set in the source tile and operand source to read in the target tile."""
    for lane_in, table in (('WEST', WEST_IN_FROM), ('EAST', EAST_IN_FROM)):
        tile, lane_out = table[target]
        if tile == source:
            return lane_out.upper(), lane_in
    raise ModelError('tiles %d and %d are not neighbours' % (source, target))


# Kernel assembler

class Kernel:
    """A loop body written by body cycle: slot = cycle mod II, stage = cycle div II."""

    def __init__(self, ii, stages, name='kernel'):
        if not 1 <= ii <= CTX_DEPTH or not 1 <= stages <= 8:
            raise ModelError('II or stage count out of range')
        self.ii = ii
        self.stages = stages
        self.name = name
        self.ctx = [[[0] * CTX_DEPTH for _ in range(UNITS)] for _ in range(TILES)]
        self.spine = [SpineSlot() for _ in range(CTX_DEPTH)]
        self.used = set()

    def _place(self, cycle):
        if not 0 <= cycle < self.ii * self.stages:
            raise ModelError('%s: body cycle %d outside the body' % (self.name, cycle))
        return cycle % self.ii, cycle // self.ii

    @staticmethod
    def _source(unit, name, spine):
        if name is None:
            return 0, spine
        if name in SPINE_SELECTS:
            select = SPINE_SELECTS[name]
            if spine is not None and spine != select:
                raise ModelError('operands A and B ask for two spine values')
            return 6, select
        if name in SOURCES:
            return SOURCES[name], spine
        if name[0] == 'U':
            return (int(name[1]) - unit) % 4, spine
        raise ModelError('unknown source %r' % name)

    def op(self, tile, unit, cycle, name, a=None, b=None, ra=0, rb=0, wa=None, swap_b=False,
           east=False, west=False, out=False, raw_op=None):
        slot, stage = self._place(cycle)
        if (tile, unit, slot) in self.used:
            raise ModelError('%s: tile %d unit %d slot %d used twice' % (self.name, tile, unit, slot))
        self.used.add((tile, unit, slot))
        table = MUL_OPS if unit == 3 else ALU_OPS
        code = raw_op if raw_op is not None else table[name]
        spine = None
        src_a, spine = self._source(unit, a, spine)
        src_b, spine = self._source(unit, b, spine)
        self.ctx[tile][unit][slot] = unit_word(
            op=code, src_a=src_a, src_b=src_b, spine_sel=spine or 0, rf_ra=ra, rf_rb=rb,
            rf_wa=wa or 0, rf_we=wa is not None, swap_b=swap_b, stage=stage, east=east,
            west=west, spine_out=out)

    def word(self, tile, unit, cycle, word):
        slot, _ = self._place(cycle)
        self.used.add((tile, unit, slot))
        self.ctx[tile][unit][slot] = word

    def _spine_slot(self, cycle):
        slot, stage = self._place(cycle)
        return self.spine[slot], stage

    def pop(self, feed, cycle):
        slot, stage = self._spine_slot(cycle)
        if slot.pops[feed] is not None:
            raise ModelError('%s: two pops of feed %d in one slot' % (self.name, feed))
        slot.pops[feed] = stage

    def cf_read(self, port, entry, cycle):
        slot, stage = self._spine_slot(cycle)
        if slot.reads[port] is not None:
            raise ModelError('%s: read port %d used twice in one slot' % (self.name, port))
        slot.reads[port] = (entry, stage)

    def cf_write(self, port, entry, tile, cycle):
        slot, stage = self._spine_slot(cycle)
        if slot.writes[port] is not None:
            raise ModelError('%s: write port %d used twice in one slot' % (self.name, port))
        slot.writes[port] = (entry, tile, stage)

    def output(self, tile, cycle):
        slot, stage = self._spine_slot(cycle)
        if slot.output is not None:
            raise ModelError('%s: two output writes in one slot' % self.name)
        slot.output = (tile, stage)

    def spine_words(self):
        words = []
        for slot in self.spine:
            words.extend(slot.words())
        return words

    def unit_contexts(self):
        return [[list(self.ctx[t][u]) for u in range(UNITS)] for t in range(TILES)]


# Persistent array state

class TileState:
    def __init__(self, rng=None):
        draw = (lambda: rng.getrandbits(32)) if rng else (lambda: 0)
        self.result = [draw() for _ in range(UNITS)]
        self.rf = [[draw() for _ in range(RF_ENTRIES)] for _ in range(UNITS)]
        self.lane_out = {'east': draw(), 'west': draw()}
        self.lane_in = {'west': draw(), 'east': draw()}
        self.spine_out = draw()

    def copy(self):
        other = TileState()
        other.result = list(self.result)
        other.rf = [list(row) for row in self.rf]
        other.lane_out = dict(self.lane_out)
        other.lane_in = dict(self.lane_in)
        other.spine_out = self.spine_out
        return other


class ArrayState:
    """What survives from one kernel to the next: unit registers and the read ports."""

    def __init__(self, rng=None):
        self.tiles = [TileState(rng) for _ in range(TILES)]
        draw = (lambda: rng.getrandbits(32)) if rng else (lambda: 0)
        self.cf_port = [draw() for _ in range(4)]

    def copy(self):
        other = ArrayState()
        other.tiles = [tile.copy() for tile in self.tiles]
        other.cf_port = list(self.cf_port)
        return other


class KernelResult:
    def __init__(self):
        self.outputs = []
        self.cf = None
        self.collision = False
        self.pop_cycles = [[] for _ in range(FEEDS)]
        self.cycles = 0


def run_kernel(contexts, spine_slots, ii, count, stages, feeds, cf, state, undefined=None,
               empty_pops=False):
    """Run one kernel in unstalled cycles and return its outputs, central file and flags.

    contexts[tile][unit][slot] are context words, spine_slots[slot] SpineSlot objects,
    feeds[f] the list of samples that feeder f delivers (None when disabled), cf the
    central file at START. state is an ArrayState and is updated in place.
    undefined(f, index) gives the value seen on a feed that has no sample, and a pop of
    such a feed is an error unless empty_pops is set."""
    if undefined is None:
        undefined = lambda feed, index: 0xDEAD0000 | feed << 8 | index & 0xFF
    decoded = [[[decode_unit_word(contexts[t][u][s]) for s in range(ii)]
                for u in range(UNITS)] for t in range(TILES)]
    result = KernelResult()
    cf = list(cf)
    cf_history = {}
    pops = [0] * FEEDS
    predicate = [[0] * 3 for _ in range(TILES)]
    spine_valid = [False] * TILES
    in_flight = []           # (done cycle, tile, unit, value, rf entry or None, word)
    cf_pending = []          # (landing cycle, port, entry, value)
    out_pending = []         # (landing cycle, value)
    cf_initial = list(cf)
    iterations = count + stages - 1
    last_issue = iterations * ii
    tiles = state.tiles

    def feed_value(feed):
        samples = feeds[feed]
        if samples is None or pops[feed] >= len(samples):
            return undefined(feed, pops[feed]) & MASK32
        return samples[pops[feed]]

    def valid(stage, k):
        return 0 <= k - stage < count

    for cycle in range(last_issue + 3):
        issuing = cycle < last_issue
        k, t = divmod(cycle, ii)
        base = k % RF_ENTRIES

        # central-file reads
        spine_slot = spine_slots[t] if issuing else None
        if issuing:
            snapshot = cf_history.get(cycle - 3, cf_initial)
            for port, read in enumerate(spine_slot.reads):
                if read is not None and valid(read[1], k):
                    state.cf_port[port] = snapshot[read[0]]
        spine_values = [feed_value(f) for f in range(FEEDS)] + list(state.cf_port) if issuing else None

        # execute
        entering = []        # (tile, unit, value, word)
        alu_writes = []
        for tile_index, tile in enumerate(tiles):
            for unit in range(UNITS):
                if not issuing:
                    continue
                word = decoded[tile_index][unit][t]
                if word['op'] == 0 or not valid(word['stage'], k):
                    continue
                operands = []
                for source, index in ((word['src_a'], word['rf_ra']), (word['src_b'], word['rf_rb'])):
                    if source < 4:
                        operands.append(tile.result[(unit + source) % 4])
                    elif source == 4:
                        operands.append(tile.lane_in['west'])
                    elif source == 5:
                        operands.append(tile.lane_in['east'])
                    elif source == 6:
                        operands.append(spine_values[word['spine_sel']])
                    else:
                        operands.append(tile.rf[unit][(index + base) % RF_ENTRIES])
                a, b = operands
                if word['swap_b']:
                    b = swap(b)
                rf_entry = (word['rf_wa'] + base) % RF_ENTRIES if word['rf_we'] else None
                if unit == 3:
                    value = mul(word['op'], a, b)
                    if value is not None:
                        in_flight.append((cycle + 2, tile_index, unit, value, rf_entry, word))
                    continue
                first = k - word['stage'] == 0
                done = alu(word['op'], a, b, predicate[tile_index][unit], first)
                if done is None:
                    continue
                value, new_predicate = done
                alu_writes.append((tile_index, unit, value, rf_entry, new_predicate))
                entering.append((tile_index, unit, value, word))

        # end of cycle: lane inputs take the old lane outputs
        new_lane_in = []
        for tile_index in range(TILES):
            west_tile, west_lane = WEST_IN_FROM[tile_index]
            east_tile, east_lane = EAST_IN_FROM[tile_index]
            new_lane_in.append((tiles[west_tile].lane_out[west_lane],
                                tiles[east_tile].lane_out[east_lane]))
        for tile_index, (west, east) in enumerate(new_lane_in):
            tiles[tile_index].lane_in['west'] = west
            tiles[tile_index].lane_in['east'] = east

        for tile_index, unit, value, rf_entry, new_predicate in alu_writes:
            tiles[tile_index].result[unit] = value
            if rf_entry is not None:
                tiles[tile_index].rf[unit][rf_entry] = value
            predicate[tile_index][unit] = new_predicate
        remaining = []
        for item in in_flight:
            done_cycle, tile_index, unit, value, rf_entry, word = item
            if done_cycle != cycle:
                remaining.append(item)
                continue
            tiles[tile_index].result[unit] = value
            if rf_entry is not None:
                tiles[tile_index].rf[unit][rf_entry] = value
            entering.append((tile_index, unit, value, word))
        in_flight = remaining

        # lane and spine-out registers: lowest-numbered driving unit wins
        loaded = [False] * TILES
        for field, lane in (('east', 'east'), ('west', 'west'), ('spine_out', None)):
            taken = set()
            for tile_index, unit, value, word in sorted(entering, key=lambda e: (e[0], e[1])):
                if not word[field] or tile_index in taken:
                    continue
                taken.add(tile_index)
                if lane:
                    tiles[tile_index].lane_out[lane] = value
                else:
                    tiles[tile_index].spine_out = value
                    loaded[tile_index] = True
        spine_valid = loaded

        # spine actions of this slot
        if issuing:
            for feed, stage in enumerate(spine_slot.pops):
                if stage is not None and valid(stage, k):
                    if (feeds[feed] is None or pops[feed] >= len(feeds[feed])) and not empty_pops:
                        raise ModelError('pop of feed %d with no sample left (cycle %d)' % (feed, cycle))
                    result.pop_cycles[feed].append(cycle)
                    pops[feed] += 1
            made = {}
            for port, write in enumerate(spine_slot.writes):
                if write is None:
                    continue
                entry, source, stage = write
                made.setdefault(entry, []).append(valid(stage, k) and spine_valid[source])
                if valid(stage, k) and spine_valid[source]:
                    cf_pending.append((cycle + 2, port, entry, tiles[source].spine_out))
            for entry, writes in made.items():
                # whether ports that are enabled but not made collide is left open
                if len(writes) > 1 and not all(writes):
                    raise ModelError('ports on entry %d in cycle %d with a write not made'
                                     % (entry, cycle))
            if spine_slot.output is not None and valid(spine_slot.output[1], k):
                source = spine_slot.output[0]
                if spine_valid[source]:
                    out_pending.append((cycle + 2, tiles[source].spine_out))

        # writes landing at this edge
        landing = [w for w in cf_pending if w[0] == cycle]
        cf_pending = [w for w in cf_pending if w[0] != cycle]
        entries = {}
        for _, port, entry, value in sorted(landing, key=lambda w: w[1]):
            if entry in entries:
                result.collision = True
            entries[entry] = value
        for entry, value in entries.items():
            cf[entry] = value
        for landing_cycle, value in out_pending:
            if landing_cycle == cycle:
                result.outputs.append(value)
        out_pending = [w for w in out_pending if w[0] != cycle]
        cf_history[cycle] = list(cf)

    result.cf = cf
    result.cycles = last_issue
    result.pops = pops
    return result


# Feeders and the input writer

class FeedConfig:
    def __init__(self, enable=0, block=0, count=0, base=0, stride=0, wrap=0):
        self.enable = enable
        self.block = block
        self.count = count
        self.base = base
        self.stride = stride
        self.wrap = wrap

    @classmethod
    def from_registers(cls, ctrl, count, address):
        return cls(enable=ctrl & 1, block=(ctrl >> 8) & 0xFF, count=count & 0xFFFF,
                   base=address & 0xFF, stride=(address >> 8) & 0xFF, wrap=(address >> 16) & 0x1FF)

    def registers(self):
        return ((self.enable & 1) | (self.block << 8), self.count,
                self.base | self.stride << 8 | self.wrap << 16)

    @property
    def table(self):
        return self.wrap > 0

    def input_words(self):
        """Words that the host sends for this feeder."""
        if not self.enable:
            return 0
        if self.table:
            return self.block
        return (self.count + 1) // 2


def word_samples(words):
    samples = []
    for word in words:
        samples.append(word & MASK32)
        samples.append((word >> 32) & MASK32)
    return samples


def feeder_samples(config, words):
    """Samples that feeder delivers, from the words the host sent for it."""
    if not config.enable:
        return None
    if not 1 <= config.block <= 128:
        raise ModelError('BLOCK out of range')
    table = word_samples(words)
    if config.table:
        samples = []
        for j in range(config.count):
            index = config.base + (j * config.stride) % config.wrap
            if index >= 2 * config.block:
                raise ModelError('table index %d outside the written block' % index)
            samples.append(table[index])
        return samples
    return table[:config.count]


def pop_positions(spine_slots, ii, count, stages):
    """The feeds popped at each kernel position (k, t), in order."""
    positions = []
    for k in range(count + stages - 1):
        for t in range(ii):
            positions.append([stage is not None and 0 <= k - stage < count
                              for stage in spine_slots[t].pops])
    return positions


def writer_blocks(configs, positions):
    """Blocks of the input stream in the input writer's order: (feeder, first word, words).

    Table-mode blocks come first, in feeder order. A stream block that starts at sample
    m is due at the first position before which its FIFO has had m - 2 pops or more.
    Past the last position the count goes on as if every FIFO were popped once at each
    further position. Stream blocks go in order of due position, then feeder, then
    their own order."""
    blocks = []
    for feed, config in enumerate(configs):
        if config.enable and config.table:
            blocks.append((feed, 0, config.block))
    pending = []
    for feed, config in enumerate(configs):
        if not config.enable or config.table:
            continue
        total = config.input_words()
        pending.append([(feed, first, min(config.block, total - first))
                        for first in range(0, total, config.block)])
    due = []
    popped = [0] * FEEDS
    index = 0
    while any(pending):
        for queue in pending:
            while queue and 2 * queue[0][1] - 2 <= popped[queue[0][0]]:
                due.append((index, queue[0][0], queue[0][1], queue.pop(0)))
        pops = positions[index] if index < len(positions) else [True] * FEEDS
        for feed, popped_here in enumerate(pops):
            popped[feed] += popped_here
        index += 1
    return blocks + [block for *_, block in sorted(due)]


def input_stream(configs, words, positions):
    """The host's input words in writer order; words[f] are feeder f's words."""
    stream = []
    for feed, first, size in writer_blocks(configs, positions):
        stream.extend(words[feed][first:first + size])
    return stream


def pack_outputs(results):
    words = []
    for index in range(0, len(results), 2):
        low = results[index]
        high = results[index + 1] if index + 1 < len(results) else 0
        words.append(low | high << 32)
    return words


# Register map

CTRL, STATUS, II, COUNT, STAGES = 0x000, 0x001, 0x002, 0x003, 0x004
LOAD_ROW, LOAD_SLOT, LOAD_WORDS, LOAD_MASK = 0x008, 0x009, 0x00A, 0x00B
START, LOAD, CLEAR = 1, 2, 4
RUNNING, LOADING, DONE = 0x001, 0x002, 0x004
BUSY_WRITE, BAD_COMMAND, CF_COLLISION = 0x100, 0x200, 0x400
STATUS_MASK = 0x707


def FEED_CTRL(feed):
    return 0x020 + 4 * feed


def FEED_COUNT(feed):
    return 0x021 + 4 * feed


def FEED_ADDR(feed):
    return 0x022 + 4 * feed


def CF(entry):
    return 0x100 + entry


def SPINE(slot, word):
    return 0x400 + 4 * slot + word


def IMAGE(row, half):
    return 0x800 + 2 * row + half


SPINE_END = SPINE(CTX_DEPTH, 0)


PLAIN_FIELDS = {II: 0x1F, COUNT: 0xFFFF, STAGES: 0xF, LOAD_ROW: 0xFF, LOAD_SLOT: 0x1F,
                LOAD_WORDS: 0x3FF, LOAD_MASK: 0xFFFFFFFF}
for _feed in range(FEEDS):
    PLAIN_FIELDS[FEED_CTRL(_feed)] = 0xFF01
    PLAIN_FIELDS[FEED_COUNT(_feed)] = 0xFFFF
    PLAIN_FIELDS[FEED_ADDR(_feed)] = 0x1FFFFFF
LOAD_REGISTERS = (LOAD_ROW, LOAD_SLOT, LOAD_WORDS, LOAD_MASK)


def field_mask(address):
    if address in PLAIN_FIELDS:
        return PLAIN_FIELDS[address]
    if address == STATUS:
        return STATUS_MASK
    if 0x400 <= address < SPINE_END:
        return SPINE_WORD_MASKS[address & 3]
    return MASK32


class Device:
    """The registers, central file, image and contexts as the host sees them.

    A START runs the whole kernel at once. The result is applied by finish(), which the
    script calls where it polls DONE, so reads in between must come from a run whose
    input is held back (held = True)."""

    def __init__(self, seed=1):
        self.rng = random.Random(seed)
        self.plain = {address: 0 for address in PLAIN_FIELDS}
        self.status = 0
        self.cf = [0] * CF_ENTRIES
        self.spine = [0] * (4 * CTX_DEPTH)
        self.image = [None] * 256
        self.holding = None
        self.contexts = [[[None] * CTX_DEPTH for _ in range(UNITS)] for _ in range(TILES)]
        self.array = ArrayState(self.rng)
        self.input_words = [[] for _ in range(FEEDS)]
        self.pending = None
        self.held = False
        self.load_settled = True
        self.kernels = 0
        # False lets a kernel pop a stream more or fewer times than FEED_COUNT: pops past
        # the samples read undefined values, and words that the kernel does not need
        # may be left untaken at its end
        self.exact_feeds = True

    # status helpers
    @property
    def running(self):
        return bool(self.status & RUNNING)

    def _deterministic(self, what):
        if self.running and not self.held:
            raise ModelError('%s while a kernel may or may not have ended' % what)

    def feed_configs(self):
        return [FeedConfig.from_registers(self.plain[FEED_CTRL(f)], self.plain[FEED_COUNT(f)],
                                          self.plain[FEED_ADDR(f)]) for f in range(FEEDS)]

    # register port
    def write(self, address, data):
        data &= MASK32
        if address == CTRL:
            self._control(data)
            return
        if address == STATUS:
            return
        if address in PLAIN_FIELDS or 0x100 <= address < 0x110 or 0x400 <= address < SPINE_END:
            if address in LOAD_REGISTERS:
                self.plain[address] = data & PLAIN_FIELDS[address]
                return
            if self.running:
                self._deterministic('a refused write')
                self.status |= BUSY_WRITE
                return
            if address in PLAIN_FIELDS:
                self.plain[address] = data & PLAIN_FIELDS[address]
            elif address < 0x110:
                self.cf[address - 0x100] = data
            else:
                self.spine[address - 0x400] = data & SPINE_WORD_MASKS[address & 3]
            return
        if 0x800 <= address < 0xA00:
            if not self.load_settled:
                raise ModelError('image write while a load may still run')
            if self.status & LOADING:
                self.status |= BUSY_WRITE
                return
            row, half = (address - 0x800) >> 1, address & 1
            if half == 0:
                self.holding = data
            else:
                if self.holding is None:
                    raise ModelError('image row written with an unknown holding register')
                self.image[row] = self.holding | data << 32

    def read(self, address):
        """Returns (value, mask of the bits that the specification fixes)."""
        if address == STATUS:
            self._deterministic('a STATUS read')
            mask = STATUS_MASK if self.load_settled else STATUS_MASK & ~LOADING
            return self.status, mask
        if address in PLAIN_FIELDS:
            return self.plain[address], PLAIN_FIELDS[address]
        if 0x100 <= address < 0x110:
            self._deterministic('a central-file read')
            return self.cf[address - 0x100], MASK32
        if 0x400 <= address < SPINE_END:
            return self.spine[address - 0x400], SPINE_WORD_MASKS[address & 3]
        if 0x800 <= address < 0xA00:
            if not self.load_settled:
                raise ModelError('image read while a load may still run')
            if self.status & LOADING:
                return 0, MASK32
            row, half = (address - 0x800) >> 1, address & 1
            if self.image[row] is None:
                raise ModelError('read of an image row never written')
            return (self.image[row] >> (32 * half)) & MASK32, MASK32
        return 0, MASK32

    def _control(self, data):
        if data & CLEAR:
            self._deterministic('CLEAR')
            self.status &= ~(DONE | BUSY_WRITE | BAD_COMMAND | CF_COLLISION)
        if data & START:
            self._start()
        if data & LOAD:
            if data & START:
                self.status |= BAD_COMMAND
            else:
                self._load()

    def _load(self):
        if not self.load_settled:
            raise ModelError('LOAD while a load may still run')
        slot, words = self.plain[LOAD_SLOT], self.plain[LOAD_WORDS]
        if self.running or self.status & LOADING or not 1 <= words <= CTX_DEPTH - slot:
            self.status |= BAD_COMMAND
            return
        for j in range(words):
            row = (self.plain[LOAD_ROW] + j // 2) % 256
            for bit in range(32):
                if not self.plain[LOAD_MASK] >> bit & 1:
                    continue
                if self.image[row] is None:
                    raise ModelError('LOAD of an image row never written')
                self.contexts[bit // 4][bit % 4][slot + j] = (self.image[row] >> (32 * (j % 2))) & MASK32
        self.status |= LOADING
        self.load_settled = False

    def settle_load(self):
        """The script has polled LOADING low."""
        self.status &= ~LOADING
        self.load_settled = True

    def _start(self):
        if not self.load_settled:
            raise ModelError('START while a load may still run')
        ii, count, stages = self.plain[II], self.plain[COUNT], self.plain[STAGES]
        if self.running or self.status & LOADING or not 1 <= ii <= CTX_DEPTH or count < 1 \
                or not 1 <= stages <= 8:
            self.status |= BAD_COMMAND
            return
        for tile in range(TILES):
            for unit in range(UNITS):
                if None in self.contexts[tile][unit][:ii]:
                    raise ModelError('START with the context of tile %d unit %d unknown' % (tile, unit))
        self.status = (self.status | RUNNING) & ~DONE
        configs = self.feed_configs()
        feeds = [feeder_samples(config, self.input_words[f]) for f, config in enumerate(configs)]
        for f, config in enumerate(configs):
            if config.enable and len(self.input_words[f]) != config.input_words():
                raise ModelError('feeder %d needs %d input words' % (f, config.input_words()))
        spine_slots = [SpineSlot.from_words(self.spine[4 * s:4 * s + 4]) for s in range(CTX_DEPTH)]
        contexts = [[self.contexts[t][u] for u in range(UNITS)] for t in range(TILES)]
        args = (contexts, spine_slots, ii, count, stages)
        result = run_kernel(*args, feeds, self.cf, self.array, empty_pops=not self.exact_feeds)

        # the kernel must not see state that it did not make itself
        for _ in range(2):
            rng = random.Random(self.rng.getrandbits(32))
            noise = {}
            scrambled = run_kernel(*args, feeds, self.cf, ArrayState(rng),
                                   lambda f, i: noise.setdefault((f, i), rng.getrandbits(32)),
                                   not self.exact_feeds)
            if (scrambled.outputs, scrambled.cf, scrambled.collision) != \
                    (result.outputs, result.cf, result.collision):
                raise ModelError('kernel %d depends on state from before its start' % self.kernels)

        for f, config in enumerate(configs):
            exact = self.exact_feeds and config.enable and not config.table
            if exact and result.pops[f] != config.count:
                raise ModelError('feeder %d delivers %d samples but the kernel pops %d'
                                 % (f, config.count, result.pops[f]))
        self.pending = result
        self.pending_stream = input_stream(configs, self.input_words,
                                           pop_positions(spine_slots, ii, count, stages))
        self.pending_words = pack_outputs(result.outputs)
        self.kernels += 1

    def finish(self):
        """The kernel has ended: the script has polled DONE."""
        result = self.pending
        self.cf = list(result.cf)
        self.status = (self.status & ~RUNNING) | DONE
        if result.collision:
            self.status |= CF_COLLISION
        self.pending = None
        self.held = False

    def core_reset(self):
        self.plain = {address: 0 for address in PLAIN_FIELDS}
        self.status = 0
        self.cf = [0] * CF_ENTRIES
        self.spine = [0] * (4 * CTX_DEPTH)
        self.holding = None
        self.contexts = [[[None] * CTX_DEPTH for _ in range(UNITS)] for _ in range(TILES)]
        self.array = ArrayState(self.rng)
        self.pending = None
        self.held = False
        self.load_settled = True
