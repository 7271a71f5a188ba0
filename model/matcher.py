import math
import random

HEADER_LENGTH = 32
CANDIDATES = 4              # k and q both run over 0 to 3
WORD_BITS = 24
WORD_MASK = (1 << WORD_BITS) - 1
M_STEP = 1 << 20            # 281.25 MHz, the alias spacing of the raised-power FFT
K_STEP = 1 << 22            # 1.125 GHz, a quarter turn per symbol
SYMBOL_RATE = 4.5e9
POLARIZATIONS = 8           # index 2s + p for subcarrier s, p = 0 for X and 1 for Y

IDLE = 0
ACQUIRE = 1
MATCH = 2
QUAD = 3
TRACK = 4


def signed(value, bits=WORD_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(word):
    return word & WORD_MASK


def word_from_hz(frequency):
    return wrap(round(frequency * (1 << WORD_BITS) / SYMBOL_RATE))


def hz_from_word(word):
    return signed(word) * SYMBOL_RATE / (1 << WORD_BITS)


# HARD DECISIONS

def decision(i, q):
    """Quadrant index of a symbol with two's complement I and Q."""
    if q >= 0:
        return 0 if i >= 0 else 1
    return 2 if i < 0 else 3


def word_decisions(word):
    """Decisions of the eight slots of a 128-bit symbol word, slot 0 first."""
    result = []
    for slot in range(8):
        i = signed(word >> (16 * slot), 8)
        q = signed(word >> (16 * slot + 8), 8)
        result.append(decision(i, q))
    return result


def stream_decisions(words, polarization):
    """Decisions of one polarization (0 X, 1 Y) over delivered words, in time order."""
    result = []
    for word in words:
        slots = word_decisions(word)
        result.extend(slots[2 * t + polarization] for t in range(4))
    return result


def symbol_word(symbols):
    """128-bit word from eight (I, Q) pairs in slot order."""
    word = 0
    for slot, (i, q) in enumerate(symbols):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * slot)
    return word


def quadrant_point(index, amplitude=90):
    """A QPSK point in quadrant index 0 to 3."""
    i = amplitude if index in (0, 3) else -amplitude
    q = amplitude if index in (0, 1) else -amplitude
    return i, q


# HEADER

def header_symbols(low, high):
    """Header from HEADER_LO and HEADER_HI, symbol n in bits 2n+1..2n."""
    value = (low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32)
    return [(value >> (2 * n)) & 3 for n in range(HEADER_LENGTH)]


def header_registers(header):
    value = 0
    for n, symbol in enumerate(header):
        value |= (symbol & 3) << (2 * n)
    return value & 0xFFFFFFFF, value >> 32


# CORRELATION

def correlation(window, header):
    """counts[k][q] = number of n with (d[n] - k*n - q) mod 4 == h[n]."""
    assert len(window) == HEADER_LENGTH and len(header) == HEADER_LENGTH
    counts = [[0] * CANDIDATES for _ in range(CANDIDATES)]
    for k in range(CANDIDATES):
        for n in range(HEADER_LENGTH):
            q = (window[n] - k * n - header[n]) % 4
            counts[k][q] += 1
    return counts


def window_hit(window, header, threshold, ks=range(CANDIDATES)):
    """Lowest k, then lowest q, whose count reaches the threshold, or None."""
    counts = correlation(window, header)
    for k in ks:
        for q in range(CANDIDATES):
            if counts[k][q] >= threshold:
                return k, q
    return None


def match(decisions, header, threshold, ks=range(CANDIDATES)):
    """First window position with a hit, as (position, k, q), or None.

    position is the index in decisions of the window's first symbol.
    """
    for position in range(len(decisions) - HEADER_LENGTH + 1):
        hit = window_hit(decisions[position:position + HEADER_LENGTH], header, threshold, ks)
        if hit is not None:
            return (position,) + hit
    return None


def search(decisions, header, threshold, window):
    """MATCH search: windows lying inside the first `window` symbols, all 16 candidates."""
    return match(decisions[:window], header, threshold)


def quad_search(streams, header, threshold, window):
    """QUAD search: q alone (k = 0) on each polarization, in index order.

    streams: eight decision lists, index 2s + p. Returns eight (position, q) or None.
    """
    result = []
    for stream in streams:
        hit = match(stream[:window], header, threshold, ks=(0,))
        result.append(None if hit is None else (hit[0], hit[2]))
    return result


def class_counts(window, header):
    """The decomposition the correlator uses: E, O, P, R per value v.

    e[n] = d[n] - h[n] and g[n] = e[n] - n (mod 4). E and P count even n,
    O and R odd n, E and O on e, P and R on g.
    """
    e = [(window[n] - header[n]) % 4 for n in range(HEADER_LENGTH)]
    g = [(e[n] - n) % 4 for n in range(HEADER_LENGTH)]
    table = {}
    for name, values, parity in (("E", e, 0), ("O", e, 1), ("P", g, 0), ("R", g, 1)):
        table[name] = [sum(1 for n in range(parity, HEADER_LENGTH, 2) if values[n] == v)
                       for v in range(CANDIDATES)]
    return table


def counts_from_classes(table):
    """counts[k][q] rebuilt from E, O, P and R."""
    e, o, p, r = table["E"], table["O"], table["P"], table["R"]
    counts = [[0] * CANDIDATES for _ in range(CANDIDATES)]
    for q in range(CANDIDATES):
        counts[0][q] = e[q] + o[q]
        counts[1][q] = p[q] + r[q]
        counts[2][q] = e[q] + o[(q + 2) % 4]
        counts[3][q] = p[q] + r[(q + 2) % 4]
    return counts


# FREQUENCY STEPS

def match_word(base, m):
    return wrap(base + m * M_STEP)


def step_word(base, m, k):
    return wrap(base + m * M_STEP + k * K_STEP)


def alias_base(true_word, start_word=0):
    """Word the estimation rounds settle on: the alias of true_word nearest start_word."""
    residual = signed(true_word - start_word)
    aliases = round(residual / M_STEP)
    return wrap(true_word - aliases * M_STEP)


def residual_steps(true_word, loaded_word):
    """(m, k) with true - loaded = m*2^20 + k*2^22 (mod 2^24), or None off the grid."""
    residual = wrap(true_word - loaded_word)
    if residual % M_STEP:
        return None
    steps = residual // M_STEP
    return steps % 4, steps // 4


# CONTROLLER SEQUENCING

class Controller:
    """Transaction-level model of the frequency controller.

    Events are the calls below; every load sent is appended to `loads` as
    (word, restart). Every load, and IDLE, abandons the estimation rounds in
    flight, which then report nothing. Timing (busy, settle, window budgets,
    search time-outs) is left to the RTL.
    """

    def __init__(self, freq_init=0, acq_rounds=3, match_enable=True, track_enable=True,
                 continuous=False):
        self.freq_init = wrap(freq_init)
        self.acq_rounds = acq_rounds
        self.match_enable = match_enable
        self.track_enable = track_enable
        self.continuous = continuous
        self.state = IDLE
        self.word = 0
        self.base = 0
        self.m = 0
        self.k = 0
        self.matched = False
        self.rounds = 0
        self.acquire_count = 0
        self.quad_x = [0] * 4
        self.quad_y = [0] * 4
        self.loads = []
        self.in_flight = []     # words recorded by the rounds in flight, oldest first

    @property
    def expected_epoch(self):
        return len(self.loads) & 1

    def _load(self, word, restart):
        self.word = wrap(word)
        self.loads.append((self.word, restart))
        self.in_flight = []
        if restart:
            self.quad_x = [0] * 4
            self.quad_y = [0] * 4

    def _enter_acquire(self):
        self.state = ACQUIRE
        self.acquire_count = 0
        self._leave_acquire_when_done()

    def _leave_acquire_when_done(self):
        if self.acquire_count < self.acq_rounds:
            return
        if self.match_enable:
            self.state = MATCH
            self.base = self.word
            self.m = 0
            self.k = 0
            self.matched = False
            self._load(match_word(self.base, 0), True)
        else:
            self.state = TRACK

    def enable(self):
        if self.state != IDLE:
            return
        self.m = 0
        self.k = 0
        self.matched = False
        self.rounds = 0
        self._load(self.freq_init, True)
        self._enter_acquire()

    def disable(self):
        self.state = IDLE
        self.in_flight = []

    def round_enable(self):
        return self.state == ACQUIRE or (self.state == TRACK and self.track_enable)

    def round_start(self):
        """A round starts and records F; the estimator holds at most two."""
        if not self.round_enable() or len(self.in_flight) == 2:
            return False
        self.in_flight.append(self.word)
        return True

    def round_done(self, round_result):
        """The oldest round in flight ends. Returns True when its result is applied.

        A round abandoned by a load or by IDLE never ends, so with no round in
        flight there is nothing to apply.
        """
        if not self.in_flight:
            return False
        self.in_flight.pop(0)
        if not self.round_enable():
            return False
        self._load(round_result, False)
        self.rounds = (self.rounds + 1) & 0xFF
        if self.state == ACQUIRE:
            self.acquire_count += 1
            self._leave_acquire_when_done()
        return True

    def match_done(self, hit):
        """hit: (k, q) or None, for the search under the current m."""
        assert self.state == MATCH
        if hit is not None:
            self.k = hit[0]
            self.matched = True
            self._load(step_word(self.base, self.m, self.k), True)
            self.state = QUAD
        elif self.m < 3:
            self.m += 1
            self._load(match_word(self.base, self.m), True)
        else:
            self._load(self.base, True)
            self._enter_acquire()

    def quad_found(self, polarization, q):
        assert self.state == QUAD
        target = self.quad_y if polarization & 1 else self.quad_x
        target[polarization >> 1] = q

    def quad_done(self):
        assert self.state == QUAD
        if self.continuous:
            self._enter_acquire()
        else:
            self.state = TRACK

    def status(self):
        """STATE, FREQ and QUAD register values."""
        state = (self.state | (self.m << 4) | (self.k << 6) | (int(self.matched) << 8)
                 | (self.rounds << 16))
        quad = 0
        for s in range(4):
            quad |= (self.quad_x[s] << (4 * s)) | (self.quad_y[s] << (4 * s + 2))
        return state, self.word, quad


# CHANNEL ABSTRACTION

class Channel:
    """Decisions at the partitions' outputs for a given word in force.

    The true offset is a word. When the residual (true - loaded) is a whole
    number of quarter turns per symbol, the fourth-power phase estimate locks and
    symbol n of polarization p leaves turned by k*n + a_p quarter turns, where
    a_p is the quadrant the estimate settled on after the last restart. Any
    other residual leaves the constellation turning by the residual itself.
    """

    def __init__(self, true_word, header, frame_length=512, header_offset=0, seed=1):
        self.true_word = wrap(true_word)
        self.header = list(header)
        self.frame_length = frame_length
        self.header_offset = header_offset
        self.random = random.Random(seed)
        self.ambiguity = [0] * POLARIZATIONS
        self.phase = [self.random.random() for _ in range(POLARIZATIONS)]
        self.restart()

    def restart(self):
        self.ambiguity = [self.random.randrange(4) for _ in range(POLARIZATIONS)]

    def transmitted(self, polarization, index):
        position = (index - self.header_offset) % self.frame_length
        if position < HEADER_LENGTH:
            return self.header[position]
        return random.Random((polarization << 40) ^ (index * 2654435761)).randrange(4)

    def decisions(self, loaded_word, quad, polarization, start, length):
        """length decisions of one polarization from absolute symbol index start."""
        residual = wrap(self.true_word - loaded_word)
        result = []
        for index in range(start, start + length):
            symbol = self.transmitted(polarization, index)
            if residual % K_STEP == 0:
                turns = (residual // K_STEP) * index + self.ambiguity[polarization]
                value = symbol + turns
            else:
                angle = (symbol + 0.5) / 4 + residual * index / (1 << WORD_BITS) \
                    + self.phase[polarization]
                value = math.floor(4 * (angle % 1.0))
            result.append((value - quad[polarization]) % 4)
        return result


def acquire(true_word, header, threshold=28, window=1024, header_offset=0, start=200,
            frame_length=512, freq_init=0, seed=1):
    """Runs MATCH and QUAD against a Channel from the alias the rounds settle on.

    Returns (controller, channel, searches), searches being the MATCH results per m.
    """
    channel = Channel(true_word, header, frame_length, header_offset, seed)
    controller = Controller(freq_init=freq_init, acq_rounds=1)
    controller.enable()
    base = alias_base(true_word, freq_init)
    assert controller.round_start()
    assert controller.round_done(base)
    assert controller.state == MATCH

    def quads():
        return [controller.quad_y[p >> 1] if p & 1 else controller.quad_x[p >> 1]
                for p in range(POLARIZATIONS)]

    searches = []
    position = start
    while controller.state == MATCH:
        channel.restart()
        stream = channel.decisions(controller.word, quads(), 0, position, window)
        hit = search(stream, header, threshold, window)
        searches.append(hit)
        controller.match_done(None if hit is None else hit[1:])
        position += window
    if controller.state != QUAD:
        return controller, channel, searches

    channel.restart()
    streams = [channel.decisions(controller.word, quads(), p, position, window)
               for p in range(POLARIZATIONS)]
    for polarization, found in enumerate(quad_search(streams, header, threshold, window)):
        if found is not None:
            controller.quad_found(polarization, found[1])
    controller.quad_done()
    return controller, channel, searches
