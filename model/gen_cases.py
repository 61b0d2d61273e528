#!/usr/bin/env python3
"""Writes the testbench programs in tests/cases/, one per run."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nfa_model as nm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# a program line is one word for $readmemh: bits 7:0 the operation, 15:8
# flags, 47:16 argument A and 127:48 argument B. Beats and expected records
# are packed tighter, as beat_word and expect_word show.
OP_HEADER = 0xA5
OP_WRITE = 0x01
OP_READ = 0x02
OP_BEAT = 0x03
OP_EXPECT = 0x04
OP_WAIT = 0x05
OP_DRAIN = 0x06
OP_RECORDS = 0x07
OP_READY = 0x08
OP_ACTION = 0x09
OP_VALID = 0x0A
OP_LOOP = 0x0B
OP_ENDLOOP = 0x0C
OP_END = 0xFF

# access outcomes
APB_OK = 0
APB_ERROR = 1
APB_ALTERNATIVE = 4

# expect flags
EXPECT_CUT = 0x08
EXPECT_STATE_RUN = 0x10

# m_axis_tready modes
READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_PULSE = 3

# actions
ACTION_WAIT_BYTES = 1
ACTION_WINDOW_START = 2
ACTION_WINDOW_STOP = 3
ACTION_CUT = 4
ACTION_HOLD = 5
ACTION_QUEUE_DEPTH = 6
ACTION_APB_PERIOD = 7
ACTION_FIRST_HOLD = 8
ACTION_CORE_RESET = 16
ACTION_CORE_RELEASE = 17
ACTION_CORE_RESET_APB = 18
ACTION_APB_RESET = 19
ACTION_CLOCK_STOP = 20
ACTION_STOPPED_RESET = 21
ACTION_CLOCK_START = 22
ACTION_STOPPED_TRANSFER = 23
ACTION_APB_PULSE = 24
ACTION_RUNNING_RESET = 25

STOP_CORE = 1
STOP_APB = 2

WINDOW_WORKLOAD = 0
WINDOW_SINGLE_REPORTER = 1
WINDOW_SHARED_REPORTERS = 2
WINDOW_DISTURBED_REPORTER = 3

CUT_NO_FLOOR = 0xFFFF

# apb_clk period of the runs that are mostly configuration traffic. The
# crossing is a four-phase handshake through two-flop synchronizers, so its
# function does not depend on the ratio of the clocks, and 2.5 ns makes a
# transfer about 23 core cycles instead of 57.
FAST_APB_PS = 2500

# every alphabet holds 'a' and its complement, so that each bit of a tile's
# byte takes both values.
NOT_A = b"\x9e"
# 'a' and 'a' with each bit flipped, so that a stuck address bit of any tile
# folds two written columns onto one
WORKLOAD_ALPHABET = bytes([0x61] + [0x61 ^ (1 << bit) for bit in range(8)])
ELEMENT_ALPHABET = b"abc" + NOT_A
TINY_ALPHABET = b"abc" + NOT_A


def keep_mask(count):
    return (1 << count) - 1


def beat_word(stream, last, keep, data, times=1):
    return OP_BEAT | (stream << 8) | (last << 9) | (keep << 16) | (data << 24) | ((times - 1) << 88)


def expect_word(beat, count, flags, state_step=1):
    """Flags 2:0 tile, 5 stream; 22:16 state, 39:24 count, 87:40 offset, 94:88 state step."""
    fields = nm.split_beat(beat)
    if count >= 1 << 16:
        raise AssertionError("run too long")
    flags |= fields["tile"] | (fields["stream"] << 5)
    return (OP_EXPECT | (flags << 8) | (fields["state"] << 16) | (count << 24) | (fields["offset"] << 40)
            | (state_step << 88))


class Program:
    """A run's operations, with the cluster model following them in order."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = nm.Cluster()
        self.lines = []
        self.in_loop = False

    def emit(self, op, flags=0, a=0, b=0):
        self.lines.append(op | (flags << 8) | ((a & 0xFFFFFFFF) << 16) | (b << 48))

    # APB
    def write(self, address, data, expect=None):
        outcome = self.model.apb_write(address, data)
        flags = APB_OK if outcome else APB_ERROR
        if expect is not None and outcome != expect:
            raise AssertionError("%s: write 0x%05x gives %s" % (self.name, address, outcome))
        self.emit(OP_WRITE, flags, data, address)
        return outcome

    def read(self, address, expect=None):
        ok, data = self.model.apb_read(address)
        flags = APB_OK if ok else APB_ERROR
        if expect is not None and ok != expect:
            raise AssertionError("%s: read 0x%05x gives %s" % (self.name, address, ok))
        self.emit(OP_READ, flags, data, address)
        return data

    def read_either(self, address, first, second):
        """Read that may return either of two values, both without error."""
        self.emit(OP_READ, APB_ALTERNATIVE, first, address | (second << 32))

    def ctrl(self, tile, enable, stream):
        return self.write(nm.CTRL_BASE + 4 * tile, enable | (stream << 1))

    def configure(self, tile, config, symbols, every_word=False, extra_words=(), skip_match=False):
        """Write the words that decide the tile on these symbols, then their match columns."""
        if every_word:
            words = [w for w in range(0x80) if nm.word_bits(w) is not None]
        else:
            words = sorted(nm.required_words(config, set(symbols)) | set(extra_words))
        for word in words:
            self.write(nm.tile_address(tile, word), config.words[word], expect=True)
        if skip_match:
            return
        for symbol in sorted(set(symbols)):
            for bank in range(2):
                column = config.match[bank][symbol] or 0
                for half in range(2):
                    address = nm.tile_address(tile, nm.match_word(bank, symbol, half))
                    self.write(address, (column >> (32 * half)) & 0xFFFFFFFF, expect=True)

    def enable(self, tile, stream):
        if self.model.stream_of[tile] != stream:
            self.ctrl(tile, 0, stream)
        self.ctrl(tile, 1, stream)

    # streams
    def beats(self, stream, payload, last=True, counts=None, cut_tiles=()):
        """Send payload as beats. counts gives the bytes of each beat (0 to 8).

        Records of cut_tiles may stop early, because the bench disables or
        resets those tiles during the flow.
        """
        self.records()
        payload = bytes(payload)
        if counts is None:
            counts = []
            remaining = len(payload)
            while remaining > 0:
                counts.append(min(8, remaining))
                remaining -= counts[-1]
        if sum(counts) != len(payload):
            raise AssertionError("beat counts do not cover the payload")
        position = 0
        for index, count in enumerate(counts):
            chunk = payload[position:position + count]
            position += count
            data = int.from_bytes(chunk, "little")
            # bytes that tkeep leaves out carry noise
            for lane in range(count, 8):
                data |= self.rng.randrange(256) << (8 * lane)
            tlast = 1 if (last and index == len(counts) - 1) else 0
            self.model.beat(stream, data, keep_mask(count), tlast)
            self.lines.append(beat_word(stream, tlast, keep_mask(count), data))
        self.records(cut_tiles)

    def empty_last(self, stream):
        """A beat with no byte that ends the flow."""
        data = self.rng.getrandbits(64)
        self.model.beat(stream, data, 0, 1)
        self.lines.append(beat_word(stream, 1, 0, data))

    def repeat_beat(self, stream, payload, times):
        """One full beat sent several times, with no record expected."""
        data = int.from_bytes(bytes(payload), "little")
        for _ in range(times):
            self.model.beat(stream, data, 0xFF, 0)
        if any(self.model.records):
            raise AssertionError("repeated beats must not report")
        self.lines.append(beat_word(stream, 0, 0xFF, data, times))

    def records(self, cut_tiles=()):
        for tile, records in enumerate(self.model.take_records()):
            self.expect_list(tile, records, tile in cut_tiles)

    def expect_list(self, tile, records, cut=False):
        index = 0
        while index < len(records):
            head = records[index]
            run, mode, state_step = 1, 0, 1
            if index + 1 < len(records):
                step = records[index + 1] - head
                if step == 1:
                    mode = 0
                elif step > 0 and step % (1 << 52) == 0 and step >> 52 < 1 << 7:
                    mode = EXPECT_STATE_RUN
                    state_step = step >> 52
                else:
                    step = None
                if step:
                    while index + run < len(records) and records[index + run] - records[index + run - 1] == step:
                        run += 1
            self.lines.append(expect_word(head, run, mode | (EXPECT_CUT if cut else 0), state_step))
            index += run

    # waits and bench controls
    def wait(self, cycles):
        self.emit(OP_WAIT, 0, cycles)

    def drain(self, cycles=64, timeout=100000):
        self.emit(OP_DRAIN, 0, cycles, timeout)

    def wait_records(self, timeout=100000):
        self.emit(OP_RECORDS, 0, timeout)

    def settle(self):
        """Every queued beat taken, every record out, pipelines empty."""
        self.drain(0)
        self.wait_records()
        self.wait(32)

    def ready(self, mode, percent=100, burst=1):
        self.emit(OP_READY, mode, percent | (burst << 8))

    def valid(self, stream, percent):
        self.emit(OP_VALID, stream, percent)

    def action(self, ident, a=0, b=0):
        self.emit(OP_ACTION, ident, a, b)

    def wait_bytes(self, stream, count, timeout=100000):
        self.action(ACTION_WAIT_BYTES, count, stream | (timeout << 8))

    def loop(self, times, body):
        """Repeat body; its flows must be whole, so every pass gives the same records."""
        start = list(self.model.offset)
        self.emit(OP_LOOP, 0, times, 0)
        marker = len(self.lines) - 1
        body()
        stride = [(self.model.offset[s] - start[s]) & nm.OFFSET_MASK for s in range(2)]
        self.lines[marker] |= (stride[0] | (stride[1] << 32)) << 48
        self.emit(OP_ENDLOOP)
        for s in range(2):
            self.model.offset[s] = (self.model.offset[s] + (times - 1) * stride[s]) & nm.OFFSET_MASK

    def save(self):
        body = self.lines + [OP_END]
        header = OP_HEADER | (len(body) + 1) << 16
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py, do not edit\n")
            for value in [header] + body:
                handle.write("%x\n" % value)
        return path


# rule building

class Rules:
    """A tile configuration assembled from patterns and elements."""

    def __init__(self, rng, alphabet):
        self.rng = rng
        self.alphabet = bytes(alphabet)
        self.config = nm.TileConfig()
        for line in range(nm.GLOBALS):
            self.config.set_select(line, rng.randrange(nm.SOURCE_NONE, 256))
        for state in range(nm.STATES):
            self.config.set_match(state, set())
        self.patterns = []

    def pattern(self, first_state, classes, start=nm.START_ALL, report=True, loops=()):
        """States first_state onward, one per class, chained inside one row."""
        if first_state % 16 + len(classes) > 16:
            raise AssertionError("pattern crosses a row")
        states = list(range(first_state, first_state + len(classes)))
        for index, state in enumerate(states):
            self.config.set_match(state, set(classes[index]))
            mask = 0
            if index > 0:
                mask |= 1 << (states[index - 1] % 16)
            if index in loops:
                mask |= 1 << (state % 16)
            self.config.set_row_mask(state, mask)
        self.config.set_start(states[0], start)
        if report:
            self.config.set_report(states[-1])
        self.patterns.append((states, classes))
        return states

    def fill_row(self, row_base):
        """States of the row not yet used: never started or enabled, yet matching and reporting."""
        used = {state for states, _ in self.patterns for state in states}
        for state in range(row_base, row_base + 16):
            if state not in used:
                self.pattern(state, [self.alphabet], start=nm.START_NONE)

    def link(self, line, source, target):
        self.config.set_select(line, source)
        self.config.set_global_mask(target, self.config.global_mask(target) | (1 << line))

    def random_classes(self, length, widest=2):
        return [bytes(self.rng.sample(self.alphabet, self.rng.randint(1, widest))) for _ in range(length)]

    def instance(self, pattern_index):
        states, classes = self.patterns[pattern_index]
        return bytes(self.rng.choice(c) for c in classes)


def background(rng, alphabet, length):
    return bytes(rng.choice(alphabet) for _ in range(length))


def random_counts(rng, length, allow_empty=True):
    """Beat sizes with tkeep patterns that are contiguous from byte 0."""
    counts = []
    remaining = length
    while remaining > 0:
        roll = rng.random()
        if roll < 0.6:
            count = 8
        elif roll < 0.7 and allow_empty:
            count = 0
        else:
            count = rng.randint(1, 7)
        count = min(count, remaining)
        counts.append(count)
        remaining -= count
    return counts


# workload

def workload_rules(rng, tile):
    rules = Rules(rng, WORKLOAD_ALPHABET)
    a, b, c, d, e = (bytes([x]) for x in WORKLOAD_ALPHABET[:5])
    row = 16 * (tile % 7)
    for half in range(2):
        length = rng.randint(5, 8)
        rules.pattern(row + 8 * half, rules.random_classes(length), loops=(rng.randrange(1, length),))
    # boolean of two busy states, then a rare triple
    rules.pattern(112, [a + b], report=False)
    rules.pattern(113, [b + c], report=False)
    rules.config.set_boolean(0, 0b11, use_or=0)
    rules.pattern(116, [d, c, c])
    rules.link(6, nm.SOURCE_BOOLEAN + 0, 116)
    # latched counter of one symbol with clear on another, then a rare triple
    rules.pattern(120, [a], report=False)
    rules.pattern(121, [b], report=False)
    rules.config.set_counter(0, 3, enable=1, latch=1)
    rules.pattern(122, [c, e, c])
    rules.link(7, nm.SOURCE_COUNTER + 0, 122)
    rules.fill_row(row)
    return rules


def workload_traffic(rng, rules_list, length):
    """Background with an instance of some tile's pattern every few hundred bytes."""
    data = bytearray()
    while len(data) < length:
        data += background(rng, WORKLOAD_ALPHABET, rng.randint(100, 300))
        rules = rng.choice(rules_list)
        data += rules.instance(rng.randrange(2))
    return bytes(data[:length])


def build_workload():
    p = Program("workload", 1)
    rules = [workload_rules(p.rng, t) for t in range(nm.TILES)]
    for tile in range(nm.TILES):
        p.configure(tile, rules[tile].config, WORKLOAD_ALPHABET)
    for tile in range(nm.TILES):
        p.enable(tile, tile // 4)

    # both streams with full beats, flows of 512 bytes
    length = 3072
    flow = 512
    traffic = [workload_traffic(p.rng, rules[4 * s:4 * s + 4], length) for s in range(2)]
    for start in range(0, length, flow):
        for s in range(2):
            p.beats(s, traffic[s][start:start + flow], last=True)

    p.wait_bytes(0, 512)
    p.wait_bytes(1, 512)
    p.action(ACTION_WINDOW_START)
    p.wait_bytes(0, length - 128)
    p.wait_bytes(1, length - 128)
    p.action(ACTION_WINDOW_STOP, WINDOW_WORKLOAD)
    p.settle()
    return p


# elements

def element_rules(rng, tile):
    """Every counter and boolean of the tile, seen through listeners on the global lines."""
    rules = Rules(rng, ELEMENT_ALPHABET)
    c = rules.config
    every = ELEMENT_ALPHABET
    row = element_row(tile)

    # one listener a line, those of lines 4 to 7 on fewer symbols
    for line in range(nm.GLOBALS):
        symbols = every if line < 4 else every[line % 4:line % 4 + 2]
        rules.pattern(row + line, [symbols], start=nm.START_NONE)
        c.set_global_mask(row + line, 1 << line)

    # a source on 'b' in every other row, for the sweep of the global lines
    for group in range(7):
        if 16 * group != row:
            rules.pattern(16 * group + 14, [b"b"], report=False)
    rules.pattern(row + 8, [every], start=nm.START_FIRST)
    rules.pattern(row + 9, [b"a", b"b", b"c"], loops=(1,))
    rules.pattern(row + 12, [b"bc"], start=nm.START_NONE)
    c.set_row_mask(row + 12, 1 << 9)
    rules.fill_row(row)

    # boolean inputs
    inputs = [b"a", b"ab", b"bc", b"c", NOT_A, b"a" + NOT_A, b"b" + NOT_A]
    for index, symbols in enumerate(inputs):
        rules.pattern(112 + index, [symbols], report=index in (3, 6))
    rules.pattern(119, [every], start=nm.START_FIRST, report=False)

    # counter inputs, with count and clear sharing 'c' on counter 2
    for k, (count, clear) in enumerate(((b"c", NOT_A), (b"a", b"b"), (b"abc", b"c" + NOT_A), (b"b", b"a"))):
        rules.pattern(120 + 2 * k, [count], report=False)
        rules.pattern(121 + 2 * k, [clear], report=False)
        enable = 0 if (tile >= 4 and k == tile % 4) else 1
        c.set_counter(k, (2, 3, 1, 4)[(k + tile) % 4], enable=enable, latch=(k + tile) % 2)
    for j in range(nm.BOOLEANS):
        mask = sum(1 << i for i in rng.sample(range(16), rng.randint(2, 4)))
        if j >= 4 and j % 4 == tile % 4:
            mask = 0
        c.set_boolean(j, mask, use_or=(j + tile) % 2, invert=((j + tile) // 2) % 2)
    return rules


def element_row(tile):
    return 16 * ((tile + 3) % 7)


def element_source(tile, group):
    """A state of the group that becomes active on 'b'."""
    if group == 7:
        return 113
    if 16 * group == element_row(tile):
        return element_row(tile) + 10
    return 16 * group + 14


def element_selects(tile, phase):
    """Counters and half the booleans, then the other booleans and states, then sweeps over the groups."""
    row = element_row(tile)
    half = nm.SOURCE_BOOLEAN + 4 * ((tile + phase) % 2)
    if phase == 0:
        return [nm.SOURCE_COUNTER + k for k in range(4)] + [half + j for j in range(4)]
    if phase == 1:
        idle = 16 * ((row // 16 + 3) % 7) + 5
        return [half + j for j in range(4)] + [row + 9 + 2 * (tile % 2), 116, idle, nm.SOURCE_NONE + tile]
    return [element_source(tile, (line + tile + 3 * phase) % 8) for line in range(nm.GLOBALS)]


def build_elements():
    p = Program("elements", 2)
    p.action(ACTION_APB_PERIOD, FAST_APB_PS)
    rules = [element_rules(p.rng, t) for t in range(nm.TILES)]
    x = NOT_A
    fixed = [b"ccc", b"cccccc", b"cc" + x + b"cc", b"c" + x + b"ccc" + x + b"ccc", b"abcabcab", b"aabbcc", b"cacbcc",
             b"bbbb" + x]
    for phase in range(4):
        for tile in range(nm.TILES):
            if phase:
                p.ctrl(tile, 0, p.model.stream_of[tile])
            for line, source in enumerate(element_selects(tile, phase)):
                rules[tile].config.set_select(line, source)
            if phase == 0:
                elements = list(range(nm.WORD_COUNTER, nm.WORD_COUNTER + 4)) + list(range(nm.WORD_BOOLEAN, 0x80))
                p.configure(tile, rules[tile].config, ELEMENT_ALPHABET, extra_words=elements)
            elif phase == 1:
                # the counters change between pulse and latch, the booleans between AND and OR
                for k in range(nm.COUNTERS):
                    word = nm.WORD_COUNTER + k
                    p.write(nm.tile_address(tile, word), rules[tile].config.words[word] ^ (1 << 17))
                for j in range(nm.BOOLEANS):
                    word = nm.WORD_BOOLEAN + j
                    mask = rules[tile].config.words[word] & 0xFFFF or 0x0101 << (j % 8)
                    p.write(nm.tile_address(tile, word), (rules[tile].config.words[word] ^ 0x10000) & ~0xFFFF | mask)
            if phase:
                p.write(nm.tile_address(tile, nm.WORD_SELECT), rules[tile].config.words[nm.WORD_SELECT])
                p.write(nm.tile_address(tile, nm.WORD_SELECT + 1), rules[tile].config.words[nm.WORD_SELECT + 1])
            p.enable(tile, (tile + phase) % 2)
        if phase >= 2:
            for s in range(2):
                p.beats(s, b"abccb" + NOT_A + b"bab")
            p.settle()
            continue
        for index, text in enumerate(fixed):
            p.beats(index % 2, text)
            p.beats((index + 1) % 2, text, counts=random_counts(p.rng, len(text), allow_empty=False))
        for _ in range(2):
            for s in range(2):
                text = background(p.rng, ELEMENT_ALPHABET, p.rng.randint(8, 40))
                p.beats(s, text, counts=random_counts(p.rng, len(text)))
        p.settle()

    count_far(p)
    sweep_tiles(p)
    return p


# counters to targets above 15

# each counter counts every byte of a flow of FAR_SYMBOL, first to one target
# of its pair and then to the other, whose bits are the complement
FAR_SYMBOL = 0x7A
FAR_TARGETS = ((0xFFF, 0x000), (0xAAA, 0x555), (0xCCC, 0x333), (0xF0F, 0x0F0))


def count_far(p):
    """Every counter of every tile, in pulse mode, seen by the listener of its line."""
    for half in range(2):
        for tile in range(nm.TILES):
            stream = p.model.stream_of[tile]
            p.ctrl(tile, 0, stream)
            if half == 0:
                row = element_row(tile)
                column = sum(1 << (nm.STATES - 8 + 2 * k) for k in range(nm.COUNTERS))
                column |= sum(1 << (row + line) for line in range(nm.COUNTERS))
                for bank in range(2):
                    for part in range(2):
                        address = nm.tile_address(tile, nm.match_word(bank, FAR_SYMBOL, part))
                        p.write(address, (column >> (64 * bank + 32 * part)) & 0xFFFFFFFF, expect=True)
                select = p.model.configs[tile].words[nm.WORD_SELECT]
                for line in range(nm.COUNTERS):
                    select = select & ~(0xFF << (8 * line)) | (nm.SOURCE_COUNTER + line) << (8 * line)
                p.write(nm.tile_address(tile, nm.WORD_SELECT), select, expect=True)
            for k in range(nm.COUNTERS):
                target = FAR_TARGETS[(k + tile) % 4][half]
                p.write(nm.tile_address(tile, nm.WORD_COUNTER + k), target | 1 << 16 | p.rng.getrandbits(12) << 20,
                        expect=True)
            p.ctrl(tile, 1, stream)
        longest = max(pair[half] for pair in FAR_TARGETS)
        for s in range(2):
            p.beats(s, bytes([FAR_SYMBOL]) * (longest + 1))
        p.settle()


# crosspoint and select sweeps

# State (r, c) matches symbol (c - r) mod 16 of SWEEP_SYMBOLS, so that each
# symbol selects one state a row. SWEEP_SYMBOLS is 'a' with no bit, every
# single bit and a few bit groups flipped.
SWEEP_SYMBOLS = bytes(0x61 ^ flip for flip in (0x00, 0xFF, 0x01, 0x02, 0x04, 0x08, 0x10, 0x20,
                                               0x40, 0x80, 0x0F, 0xF0, 0x33, 0xCC, 0x55, 0xAA))
# Sources, one a column, in the row given here. Their symbols differ, so a
# flow's first byte starts exactly one of them, and the rows of columns k and
# k + 8 differ, which the select phases rely on.
SOURCE_ROWS = (0, 0, 0, 4, 7, 7, 1, 1, 1, 6, 6, 2, 2, 5, 3, 3)
SOURCES = tuple(16 * SOURCE_ROWS[column] + column for column in range(16))


def sweep_symbol(state):
    row, column = divmod(state, 16)
    return SWEEP_SYMBOLS[(column - row) % 16]


def row_circuit(first):
    """Columns of a walk over every ordered pair of columns of a row, repeats included, from first back to first."""
    unused = {column: list(range(16)) for column in range(16)}
    stack = [first]
    walk = []
    while stack:
        column = stack[-1]
        if unused[column]:
            stack.append(unused[column].pop())
        else:
            walk.append(stack.pop())
    return walk[::-1]


def sweep_rules(rng):
    """Every row crosspoint enabled, the sources started on a first byte, lines off, the rest random."""
    if len({sweep_symbol(state) for state in SOURCES}) != 16 or set(SOURCE_ROWS) != set(range(8)):
        raise AssertionError("sources must differ in symbol and cover every row")
    if any(SOURCE_ROWS[k] == SOURCE_ROWS[k + 8] for k in range(8)):
        raise AssertionError("sources of columns k and k + 8 must be in different rows")
    config = nm.TileConfig()
    for state in range(nm.STATES):
        config.set_match(state, {sweep_symbol(state)})
        config.set_row_mask(state, 0xFFFF)
        config.set_global_mask(state, rng.getrandbits(8))
        config.set_start(state, nm.START_FIRST if state in SOURCES else nm.START_NONE)
        config.set_report(state, 1 if state in SOURCES else 0)
    for line in range(nm.GLOBALS):
        config.set_select(line, nm.SOURCE_NONE + 13 * line)
    for word in list(range(nm.WORD_COUNTER, nm.WORD_COUNTER + 4)) + list(range(nm.WORD_BOOLEAN, 0x80)):
        config.words[word] = rng.getrandbits(32)
    return config


def sweep_tiles(p):
    """Row crosspoints, global crosspoints and select codes of every tile, and every word read back.

    First each row alone walks every ordered pair of its columns with the
    lines off, and only the sources report, so a break anywhere in the walk
    loses its last record. Then in 16 phases line g selects source g + phase,
    every global crosspoint is enabled, the row masks are random, every state
    reports, and each flow starts one source and then puts one symbol to
    every row: the states of the other rows can only be enabled through the
    line. Each symbol comes in two phases whose sources lie in different
    rows, so every global crosspoint is the only path once, and each line
    takes every column and every row group of the select code.

    The tiles follow both streams, four each, and take the same flows. The
    words are read back while the flows run, with noise on the write data,
    so that a word loaded by a read shows. Each word is read while it holds
    a value other than all ones, the start of every mutant run, so that a
    write that loads nothing shows as well: the global masks and the other
    words during the walks, the row masks during the phases.
    """
    config = sweep_rules(p.rng)
    for tile in range(nm.TILES):
        p.ctrl(tile, 0, p.model.stream_of[tile])
        p.configure(tile, config, SWEEP_SYMBOLS, every_word=True)
    words = [word for word in range(nm.WORD_GLOBAL_MASK, 0x80) if nm.word_bits(word) is not None]
    early = [nm.tile_address(tile, word) for word in words for tile in range(nm.TILES)]
    late = [nm.tile_address(tile, word) for word in range(nm.WORD_GLOBAL_MASK) for tile in range(nm.TILES)]

    for tile in range(nm.TILES):
        p.ctrl(tile, 1, p.model.stream_of[tile])
    for row in range(8):
        first = SOURCE_ROWS.index(row)
        text = bytes(SWEEP_SYMBOLS[(column - row) % 16] for column in row_circuit(first))
        for s in range(2):
            p.beats(s, text)
    for address in early:
        p.read(address, expect=True)
    p.settle()

    for state in range(nm.STATES):
        config.set_row_mask(state, p.rng.getrandbits(16))
        config.set_global_mask(state, 0xFF)
        config.set_report(state)
    for phase in range(16):
        for line in range(nm.GLOBALS):
            config.set_select(line, SOURCES[(line + phase) % 16])
        for tile in range(nm.TILES):
            stream = p.model.stream_of[tile]
            p.ctrl(tile, 0, stream)
            changed = [nm.WORD_SELECT, nm.WORD_SELECT + 1]
            if phase == 0:
                changed += list(range(nm.WORD_ROW_MASK, nm.WORD_START)) + list(range(nm.WORD_REPORT, nm.WORD_SELECT))
            for word in changed:
                p.write(nm.tile_address(tile, word), config.words[word], expect=True)
            p.ctrl(tile, 1, stream)
        for line in range(nm.GLOBALS):
            source = SOURCES[(line + phase) % 16]
            for symbol in (SWEEP_SYMBOLS[phase], SWEEP_SYMBOLS[(phase + 8) % 16]):
                for s in range(2):
                    p.beats(s, bytes([sweep_symbol(source), symbol]))
        for address in late[len(late) * phase // 16:len(late) * (phase + 1) // 16]:
            p.read(address, expect=True)
        p.settle()


# reload

def plain_rules(rng, alphabet, first_states, widest=3):
    rules = Rules(rng, alphabet)
    for first in first_states:
        rules.pattern(first, rules.random_classes(rng.randint(2, 4), widest=widest), loops=(1,))
    return rules


def flood_rules(rng, alphabet, count):
    """count states that report on every byte."""
    rules = Rules(rng, alphabet)
    for state in range(count):
        rules.pattern(state, [alphabet])
    return rules


def build_reload():
    p = Program("reload", 3)
    alpha = TINY_ALPHABET
    marks = alpha + b"qz"
    old = plain_rules(p.rng, alpha, [0, 5, 10, 16, 21], widest=1)
    new = plain_rules(p.rng, alpha, [2, 7, 12, 18, 24], widest=1)
    steady = plain_rules(p.rng, alpha, [0, 6, 11], widest=1)

    # tile 0 reloaded in mid-flow while tile 2 stays on stream 0
    p.configure(0, old.config, alpha)
    p.configure(2, steady.config, alpha)
    p.enable(0, 0)
    p.enable(2, 0)
    p.beats(0, background(p.rng, alpha, 1600), cut_tiles=[0])
    p.wait_bytes(0, 800)
    p.action(ACTION_CUT, 32, 0)
    p.model.write_cluster_register(nm.CTRL_BASE + 0, 0)
    p.configure(0, new.config, alpha)
    p.enable(0, 0)
    p.read(nm.STATUS_ADDR)
    p.settle()
    p.beats(0, background(p.rng, alpha, 700))
    p.settle()
    p.read(nm.STATUS_ADDR)

    # tile 1 reloaded while stream 1 is idle in mid-flow
    p.configure(1, old.config, marks)
    p.enable(1, 1)
    p.beats(1, background(p.rng, alpha, 300), last=False)
    p.settle()
    p.ctrl(1, 0, 1)
    p.read(nm.STATUS_ADDR)
    p.configure(1, new.config, marks)
    p.write(nm.tile_address(1, 0x10), 0)
    p.ctrl(1, 1, 1)
    p.read(nm.STATUS_ADDR)
    p.read(nm.CTRL_BASE + 4)
    # requested but not applied, so match SRAM and configuration writes are refused
    p.write(nm.tile_address(1, nm.match_word(0, ord("a"), 0)), 0x1234, expect=False)
    p.read(nm.tile_address(1, nm.match_word(1, ord("b"), 1)), expect=False)
    p.write(nm.tile_address(1, 0x10), 0x5678, expect=False)
    p.read(nm.tile_address(1, 0x10), expect=True)
    p.beats(1, background(p.rng, alpha, 200), last=True)
    p.settle()
    p.read(nm.STATUS_ADDR)
    p.beats(1, background(p.rng, alpha, 400), last=True)
    p.settle()
    p.read(nm.STATUS_ADDR)

    # tile 3 moved to stream 1 with records of its last stream 0 bytes still queued
    p.ctrl(0, 0, 0)
    p.ctrl(2, 0, 0)
    switch = Rules(p.rng, marks)
    switch.pattern(9, [b"q"])
    switch.pattern(10, [b"z"])
    switch.pattern(11, [marks], start=nm.START_NONE)
    switch.config.set_row_mask(11, 1 << 10)
    p.configure(3, switch.config, marks)
    p.enable(3, 0)
    p.settle()
    p.ready(READY_LOW)
    p.beats(0, background(p.rng, alpha, 61) + b"qzqz")
    p.drain(96)
    p.ctrl(3, 0, 0)
    p.ctrl(3, 0, 1)
    p.ctrl(3, 1, 1)
    p.ready(READY_HIGH)
    p.settle()
    p.beats(1, b"abqzq" + background(p.rng, alpha, 20) + b"zq")
    p.settle()

    # tile 4 re-enabled while its stall is still high. With 64 states
    # reporting on every byte its hit FIFO is full when the disable lands and
    # stays at the stall level for some 300 cycles, longer than the two
    # writes and the rest of the flow take.
    p.configure(4, flood_rules(p.rng, marks, 64).config, marks)
    p.enable(4, 1)
    p.settle()
    start = p.model.offset[1]
    p.beats(1, background(p.rng, alpha, 48), cut_tiles=[4])
    p.wait_bytes(1, start + 16)
    p.action(ACTION_CUT, CUT_NO_FLOOR, 4 | (1 << 8))
    p.model.write_cluster_register(nm.CTRL_BASE + 16, 2)
    p.ctrl(4, 1, 1)
    first = p.model.offset[1]
    p.beats(1, background(p.rng, alpha, 24), counts=[1, 1, 1, 8, 8, 5])
    p.action(ACTION_FIRST_HOLD, first, 1 | (32 << 8))
    p.settle()
    p.read(nm.STATUS_ADDR)

    # every tile moved to stream 1 and enabled by one write each while
    # stream 1 carries one-byte flows at full rate, so that a tile takes a
    # byte in the cycle after its enable applies and one in every cycle after
    for tile in range(nm.TILES):
        if p.model.enable[tile]:
            p.ctrl(tile, 0, p.model.stream_of[tile])
        if p.model.stream_of[tile]:
            p.ctrl(tile, 0, 0)
    for tile in range(nm.TILES):
        state = 100 + tile
        p.write(nm.tile_address(tile, nm.WORD_START + state // 16), nm.START_ALL << (2 * (state % 16)))
        p.write(nm.tile_address(tile, nm.WORD_REPORT + state // 32), 1 << (state % 32))
        for symbol, column in ((ord("x"), 1 << (state - 64)), (ord("y"), 0)):
            for part in range(2):
                p.write(nm.tile_address(tile, nm.match_word(0, symbol, part)), 0)
                p.write(nm.tile_address(tile, nm.match_word(1, symbol, part)), (column >> (32 * part)) & 0xFFFFFFFF)
    for tile in range(nm.TILES):
        p.model.write_cluster_register(nm.CTRL_BASE + 4 * tile, 3)
    start = p.model.offset[1]
    for index in range(800):
        p.beats(1, b"x" if index % 16 == 7 else b"y", cut_tiles=range(nm.TILES))
    p.wait_bytes(1, start + 100)
    for tile in range(nm.TILES):
        p.emit(OP_WRITE, APB_OK, 3, nm.CTRL_BASE + 4 * tile)
    p.settle()
    p.beats(1, b"xyyyx")
    p.settle()
    p.read(nm.STATUS_ADDR)
    return p


# match SRAM

def build_match_ram():
    p = Program("match_ram", 4)
    p.action(ACTION_APB_PERIOD, FAST_APB_PS)
    alpha = TINY_ALPHABET
    rules = [plain_rules(p.rng, alpha, [0, 5, 10], widest=1) for _ in range(2)]
    for index, tile in enumerate((4, 5)):
        p.configure(tile, rules[index].config, alpha)
        p.enable(tile, 1)

    # tile 2 follows the busy stream while its SRAMs are written
    p.ctrl(2, 0, 1)

    def flow():
        text = bytearray(background(p.rng, alpha, 500))
        for _ in range(3):
            owner = p.rng.choice(rules)
            position = p.rng.randrange(len(text) - 8)
            piece = owner.instance(p.rng.randrange(3))
            text[position:position + len(piece)] = piece
        p.beats(1, bytes(text))

    p.loop(90, flow)

    for word in range(nm.MATCH_FIRST, nm.MATCH_LAST + 1, 2):
        p.write(nm.tile_address(2, word), p.rng.getrandbits(32), expect=True)
        p.write(nm.tile_address(2, word + 1), p.rng.getrandbits(32), expect=True)
    for word in range(nm.MATCH_FIRST, nm.MATCH_LAST + 1):
        p.read(nm.tile_address(2, word), expect=True)

    # a staged half changes nothing until half 1 is written, to any word
    staged = nm.tile_address(2, nm.match_word(0, 0x41, 0))
    p.write(staged, 0x0F0F1234, expect=True)
    p.read(staged, expect=True)
    p.read(staged + 4, expect=True)
    other = nm.tile_address(2, nm.match_word(1, 0x07, 1))
    p.write(other, 0x89ABCDEF, expect=True)
    p.read(other - 4, expect=True)
    p.read(other, expect=True)
    p.read(staged, expect=True)

    # the written columns now match a flow of every symbol on stream 0
    p.settle()
    # every state started on every byte, so only start and report words matter
    user = Rules(p.rng, bytes(range(256)))
    user.config.match = p.model.configs[2].match
    for state in range(nm.STATES):
        user.config.set_start(state, nm.START_ALL)
    for state in range(0, nm.STATES, 17):
        user.config.set_report(state)
    p.configure(2, user.config, bytes(range(256)), skip_match=True)
    p.enable(2, 0)
    symbols = list(range(256))
    p.rng.shuffle(symbols)
    p.beats(0, bytes(symbols) + bytes(reversed(symbols)))
    p.settle()
    return p


# backpressure

def spread_rules(rng, tile, alphabet, extra=()):
    """States started on every byte in two rows, so only start and report words matter."""
    rules = Rules(rng, alphabet)
    for index, row in enumerate(((tile + 1) % 7, 7)):
        for k in range(2):
            state = 16 * row + (7 * k + tile) % 16
            rules.pattern(state, [bytes(rng.sample(alphabet, 1))])
    for state, symbols in extra:
        rules.pattern(state, [symbols])
    return rules


def build_backpressure():
    p = Program("backpressure", 5)
    alpha = b"a" + NOT_A
    marks = alpha + b"qz"
    for tile in range(nm.TILES):
        extra = [(96, b"q")] if tile == 0 else []
        p.configure(tile, spread_rules(p.rng, tile, alpha, extra).config, marks)
        p.enable(tile, tile // 4)

    # bursty ready, with holds past the 16-cycle limit
    p.ready(READY_RANDOM, 50, 24)
    p.valid(0, 85)
    p.valid(1, 70)
    for _ in range(4):
        for s in range(2):
            text = background(p.rng, alpha + b"zzz", p.rng.randint(60, 160))
            p.beats(s, text, counts=random_counts(p.rng, len(text)))
    p.settle()

    # one record held for a long time while both streams offer bytes
    p.ready(READY_LOW)
    p.valid(0, 100)
    p.valid(1, 100)
    p.beats(0, b"qzzzzzzz", last=False)
    p.repeat_beat(0, b"zzzzzzzz", 120)
    p.beats(0, b"zzzq")
    p.repeat_beat(1, b"zzzzzzzz", 120)
    p.beats(1, b"zzzz")
    p.action(ACTION_HOLD, 2000)
    p.ready(READY_HIGH)
    p.settle()
    return p


# report rate

def build_report_rate():
    """Every state of every tile reports on 'a'; state 0 alone reports on 'b'."""
    p = Program("report_rate", 6)
    symbols = b"abz"
    flood = Rules(p.rng, symbols)
    for state in range(nm.STATES):
        flood.pattern(state, [b"a"])
    flood.config.set_match(0, {ord("a"), ord("b")})
    for tile in range(nm.TILES):
        p.configure(tile, flood.config, symbols)

    # one tile reporting on every byte
    p.enable(0, 0)
    p.beats(0, b"b" * 1400)
    p.wait_bytes(0, 300)
    p.action(ACTION_WINDOW_START)
    p.wait_bytes(0, 1300)
    p.action(ACTION_WINDOW_STOP, WINDOW_SINGLE_REPORTER)
    p.settle()

    # the same with one record of another tile in mid-window, which takes one
    # merger slot from the tile, after which it must return to one record a cycle
    p.enable(4, 1)
    start = p.model.offset[0]
    p.beats(0, b"b" * 1400)
    p.beats(1, b"z" * 700 + b"b")
    p.wait_bytes(0, start + 300)
    p.action(ACTION_WINDOW_START)
    p.wait_bytes(0, start + 1300)
    p.action(ACTION_WINDOW_STOP, WINDOW_DISTURBED_REPORTER)
    p.settle()
    p.ctrl(4, 0, 1)

    # every tile reporting one record a byte while m_axis takes a beat every 15 cycles
    for tile in range(nm.TILES):
        if tile:
            p.enable(tile, tile // 4)
        elif p.model.stream_of[tile] != 0:
            p.ctrl(tile, 0, 0)
            p.ctrl(tile, 1, 0)
    p.settle()
    p.ready(READY_PULSE, 0, 15)
    p.beats(0, b"b" * 120)
    p.beats(1, b"b" * 120)
    p.action(ACTION_QUEUE_DEPTH, 150, 56)
    p.ready(READY_HIGH)
    p.settle()

    # a full vector blocks every encoder, and bytes with no hit must still pass
    p.ready(READY_PULSE, 0, 15)
    p.beats(0, b"a" + b"z" * 399)
    p.beats(1, b"a" + b"z" * 399)
    p.action(ACTION_QUEUE_DEPTH, 500, 300)
    p.ready(READY_HIGH)
    p.settle()

    # four tiles flood one stream with full hit vectors while the other runs on
    groups = ((0, 1, 2, 3), (4, 5, 6, 7))
    for flooded_stream, flooded, flood in ((0, 0, b"a" * 8), (1, 1, b"a" * 8), (1, 0, b"b" * 300), (0, 1, b"b" * 300)):
        free_stream = 1 - flooded_stream
        for tile in range(nm.TILES):
            if p.model.enable[tile]:
                p.ctrl(tile, 0, p.model.stream_of[tile])
        for tile in groups[flooded]:
            p.enable(tile, flooded_stream)
        for tile in groups[1 - flooded]:
            p.enable(tile, free_stream)
        start = list(p.model.offset)
        p.beats(flooded_stream, flood + b"z" * 32)
        p.beats(free_stream, b"z" * 8, last=False)
        p.repeat_beat(free_stream, b"zzzzzzzz", 250)
        p.beats(free_stream, b"b")
        p.wait_bytes(flooded_stream, start[flooded_stream] + (8 if flood[0] == ord("a") else 120))
        p.wait_bytes(free_stream, start[free_stream] + 64)
        p.action(ACTION_WINDOW_START)
        p.wait(600)
        p.action(ACTION_WINDOW_STOP, WINDOW_SHARED_REPORTERS | (flooded_stream << 8))
        p.settle()

    # each tile alone, so that its receive buffer is popped in consecutive cycles
    for tile in range(nm.TILES):
        if p.model.enable[tile]:
            p.ctrl(tile, 0, p.model.stream_of[tile])
    for tile in range(nm.TILES):
        p.enable(tile, tile % 2)
        p.beats(tile % 2, b"a" + b"z" * 7)
        p.settle()
        p.ctrl(tile, 0, tile % 2)
    return p


# core reset

def build_core_reset():
    p = Program("core_reset", 7)
    alpha = TINY_ALPHABET
    p.configure(0, plain_rules(p.rng, alpha, [0, 5, 10, 16, 21], widest=1).config, alpha)
    p.configure(5, plain_rules(p.rng, alpha, [2, 7, 12, 18, 24], widest=1).config, alpha)
    spare = plain_rules(p.rng, alpha, [1])
    p.configure(6, spare.config, alpha)
    target = nm.tile_address(6, 0x21)
    refused = nm.tile_address(6, 0x22)
    p.write(target, 0x5A5A0F0F)
    p.write(refused, 0x0F0F5A5A)

    def traffic_until_reset():
        p.enable(0, 0)
        p.enable(5, 1)
        p.beats(0, background(p.rng, alpha, 600), cut_tiles=[0, 5])
        p.beats(1, background(p.rng, alpha, 600), cut_tiles=[0, 5])

    def after_release():
        p.model.reset_core()
        # beats offered before the release, taken from its first cycle
        p.beats(0, background(p.rng, alpha, 40))
        p.beats(1, background(p.rng, alpha, 44))
        p.action(ACTION_CORE_RELEASE)
        p.read(nm.CTRL_BASE)
        p.read(nm.STATUS_ADDR)
        p.read(refused)
        p.settle()
        p.enable(0, 0)
        p.enable(5, 1)
        p.beats(0, background(p.rng, alpha, 500))
        p.beats(1, background(p.rng, alpha, 400))
        p.settle()

    # reset in mid-traffic
    traffic_until_reset()
    p.wait_bytes(0, 300)
    p.action(ACTION_CORE_RESET, 64, refused)
    after_release()

    # reset in mid-transfer, early and late in the access
    for delay, data in ((1, 0x13572468), (12, 0x0BADF00D)):
        old = p.model.configs[6].words[0x21]
        traffic_until_reset()
        p.wait_bytes(0, p.model.offset[0] - 400)
        p.action(ACTION_CORE_RESET_APB, data, target | (delay << 32))
        after_release()
        p.read_either(target, old, data)
        p.model.configs[6].words[0x21] = data
        p.write(target, data)
    return p


# APB reset

def build_apb_reset():
    p = Program("apb_reset", 8)
    alpha = TINY_ALPHABET
    p.configure(1, plain_rules(p.rng, alpha, [0, 5, 10, 16, 21], widest=1).config, alpha)
    p.configure(4, plain_rules(p.rng, alpha, [2, 7, 12, 18, 24], widest=1).config, alpha)
    for word, data in ((0x30, 0x11112222), (0x31, 0x33334444), (0x32, 0x55556666), (0x33, 0x77778888)):
        p.write(nm.tile_address(6, word), data)
    p.enable(1, 0)
    p.enable(4, 1)
    p.beats(0, background(p.rng, alpha, 2500))
    p.beats(1, background(p.rng, alpha, 2500))
    p.wait_bytes(0, 400)

    # a write cut off by the reset, then a read in the first cycle after it
    stale = nm.tile_address(6, 0x30)
    probe = nm.tile_address(6, 0x31)
    old = p.model.configs[6].words[0x30]
    p.action(ACTION_APB_RESET, 0x600DCAFE, stale | (1 << 17) | (probe << 24) | (p.model.configs[6].words[0x31] << 48))
    p.read_either(stale, old, 0x600DCAFE)
    p.model.configs[6].words[0x30] = 0x600DCAFE
    p.write(stale, 0x600DCAFE)

    # a read cut off by the reset must not answer the next read
    stale = nm.tile_address(6, 0x32)
    probe = nm.tile_address(6, 0x33)
    p.wait_bytes(0, 1200)
    p.action(ACTION_APB_RESET, 0, stale | (probe << 24) | (p.model.configs[6].words[0x33] << 48))
    p.read(stale)
    p.write(probe, 0x12345678)
    p.read(probe)
    p.read(nm.STATUS_ADDR)
    p.settle()
    return p


# resets with no clock edge inside

MARK_ALPHABET = b"az" + NOT_A


def marker_rules(rng):
    """One state that reports every 'a'."""
    rules = Rules(rng, MARK_ALPHABET)
    rules.pattern(0, [b"a"])
    return rules


def hold_record(p, tile, stream):
    """Records of the tile wait at m_axis and in the merger with tready low, and are lost to the reset that follows.

    The clock stops within 16 cycles of the first, before the backpressure
    stall, so the streams have drained and tready is high again.
    """
    p.enable(tile, stream)
    p.ready(READY_LOW)
    p.beats(stream, b"z" * 20 + b"aaaa" + b"z" * 4, cut_tiles=[tile])
    p.beats(1 - stream, b"z" * 16)


def restart(p, early):
    """Beats on both streams from the restart, then one record of each stream, which counts their bytes."""
    p.model.reset_core()
    if not early:
        p.action(ACTION_CLOCK_START, 8)
    p.beats(0, background(p.rng, b"z" + NOT_A, 20))
    p.beats(1, background(p.rng, b"z" + NOT_A, 28))
    if early:
        p.action(ACTION_CLOCK_START)
    p.drain(48)
    p.enable(0, 0)
    p.enable(6, 1)
    p.beats(0, b"zzzaz")
    p.beats(1, b"zzzzaz")
    p.settle()


def access_checks(p, address):
    p.read(address)
    p.write(address, p.rng.getrandbits(32))
    p.read(address)


def build_core_clock_stop():
    p = Program("core_clock_stop", 12)
    for tile in (0, 6):
        p.configure(tile, marker_rules(p.rng).config, MARK_ALPHABET)
    target = nm.tile_address(5, 0x21)
    p.write(target, p.rng.getrandbits(32))

    # a record held at m_axis, core_clk stopped before the reset
    hold_record(p, 6, 1)
    p.action(ACTION_CLOCK_STOP, STOP_CORE, 1)
    p.action(ACTION_STOPPED_RESET, 100, 3)
    restart(p, early=True)
    access_checks(p, target)

    # A write to tile 5 while core_clk stops at each cycle of the access. The
    # beats start eight cycles after the restart, and the run's first reset
    # covers the earlier ones.
    for cycles in range(56):
        old = p.model.configs[5].words[0x21]
        data = p.rng.getrandbits(32)
        delay = 100 + 370 * cycles % 2900
        hold = 3 + cycles % 4
        p.action(ACTION_STOPPED_TRANSFER, data, target | (cycles << 24) | (delay << 32) | (hold << 48))
        restart(p, early=False)
        p.read_either(target, old, data)
        p.write(target, p.rng.getrandbits(32))
    p.read(target)

    # each reset released 0.1 ns after a rising edge with its clock running
    p.action(ACTION_RUNNING_RESET, 100, 3)
    restart(p, early=False)
    access_checks(p, target)
    p.action(ACTION_RUNNING_RESET, 100, 3 | 1 << 8)
    access_checks(p, target)
    return p


def build_reset_between_edges():
    p = Program("reset_between_edges", 13)
    for tile in (0, 6):
        p.configure(tile, marker_rules(p.rng).config, MARK_ALPHABET)
    stale = nm.tile_address(5, 0x66)
    probe = nm.tile_address(5, 0x0B)
    p.write(stale, 0xA5006611)
    p.write(probe, 0xA5000B7D)

    # both resets asserted and released with both clocks stopped, as at power-up
    hold_record(p, 6, 0)
    p.action(ACTION_CLOCK_STOP, STOP_CORE | STOP_APB, 1)
    p.action(ACTION_STOPPED_RESET, 3000, 20 | 1 << 8)
    restart(p, early=True)
    access_checks(p, probe)

    # A read of the stale word is abandoned to an APB reset of 1.1 ns at each
    # cycle of its access, before and after the falling edge, then a read or a
    # write of the probe word follows.
    for write in (0, 1):
        for cycles in range(7):
            for position in (2000, 6000):
                if write:
                    data = p.rng.getrandbits(32)
                    p.model.apb_write(probe, data)
                else:
                    data = p.model.configs[5].words[0x0B]
                argument = stale | (write << 17) | (probe << 24) | (cycles << 48) | (position << 56) | (11 << 72)
                p.action(ACTION_APB_PULSE, data, argument)
                if write:
                    p.read(probe)
    p.read(stale)
    return p


# register map

def build_config_errors():
    p = Program("config_errors", 9)
    p.action(ACTION_APB_PERIOD, FAST_APB_PS)
    alpha = b"a" + NOT_A
    tile = 5

    # every word of one tile written and read back
    words = [w for w in range(0x80) if nm.word_bits(w) is not None]
    for word in words:
        p.write(nm.tile_address(tile, word), p.rng.getrandbits(32))
    for word in words:
        p.read(nm.tile_address(tile, word))
    for word in (0x6E, 0x6F, 0x74, 0x77):
        p.write(nm.tile_address(tile, word), 0xFFFFFFFF, expect=False)
        p.read(nm.tile_address(tile, word), expect=False)
    for word in (0x73, 0x7F):
        p.write(nm.tile_address(tile, word), 0xFFFFFFFF)
        p.read(nm.tile_address(tile, word))

    # two words of every other tile with every bit high, then low
    for other in range(nm.TILES):
        if other == tile:
            continue
        first, second = nm.tile_address(other, 0x11 + 3 * other), nm.tile_address(other, 0x5B + other)
        for high, low in ((first, second), (second, first)):
            p.write(high, 0xFFFFFFFF)
            p.write(low, 0)
            p.read(high)
            p.read(low)

    # unmapped addresses
    for address in (nm.tile_address(tile, 0x80), nm.tile_address(tile, 0x3FF), nm.tile_address(0, 0x200),
                    nm.tile_address(7, 0x100), 0x10024, 0x1003C, 0x10040, 0x18000, 0x1FFFC):
        p.write(address, 0xFFFFFFFF, expect=False)
        p.read(address, expect=False)
    p.write(nm.STATUS_ADDR, 0xFF, expect=False)

    # every TILE_CTRL, with address bits 1:0 ignored
    for t in range(nm.TILES):
        p.write(nm.CTRL_BASE + 4 * t + (t % 4), 2 * (t % 2) | 0xFFFFFFFC)
    for t in range(nm.TILES):
        p.read(nm.CTRL_BASE + 4 * t + 3 - (t % 4))
    for t in range(nm.TILES):
        p.write(nm.CTRL_BASE + 4 * t, 0)
    p.read(nm.STATUS_ADDR + 3)

    # sparse match columns, so that a few states with random words take part
    for symbol in alpha:
        for bank in range(2):
            column = sum(1 << bit for bit in p.rng.sample(range(64), 3))
            for half in range(2):
                address = nm.tile_address(tile, nm.match_word(bank, symbol, half))
                p.write(address, (column >> (32 * half)) & 0xFFFFFFFF, expect=True)

    # refusals with the enable requested and not yet applied
    match_address = nm.tile_address(tile, nm.match_word(1, ord("a"), 0))
    p.read(match_address, expect=True)
    p.ctrl(tile, 1, 0)
    p.read(nm.STATUS_ADDR)
    p.write(nm.tile_address(tile, 0x41), 1, expect=False)
    p.read(nm.tile_address(tile, 0x41), expect=True)
    p.write(match_address, 7, expect=False)
    p.write(match_address + 4, 7, expect=False)
    p.read(match_address, expect=False)
    p.write(nm.CTRL_BASE + 4 * tile, 3, expect=False)
    p.read(nm.CTRL_BASE + 4 * tile)
    p.write(nm.CTRL_BASE + 4 * tile, 1, expect=True)
    p.write(nm.CTRL_BASE + 4 * tile, 0, expect=True)
    p.write(nm.CTRL_BASE + 4 * tile, 2, expect=True)
    p.write(nm.CTRL_BASE + 4 * tile, 3, expect=True)

    # the same with the enable applied
    p.beats(1, background(p.rng, alpha, 64))
    p.settle()
    p.read(nm.STATUS_ADDR)
    p.write(nm.tile_address(tile, 0x60), 0, expect=False)
    p.write(nm.tile_address(tile, nm.match_word(0, ord("a"), 1)), 0, expect=False)
    p.read(nm.tile_address(tile, nm.match_word(0, ord("a"), 1)), expect=False)
    p.write(nm.CTRL_BASE + 4 * tile, 1, expect=False)
    p.read(nm.CTRL_BASE + 4 * tile)
    for word in (0x00, 0x45, 0x61, 0x69, 0x6C, 0x70, 0x79):
        p.read(nm.tile_address(tile, word), expect=True)
    p.beats(1, background(p.rng, alpha, 64))
    p.settle()
    p.write(nm.CTRL_BASE + 4 * tile, 2, expect=True)
    p.read(nm.STATUS_ADDR)
    p.read(match_address, expect=True)
    p.write(nm.tile_address(tile, 0x60), 0, expect=True)
    p.read(nm.tile_address(tile, 0x60))
    return p


# random flows

def random_rules(rng, alphabet, tile):
    """Random masks over one row and the element row, and a state on every flow's first byte."""
    rules = Rules(rng, alphabet)
    c = rules.config
    rows = [(tile + 5) % 7, 7]
    states = [16 * row + j for row in rows for j in range(16)]
    for state in states:
        c.set_match(state, {symbol for symbol in alphabet if rng.random() < 0.4})
        c.set_row_mask(state, sum(1 << j for j in range(16) if rng.random() < 0.08))
        c.set_global_mask(state, sum(1 << g for g in range(8) if rng.random() < 0.08))
        roll = rng.random()
        c.set_start(state, nm.START_FIRST if roll < 0.08 else nm.START_ALL if roll < 0.16 else nm.START_NONE)
        c.set_report(state, 1 if rng.random() < 0.15 else 0)
    first = states[rng.randrange(16)]
    c.set_match(first, set(alphabet))
    c.set_start(first, nm.START_FIRST)
    c.set_report(first)
    listeners = [state for state in states[:16] if state != first]
    for line in range(nm.GLOBALS):
        roll = rng.random()
        if roll < 0.35:
            c.set_select(line, rng.choice(states))
        elif roll < 0.6:
            c.set_select(line, nm.SOURCE_COUNTER + rng.randrange(nm.COUNTERS))
        elif roll < 0.85:
            c.set_select(line, nm.SOURCE_BOOLEAN + rng.randrange(nm.BOOLEANS))
        else:
            c.set_select(line, rng.randrange(nm.SOURCE_NONE, 256))
    for k in range(nm.COUNTERS):
        c.set_counter(k, rng.randint(0, 6), enable=int(rng.random() < 0.85), latch=rng.getrandbits(1))
    for j in range(nm.BOOLEANS):
        mask = sum(1 << i for i in range(16) if rng.random() < 0.25)
        c.set_boolean(j, mask, rng.getrandbits(1), rng.getrandbits(1))

    # two counters that count every byte to a target of 9 to 15, seen on their own lines
    for k in (tile % 4, (tile + 1) % 4):
        count_state, clear_state = nm.STATES - 8 + 2 * k, nm.STATES - 7 + 2 * k
        c.set_match(count_state, set(alphabet))
        c.set_start(count_state, nm.START_ALL)
        c.set_match(clear_state, set())
        c.set_counter(k, rng.randint(9, 15), enable=1, latch=0)
        c.set_select(k, nm.SOURCE_COUNTER + k)
        listener = listeners.pop(rng.randrange(len(listeners)))
        c.set_match(listener, set(alphabet))
        c.set_start(listener, nm.START_NONE)
        c.set_row_mask(listener, 0)
        c.set_global_mask(listener, 1 << k)
        c.set_report(listener)
    return rules


def build_flows():
    p = Program("flows", 10)
    alpha = ELEMENT_ALPHABET
    tiles = list(range(nm.TILES))
    p.rng.shuffle(tiles)
    for round_tiles in (sorted(tiles[:4]), sorted(tiles[4:])):
        for tile in range(nm.TILES):
            if p.model.enable[tile]:
                p.ctrl(tile, 0, p.model.stream_of[tile])
        for tile in round_tiles:
            p.configure(tile, random_rules(p.rng, alpha, tile).config, alpha)
            p.enable(tile, p.rng.getrandbits(1))
        # a flow whose tlast comes on an empty beat while its last bytes still leave
        for _ in range(3):
            for s in range(2):
                text = background(p.rng, alpha, p.rng.randint(10, 23))
                p.beats(s, text, last=False)
                p.empty_last(s)
        p.ready(READY_RANDOM, p.rng.choice((60, 85, 100)), 6)
        p.valid(0, p.rng.choice((50, 80, 100)))
        p.valid(1, p.rng.choice((50, 80, 100)))
        for _ in range(12):
            for s in range(2):
                text = background(p.rng, alpha, p.rng.randint(1, 120))
                counts = random_counts(p.rng, len(text))
                last = p.rng.random() < 0.85
                p.beats(s, text, last=last, counts=counts)
                if not last and p.rng.random() < 0.5:
                    p.empty_last(s)
        p.settle()
    return p


# offset wrap, a long run outside the short set

# the record carries the offset's low 20 bits
WRAP = 1 << 20


def build_wrap():
    """Both streams pass 2^20 bytes, so that the 20-bit record offset wraps.

    The tiles are enabled only for a flow that starts 1,024 bytes before the wrap,
    with runs of reporting bytes up to and after it, so that records of bytes
    before the wrap are widened after the counter has passed it.
    """
    p = Program("wrap", 11)
    alpha = b"az" + NOT_A
    tiles = (0, 5)
    for stream, tile in enumerate(tiles):
        rules = Rules(p.rng, alpha)
        for state in range(8):
            rules.pattern(16 * state + stream, [b"a"])
        rules.pattern(7, [NOT_A, b"a"], start=nm.START_FIRST)
        p.configure(tile, rules.config, alpha)

    lead = 1024
    for s in range(2):
        p.repeat_beat(s, b"z" * 8, (WRAP - lead) // 8 - 1)
        p.beats(s, b"z" * 8)
    p.drain(64, 2 * WRAP)
    for stream, tile in enumerate(tiles):
        p.enable(tile, stream)

    p.ready(READY_RANDOM, 70, 6)
    for s in range(2):
        start = p.model.offset[s]
        text = bytearray(b"z" * (lead + 512))
        text[0:2] = NOT_A + b"a"
        for position in list(range(WRAP - 48 - s, WRAP + 8)) + list(range(WRAP + 200, WRAP + 232, 3)):
            text[position - start] = ord("a")
        p.beats(s, bytes(text))
    p.settle()
    p.ready(READY_HIGH)
    return p


BUILDERS = {
    "workload": build_workload,
    "elements": build_elements,
    "reload": build_reload,
    "match_ram": build_match_ram,
    "backpressure": build_backpressure,
    "report_rate": build_report_rate,
    "core_reset": build_core_reset,
    "apb_reset": build_apb_reset,
    "core_clock_stop": build_core_clock_stop,
    "reset_between_edges": build_reset_between_edges,
    "config_errors": build_config_errors,
    "flows": build_flows,
    "wrap": build_wrap,
}


def main():
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for name, builder in BUILDERS.items():
        program = builder()
        path = program.save()
        size = os.path.getsize(path)
        total += size
        counts = {}
        for line in program.lines:
            counts[line & 0xFF] = counts.get(line & 0xFF, 0) + 1
        print("%-19s %6d lines %7d bytes  writes %5d reads %5d beats %5d expects %5d" % (
            name, len(program.lines), size, counts.get(OP_WRITE, 0), counts.get(OP_READ, 0),
            counts.get(OP_BEAT, 0), counts.get(OP_EXPECT, 0)))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
