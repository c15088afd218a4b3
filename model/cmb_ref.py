from collections import deque

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_INF = 0x7F800000
WORDS = 16
BANKS = 8
ROWS = 128


# FP32 FIELDS

def _fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def _is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def _is_inf(x):
    return x & 0x7FFFFFFF == FP32_INF


def _flush(x):
    # subnormal input becomes zero of the same sign
    if (x >> 23) & 0xFF == 0:
        return x & 0x80000000
    return x


def _round_pack(sign, magnitude, exponent, fraction_bits):
    # value = magnitude * 2**exponent, rounded to fraction_bits + 1 significand bits
    # with an unbounded exponent, then flushed below 2**-126 and saturated to infinity
    precision = fraction_bits + 1
    shift = magnitude.bit_length() - precision
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = exponent + shift + fraction_bits + 127
    width = 1 + 8 + fraction_bits
    sign_bit = sign << (width - 1)
    if biased >= 0xFF:
        return sign_bit | (0xFF << fraction_bits)
    if biased <= 0:
        return sign_bit
    return sign_bit | (biased << fraction_bits) | (kept & ((1 << fraction_bits) - 1))


def _significand(exponent_field, fraction):
    return (1 << 23) | fraction, exponent_field - 127 - 23


# CONVERSIONS

def bf16_to_fp32(b):
    return _flush((b & 0xFFFF) << 16)


def fp32_to_bf16(x):
    if _is_nan(x):
        return BF16_NAN
    x = _flush(x)
    sign, exponent_field, fraction = _fields(x)
    if exponent_field == 0xFF:
        return (sign << 15) | 0x7F80
    if exponent_field == 0:
        return sign << 15
    magnitude, exponent = _significand(exponent_field, fraction)
    return _round_pack(sign, magnitude, exponent, 7)


# OPERATIONS

def fp32_mul(a, b):
    if _is_nan(a) or _is_nan(b):
        return FP32_NAN
    a = _flush(a)
    b = _flush(b)
    sign_a, exponent_a, fraction_a = _fields(a)
    sign_b, exponent_b, fraction_b = _fields(b)
    sign = sign_a ^ sign_b
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0
    if _is_inf(a) or _is_inf(b):
        if zero_a or zero_b:
            return FP32_NAN
        return (sign << 31) | FP32_INF
    if zero_a or zero_b:
        return sign << 31
    magnitude_a, shift_a = _significand(exponent_a, fraction_a)
    magnitude_b, shift_b = _significand(exponent_b, fraction_b)
    return _round_pack(sign, magnitude_a * magnitude_b, shift_a + shift_b, 23)


def fp32_add(a, b):
    if _is_nan(a) or _is_nan(b):
        return FP32_NAN
    a = _flush(a)
    b = _flush(b)
    sign_a, exponent_a, fraction_a = _fields(a)
    sign_b, exponent_b, fraction_b = _fields(b)
    if _is_inf(a) and _is_inf(b):
        return a if sign_a == sign_b else FP32_NAN
    if _is_inf(a):
        return a
    if _is_inf(b):
        return b
    if exponent_a == 0 and exponent_b == 0:
        return (sign_a & sign_b) << 31
    if exponent_a == 0:
        return b
    if exponent_b == 0:
        return a
    magnitude_a, shift_a = _significand(exponent_a, fraction_a)
    magnitude_b, shift_b = _significand(exponent_b, fraction_b)
    base = min(shift_a, shift_b)
    total = (-1) ** sign_a * (magnitude_a << (shift_a - base)) + (-1) ** sign_b * (magnitude_b << (shift_b - base))
    if total == 0:
        return 0
    return _round_pack(1 if total < 0 else 0, abs(total), base, 23)


# COMBINE

def weight_active(w):
    return (w >> 23) & 0xFF != 0


def combine(values4, weights4):
    products = []
    for value, weight in zip(values4, weights4):
        if weight_active(weight):
            products.append(fp32_mul(bf16_to_fp32(value), weight))
        else:
            products.append(fp32_mul(0, 0))
    total = fp32_add(fp32_add(products[0], products[1]), fp32_add(products[2], products[3]))
    return fp32_to_bf16(total)


def element(word, index):
    return (word >> (16 * index)) & 0xFFFF


def combine_word(words4, weights4):
    result = 0
    for index in range(4):
        values = [element(word, index) for word in words4]
        result |= combine(values, weights4) << (16 * index)
    return result


# TILE ADDRESSING

def bank_of(row, word):
    return (word + row) % BANKS


def addr_of(row, word):
    return ((row & 0x7F) << 1) | ((word >> 3) & 1)


# PORT PACKING

class FillBeat:
    def __init__(self, tile, odd, last, addresses, words):
        self.tile = tile
        self.odd = odd
        self.last = last
        self.addresses = list(addresses)
        self.words = list(words)

    @classmethod
    def from_ports(cls, tile, odd, last, addr, data):
        addresses = [(addr >> (8 * j)) & 0xFF for j in range(4)]
        words = [(data >> (64 * j)) & ((1 << 64) - 1) for j in range(4)]
        return cls(tile, odd, last, addresses, words)

    def ports(self):
        addr = sum(a << (8 * j) for j, a in enumerate(self.addresses))
        data = sum(w << (64 * j) for j, w in enumerate(self.words))
        return self.tile, self.odd, self.last, addr, data


class Descriptor:
    def __init__(self, tile, last, rows, weights):
        self.tile = tile
        self.last = last
        self.rows = list(rows)
        self.weights = list(weights)

    @classmethod
    def from_ports(cls, tile, last, row, weight):
        rows = [(row >> (7 * s)) & 0x7F for s in range(4)]
        weights = [(weight >> (32 * s)) & 0xFFFFFFFF for s in range(4)]
        return cls(tile, last, rows, weights)

    def ports(self):
        row = sum(r << (7 * s) for s, r in enumerate(self.rows))
        weight = sum(w << (32 * s) for s, w in enumerate(self.weights))
        return self.tile, self.last, row, weight

    def active(self):
        return [weight_active(w) for w in self.weights]


def row_beats(tile, row, words16):
    # the four fill beats that write one row; beat b carries words of one bank parity
    beats = []
    for odd in (0, 1):
        for half in (0, 1):
            addresses = []
            words = []
            for j in range(4):
                bank = 2 * j + odd
                word = half * 8 + (bank - row) % BANKS
                addresses.append(addr_of(row, word))
                words.append(words16[word])
            beats.append(FillBeat(tile, odd, 0, addresses, words))
    return beats


def tile_beats(tile, rows128):
    beats = []
    for row, words16 in enumerate(rows128):
        beats.extend(row_beats(tile, row, words16))
    beats[-1].last = 1
    return beats


# REGISTERS

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_CLEAR = 0x00C
REG_REPLAYS = 0x010
REG_TOKENS = 0x014
REG_FILL_DROPS = 0x018
REG_DESC_DROPS = 0x01C
COUNTER_OFFSETS = (REG_REPLAYS, REG_TOKENS, REG_FILL_DROPS, REG_DESC_DROPS)
REVISION = 0x02


class Registers:
    # One clk cycle per step. Events are the ones the block registered in the cycle before,
    # and a write takes effect in the step that carries it.
    def __init__(self, lanes=4, revision=REVISION):
        self.lanes = lanes
        self.revision = revision
        self.reset()

    def reset(self):
        self.count_enable = 1
        self.counters = [0, 0, 0, 0]
        self.fill_dropped = 0
        self.desc_dropped = 0

    def ident(self):
        return 0x434D0000 | (self.revision << 8) | self.lanes

    def status(self, fill_ready=(1, 1), queue=0, holdoff=0, busy=0):
        return (fill_ready[0] | (fill_ready[1] << 1) | (queue << 4) | (holdoff << 8) | (busy << 9)
                | (self.fill_dropped << 10) | (self.desc_dropped << 11))

    def read(self, address, **status):
        word = (address >> 2) & 0x3FF
        if word == REG_ID >> 2:
            return self.ident()
        if word == REG_CTRL >> 2:
            return self.count_enable
        if word == REG_STATUS >> 2:
            return self.status(**status)
        for index, offset in enumerate(COUNTER_OFFSETS):
            if word == offset >> 2:
                return self.counters[index]
        return 0

    def step(self, replays=0, token=0, fill_drop=0, desc_drop=0, write=None):
        clear = 0
        ctrl = None
        if write is not None:
            address, data, strobe = write
            word = (address >> 2) & 0x3FF
            if strobe & 1 and word == REG_CLEAR >> 2:
                clear = data & 0xF
            if strobe & 1 and word == REG_CTRL >> 2:
                ctrl = data & 1

        events = (replays, token, fill_drop, desc_drop)
        for index, amount in enumerate(events):
            if clear >> index & 1:
                self.counters[index] = 0
            elif self.count_enable:
                self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

        # the drop wins over its own clear for the flag, and COUNT_EN does not gate it
        if fill_drop:
            self.fill_dropped = 1
        elif clear >> 2 & 1:
            self.fill_dropped = 0
        if desc_drop:
            self.desc_dropped = 1
        elif clear >> 3 & 1:
            self.desc_dropped = 0

        if ctrl is not None:
            self.count_enable = ctrl


# INSTANCE TRANSACTION MODEL

class Instance:
    def __init__(self, lanes=4):
        assert lanes in (2, 4)
        self.lanes = lanes
        self.memory = [[[None] * 256 for _ in range(BANKS)] for _ in range(2)]
        self.reset()

    def reset(self):
        # SRAM contents survive a reset, every other state is cleared
        self.full = [False, False]
        self.pending = deque()
        self.results = []
        self.tokens = []
        self.registers = Registers(self.lanes)

    @property
    def fill_drops(self):
        return self.registers.counters[2]

    def fill(self, beat):
        if self.full[beat.tile]:
            self.registers.step(fill_drop=1)
            return
        for j in range(4):
            self.memory[beat.tile][2 * j + beat.odd][beat.addresses[j]] = beat.words[j]
        if beat.last:
            self.full[beat.tile] = True
        self._drain()

    def descriptor(self, d):
        self.pending.append(d)
        self._drain()

    def read_word(self, tile, row, word):
        data = self.memory[tile][bank_of(row, word)][addr_of(row, word)]
        if data is None:
            raise ValueError(f"tile {tile} row {row} word {word} read before it was written")
        return data

    def _drain(self):
        while self.pending and self.full[self.pending[0].tile]:
            self._token(self.pending.popleft())

    def _token(self, d):
        active = d.active()
        weights = [w if a else 0 for w, a in zip(d.weights, active)]
        words = []
        for word in range(WORDS):
            slots = [self.read_word(d.tile, row, word) if a else 0 for row, a in zip(d.rows, active)]
            words.append(combine_word(slots, weights))
        if d.last:
            self.full[d.tile] = False
        self.registers.step(token=1)
        self.tokens.append(words)
        self.results.extend(token_beats(words, self.lanes))


def token_beats(words16, lanes):
    beats = []
    for word in words16:
        if lanes == 4:
            beats.append([word, 0])
        else:
            beats.append([word & 0xFFFFFFFF, 0])
            beats.append([word >> 32, 0])
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


# REPLAY SCHEDULER CYCLE MODEL

class Token:
    def __init__(self, rows, active=(True, True, True, True), available=2, tile=None, last=False):
        self.rows = list(rows)
        self.offsets = [row % BANKS for row in self.rows]
        self.active = list(active)
        self.available = available
        self.tile = tile
        self.last = last
        self.start = None
        self.end = None
        self.replays = 0
        self.longest_wait = 0
        self.releases = []

    @property
    def cycles(self):
        return self.end - self.start + 1


class ReplayScheduler:
    # edge numbers follow the pipeline table: a token captured at edge 0 is available
    # for its first decision at edge 2, a word issued at edge d may be released at d + 4
    LATENCY = 4
    RELEASE_TO_OUTPUT = 12

    def __init__(self, lanes=4, depth=8, lead=3, room_sees_release=False):
        self.lanes = lanes
        self.depth = depth
        self.lead = lead
        self.room_sees_release = room_sees_release
        self.spacing = 1 if lanes == 4 else 2
        self.edge = 1
        self.queue = deque()
        self.current = None
        self.pointers = [WORDS] * 4
        self.refused = [0] * 4
        self.fifos = [deque() for _ in range(4)]
        self.word_tokens = deque()
        self.last_release = -10
        self.popping = None
        self.tile_ready = [0, 0]
        self.on_tile_free = None
        self.finished = []
        self.last_end = 1
        self.peak_occupancy = 0
        self.peak_stored = 0

    def push(self, token):
        self.queue.append(token)

    def busy(self):
        return self.current is not None or self.queue or any(self.fifos) or self.popping is not None

    def _start_token(self, edge):
        if not self.queue:
            return
        token = self.queue[0]
        if edge < token.available or edge <= self.last_end:
            return
        if token.tile is not None:
            ready = self.tile_ready[token.tile]
            if ready is None or edge < ready:
                return
        self.queue.popleft()
        self.current = token
        token.start = edge
        self.word_tokens.extend([token] * WORDS)
        self.pointers = [0] * 4
        self.refused = [0] * 4

    def step(self):
        edge = self.edge + 1
        self.edge = edge
        occupancy = [len(fifo) for fifo in self.fifos]

        # release, from registered state only
        self._release(edge)
        if self.room_sees_release:
            occupancy = [len(fifo) for fifo in self.fifos]

        # decision
        if self.current is None:
            self._start_token(edge)
        token = self.current
        if token is not None:
            self._decide(token, edge, occupancy)

        # peaks, stored counts words from the crossbar register on
        for fifo in self.fifos:
            size = len(fifo)
            if size > self.peak_occupancy:
                self.peak_occupancy = size
            if size > self.peak_stored:
                recent = 0
                while recent < size and fifo[size - 1 - recent] > edge - self.LATENCY + 1:
                    recent += 1
                self.peak_stored = max(self.peak_stored, size - recent)

    def _decide(self, token, edge, occupancy):
        pointers = self.pointers
        active_pointers = [pointers[s] for s in range(4) if token.active[s]]
        slowest = min(active_pointers) if active_pointers else WORDS
        requests = {}
        grants = []
        for s in range(4):
            if pointers[s] >= WORDS or occupancy[s] >= self.depth:
                continue
            if not token.active[s]:
                grants.append(s)
                continue
            if pointers[s] > slowest + self.lead:
                continue
            bank = (pointers[s] + token.offsets[s]) % BANKS
            requests.setdefault(bank, []).append(s)
        for bank, slots in requests.items():
            winner = min(slots, key=lambda s: (pointers[s], s))
            grants.append(winner)
            for s in slots:
                if s == winner:
                    self.refused[s] = 0
                else:
                    self.refused[s] += 1
                    token.replays += 1
                    token.longest_wait = max(token.longest_wait, self.refused[s])
        for s in grants:
            self.fifos[s].append(edge)
            pointers[s] += 1
        if all(p == WORDS for p in pointers):
            token.end = edge
            self.last_end = edge
            self.current = None
            self.finished.append(token)
            if token.tile is not None and token.last:
                self.tile_ready[token.tile] = None
                if self.on_tile_free is not None:
                    self.on_tile_free(token.tile, edge)

    def _release(self, edge):
        if self.popping is not None and self.popping <= edge:
            for fifo in self.fifos:
                fifo.popleft()
            self.popping = None
        if self.popping is not None or edge - self.last_release < self.spacing:
            return
        if not all(fifo and fifo[0] + self.LATENCY <= edge for fifo in self.fifos):
            return
        owner = self.word_tokens.popleft() if self.word_tokens else None
        if owner is None:
            raise RuntimeError("released word belongs to no token")
        owner.releases.append(edge)
        self.last_release = edge
        if self.spacing == 1:
            for fifo in self.fifos:
                fifo.popleft()
        else:
            self.popping = edge + 1

    def run(self, limit=10 ** 7):
        while self.busy():
            self.step()
            if self.edge > limit:
                raise RuntimeError("scheduler did not drain")
        return self.finished
