"""Reference model of the NFA tile and cluster as seen at the ports.

The model is cycle-independent. It gives the records of every tile in the
order the tile must deliver them, and the outcome of every APB access.
"""

STATES = 128
TILES = 8
COUNTERS = 4
BOOLEANS = 8
GLOBALS = 8
ROW = 16
OFFSET_MASK = (1 << 48) - 1

# register map
TILE_WINDOW = 0x2000
CTRL_BASE = 0x10000
STATUS_ADDR = 0x10020
WORD_ROW_MASK = 0x00
WORD_GLOBAL_MASK = 0x40
WORD_START = 0x60
WORD_REPORT = 0x68
WORD_SELECT = 0x6C
WORD_COUNTER = 0x70
WORD_BOOLEAN = 0x78
MATCH_FIRST = 0x400
MATCH_LAST = 0x7FF

# start modes
START_NONE = 0
START_FIRST = 1
START_ALL = 2

# global line sources
SOURCE_COUNTER = 128
SOURCE_BOOLEAN = 132
SOURCE_NONE = 140


def word_bits(word):
    """Bits of a configuration word that hold state, or None if the word is unmapped."""
    if word < WORD_GLOBAL_MASK:
        return 0xFFFFFFFF
    if word < WORD_START:
        return 0xFFFFFFFF
    if word < WORD_REPORT:
        return 0xFFFFFFFF
    if word < WORD_SELECT:
        return 0xFFFFFFFF
    if word < WORD_SELECT + 2:
        return 0xFFFFFFFF
    if WORD_COUNTER <= word < WORD_COUNTER + COUNTERS:
        return 0x00030FFF
    if WORD_BOOLEAN <= word < WORD_BOOLEAN + BOOLEANS:
        return 0x0003FFFF
    return None


def required_words(config, symbols):
    """Configuration words that decide a tile's behaviour on the given symbols.

    A state whose match bits are clear for every symbol never becomes
    active, so its own words, and any select or element that only it
    listens to, cannot change a record. A state started on every byte is
    active exactly when it matches, so its masks cannot either.
    """
    live = set()
    for symbol in symbols:
        for bank in range(2):
            column = config.match[bank][symbol] or 0
            for bit in range(64):
                if (column >> bit) & 1:
                    live.add(64 * bank + bit)
    words = set()
    for state in live:
        words.update((WORD_START + state // 16, WORD_REPORT + state // 32))
        if config.start(state) & START_ALL:
            continue
        words.update((WORD_ROW_MASK + state // 2, WORD_GLOBAL_MASK + state // 4))
        for line in range(GLOBALS):
            if (config.global_mask(state) >> line) & 1:
                words.add(WORD_SELECT + line // 4)
                source = config.select(line)
                if SOURCE_COUNTER <= source < SOURCE_BOOLEAN:
                    words.add(WORD_COUNTER + source - SOURCE_COUNTER)
                elif SOURCE_BOOLEAN <= source < SOURCE_NONE:
                    words.add(WORD_BOOLEAN + source - SOURCE_BOOLEAN)
    return words


def tile_address(tile, word):
    return TILE_WINDOW * tile + 4 * word


def match_word(bank, symbol, half):
    return MATCH_FIRST + (bank << 9) + (symbol << 1) + half


class TileConfig:
    """Configuration words and match SRAM contents of one tile."""

    def __init__(self):
        self.words = [0] * 0x80
        self.written = [False] * 0x80
        self.match = [[None] * 256 for _ in range(2)]
        self.staged = None

    # field accessors
    def row_mask(self, state):
        return (self.words[WORD_ROW_MASK + state // 2] >> (16 * (state % 2))) & 0xFFFF

    def global_mask(self, state):
        return (self.words[WORD_GLOBAL_MASK + state // 4] >> (8 * (state % 4))) & 0xFF

    def start(self, state):
        return (self.words[WORD_START + state // 16] >> (2 * (state % 16))) & 3

    def report(self, state):
        return (self.words[WORD_REPORT + state // 32] >> (state % 32)) & 1

    def select(self, line):
        return (self.words[WORD_SELECT + line // 4] >> (8 * (line % 4))) & 0xFF

    def counter(self, k):
        word = self.words[WORD_COUNTER + k]
        return word & 0xFFF, (word >> 16) & 1, (word >> 17) & 1

    def boolean(self, j):
        word = self.words[WORD_BOOLEAN + j]
        return word & 0xFFFF, (word >> 16) & 1, (word >> 17) & 1

    def matches(self, state, symbol):
        column = self.match[state // 64][symbol]
        if column is None:
            raise ValueError("match word for symbol 0x%02x bank %d never written" % (symbol, state // 64))
        return (column >> (state % 64)) & 1

    # field setters used by rule builders
    def set_field(self, word, shift, width, value):
        mask = ((1 << width) - 1) << shift
        self.words[word] = (self.words[word] & ~mask) | ((value << shift) & mask)

    def set_row_mask(self, state, mask):
        self.set_field(WORD_ROW_MASK + state // 2, 16 * (state % 2), 16, mask)

    def set_global_mask(self, state, mask):
        self.set_field(WORD_GLOBAL_MASK + state // 4, 8 * (state % 4), 8, mask)

    def set_start(self, state, mode):
        self.set_field(WORD_START + state // 16, 2 * (state % 16), 2, mode)

    def set_report(self, state, bit=1):
        self.set_field(WORD_REPORT + state // 32, state % 32, 1, bit)

    def set_select(self, line, source):
        self.set_field(WORD_SELECT + line // 4, 8 * (line % 4), 8, source)

    def set_counter(self, k, target, enable=1, latch=0):
        self.words[WORD_COUNTER + k] = (target & 0xFFF) | (enable << 16) | (latch << 17)

    def set_boolean(self, j, mask, use_or=0, invert=0):
        self.words[WORD_BOOLEAN + j] = (mask & 0xFFFF) | (use_or << 16) | (invert << 17)

    def set_match(self, state, symbols):
        """Make state match exactly the given symbols (other columns untouched)."""
        bank, bit = state // 64, state % 64
        for symbol in range(256):
            if self.match[bank][symbol] is None:
                self.match[bank][symbol] = 0
            if symbol in symbols:
                self.match[bank][symbol] |= 1 << bit
            else:
                self.match[bank][symbol] &= ~(1 << bit)

    def copy(self):
        other = TileConfig()
        other.words = list(self.words)
        other.written = list(self.written)
        other.match = [list(bank) for bank in self.match]
        other.staged = self.staged
        return other


class Tile:
    """Element behaviour of one tile, one call per byte taken."""

    def __init__(self, config):
        self.config = config
        c = config
        self.row_masks = [c.row_mask(s) << (ROW * (s // ROW)) for s in range(STATES)]
        self.global_masks = [c.global_mask(s) for s in range(STATES)]
        self.start_first = sum(1 << s for s in range(STATES) if c.start(s) & 1)
        self.start_all = sum(1 << s for s in range(STATES) if c.start(s) & 2)
        self.report_bits = sum(1 << s for s in range(STATES) if c.report(s))
        self.selects = [c.select(g) for g in range(GLOBALS)]
        self.counters = [c.counter(k) for k in range(COUNTERS)]
        self.booleans = [c.boolean(j) for j in range(BOOLEANS)]
        self.match_vectors = {}
        self.restart()

    def restart(self):
        self.active = 0
        self.counts = [0] * COUNTERS
        self.latched = [0] * COUNTERS
        self.counter_out = [0] * COUNTERS
        self.boolean_out = [0] * BOOLEANS

    def match_vector(self, symbol):
        vector = self.match_vectors.get(symbol)
        if vector is None:
            low = self.config.match[0][symbol]
            high = self.config.match[1][symbol]
            if low is None or high is None:
                raise ValueError("match word for symbol 0x%02x never written" % symbol)
            vector = (low | (high << 64)) & ((1 << STATES) - 1)
            self.match_vectors[symbol] = vector
        return vector

    def global_lines(self):
        lines = 0
        for g, source in enumerate(self.selects):
            if source < STATES:
                bit = (self.active >> source) & 1
            elif SOURCE_COUNTER <= source < SOURCE_BOOLEAN:
                bit = self.counter_out[source - SOURCE_COUNTER]
            elif SOURCE_BOOLEAN <= source < SOURCE_NONE:
                bit = self.boolean_out[source - SOURCE_BOOLEAN]
            else:
                bit = 0
            lines |= bit << g
        return lines

    def step(self, symbol, first):
        """Take one byte. Returns the reporting states, lowest first."""
        if first:
            self.restart()
        match = self.match_vector(symbol)

        # next-active vector
        enabled = self.start_all | (self.start_first if first else 0)
        if not first:
            lines = self.global_lines()
            for s in range(STATES):
                if (self.active & self.row_masks[s]) or (lines & self.global_masks[s]):
                    enabled |= 1 << s
        next_active = enabled & match

        # counters
        counter_out = [0] * COUNTERS
        for k, (target, enable, latch) in enumerate(self.counters):
            count_in = (next_active >> (STATES - 8 + 2 * k)) & 1
            clear_in = (next_active >> (STATES - 7 + 2 * k)) & 1
            count = self.counts[k]
            fire = enable and count_in and not clear_in and target != 0 and count == target - 1
            if clear_in:
                self.counts[k] = 0
            elif count_in and count < target:
                self.counts[k] = count + 1
            held = self.latched[k] and not clear_in
            self.latched[k] = 1 if (fire or held) else 0
            if not enable:
                counter_out[k] = 0
            elif latch:
                counter_out[k] = self.latched[k]
            else:
                counter_out[k] = 1 if fire else 0

        # booleans over the last row
        last_row = (next_active >> (STATES - ROW)) & 0xFFFF
        boolean_out = [0] * BOOLEANS
        for j, (mask, use_or, invert) in enumerate(self.booleans):
            if use_or:
                value = 1 if (last_row & mask) else 0
            else:
                value = 1 if (last_row & mask) == mask else 0
            boolean_out[j] = value ^ invert

        self.active = next_active
        self.counter_out = counter_out
        self.boolean_out = boolean_out
        hits = next_active & self.report_bits
        return [s for s in range(STATES) if (hits >> s) & 1]


def report_beat(tile, stream, state, offset):
    return (state << 52) | (tile << 49) | (stream << 48) | (offset & OFFSET_MASK)


def split_beat(beat):
    return {
        "offset": beat & OFFSET_MASK,
        "stream": (beat >> 48) & 1,
        "tile": (beat >> 49) & 7,
        "state": (beat >> 52) & 0x7F,
        "zero": beat >> 59,
    }


class Cluster:
    """The cluster at its ports, with APB accesses and stream beats in program order.

    Program order stands for time only where a test keeps it true: an enable is
    requested with the stream drained, and a tile is disabled only after its
    stream has drained. Tests that disable a tile in mid-flow mark that flow's
    records as possibly cut.
    """

    def __init__(self):
        self.configs = [TileConfig() for _ in range(TILES)]
        self.tiles = [None] * TILES
        self.reset_core()

    def reset_core(self):
        self.enable = [0] * TILES
        self.applied = [0] * TILES
        self.stream_of = [0] * TILES
        self.offset = [0, 0]
        self.next_first = [True, True]
        self.records = [[] for _ in range(TILES)]

    # APB
    def apb_write(self, address, data):
        """Returns True when the write completes without error."""
        address &= 0x1FFFC
        if address >= CTRL_BASE:
            return self.write_cluster_register(address, data)
        tile, word = address // TILE_WINDOW, (address % TILE_WINDOW) // 4
        if self.enable[tile] or self.applied[tile]:
            return False
        config = self.configs[tile]
        if word < 0x80:
            bits = word_bits(word)
            if bits is None:
                return False
            config.words[word] = data & bits
            config.written[word] = True
            return True
        if MATCH_FIRST <= word <= MATCH_LAST:
            bank, symbol, half = (word >> 9) & 1, (word >> 1) & 0xFF, word & 1
            if half == 0:
                config.staged = data & 0xFFFFFFFF
            else:
                if config.staged is None:
                    raise ValueError("half 1 written with nothing staged")
                config.match[bank][symbol] = ((data & 0xFFFFFFFF) << 32) | config.staged
            return True
        return False

    def write_cluster_register(self, address, data):
        if CTRL_BASE <= address < CTRL_BASE + 4 * TILES:
            tile = (address - CTRL_BASE) // 4
            enable, stream = data & 1, (data >> 1) & 1
            if stream != self.stream_of[tile] and (self.enable[tile] or self.applied[tile]):
                return False
            self.stream_of[tile] = stream
            self.enable[tile] = enable
            if not enable:
                self.applied[tile] = 0
                self.tiles[tile] = None
            return True
        return False

    def apb_read(self, address):
        """Returns (ok, data)."""
        address &= 0x1FFFC
        if address >= CTRL_BASE:
            if CTRL_BASE <= address < CTRL_BASE + 4 * TILES:
                tile = (address - CTRL_BASE) // 4
                return True, self.enable[tile] | (self.stream_of[tile] << 1)
            if address == STATUS_ADDR:
                return True, sum(bit << t for t, bit in enumerate(self.applied))
            return False, 0
        tile, word = address // TILE_WINDOW, (address % TILE_WINDOW) // 4
        config = self.configs[tile]
        if word < 0x80:
            if word_bits(word) is None:
                return False, 0
            if not config.written[word]:
                raise ValueError("read of configuration word 0x%02x of tile %d, never written" % (word, tile))
            return True, config.words[word]
        if MATCH_FIRST <= word <= MATCH_LAST:
            if self.enable[tile] or self.applied[tile]:
                return False, 0
            bank, symbol, half = (word >> 9) & 1, (word >> 1) & 0xFF, word & 1
            column = config.match[bank][symbol]
            if column is None:
                raise ValueError("read of a match word never written")
            return True, (column >> (32 * half)) & 0xFFFFFFFF
        return False, 0

    # streams
    def beat(self, stream, data, keep, last):
        count = 0
        while count < 8 and (keep >> count) & 1:
            count += 1
        if keep != (1 << count) - 1:
            raise ValueError("tkeep 0x%02x is not contiguous from byte 0" % keep)
        for index in range(count):
            self.byte(stream, (data >> (8 * index)) & 0xFF)
        if last:
            self.next_first[stream] = True

    def byte(self, stream, symbol):
        first = self.next_first[stream]
        self.next_first[stream] = False
        offset = self.offset[stream]
        self.offset[stream] = (offset + 1) & OFFSET_MASK
        for t in range(TILES):
            if self.stream_of[t] != stream:
                continue
            if first and self.enable[t] and not self.applied[t]:
                self.applied[t] = 1
                self.tiles[t] = Tile(self.configs[t])
            if not self.applied[t]:
                continue
            if first:
                self.check_determined(t)
            for state in self.tiles[t].step(symbol, first):
                self.records[t].append(report_beat(t, stream, state, offset))

    def check_determined(self, tile):
        """Every word that can change the tile's records has been written."""
        config = self.configs[tile]
        symbols = [x for x in range(256) if config.match[0][x] is not None and config.match[1][x] is not None]
        missing = [w for w in required_words(config, symbols) if not config.written[w]]
        if missing:
            raise ValueError("tile %d runs with words %s never written" % (tile, [hex(w) for w in sorted(missing)]))

    def take_records(self):
        records = self.records
        self.records = [[] for _ in range(TILES)]
        return records


def run_bytes(config, data, first_offset=0, tile=0, stream=0):
    """Records of one flow on one tile, for quick checks."""
    model = Tile(config)
    records = []
    for index, symbol in enumerate(data):
        for state in model.step(symbol, index == 0):
            records.append(report_beat(tile, stream, state, first_offset + index))
    return records
