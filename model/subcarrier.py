import math

TURN = 1 << 24
PHASE_MASK = TURN - 1
QUARTER_TURN = 1 << 22
BLOCK_ADVANCES = 32
CORDIC_ITERATIONS = 14

# Stage offsets in advances after the advance in which word n enters the pipeline
ACCUMULATE_STAGE = 5    # moments of word n added to the block sums in advance n+5
RAISED_POWER_STAGE = 6  # sample of word n registered in advance n+6, rp_valid in advance n+7
BLOCK_END_STAGE = 37    # block b read from the accumulators in advance 32b+37
COMMIT_STAGE = 67       # u of block b written at the end of advance 32b+67
OUTPUT_NCO_STAGE = 68   # output NCO, block phase and quadrant applied in advance n+68
EMERGE_STAGE = 71       # derotated word n written to the output stage in advance n+71
DELIVERY_STAGE = 72     # word n delivered in advance n+72 or a stall cycle after it
LATENCY_ADVANCES = 73   # counted at the pins, from acceptance to delivery


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cos_sin_entry(index):
    angle = 2.0 * math.pi * index / 1024.0
    c = max(-255, min(255, round(256.0 * math.cos(angle))))
    s = max(-255, min(255, round(256.0 * math.sin(angle))))
    return c, s


COS_SIN = [cos_sin_entry(a) for a in range(1024)]
CORDIC_ANGLES = [round(65536.0 * math.atan(2.0 ** -i) / (2.0 * math.pi))
                 for i in range(CORDIC_ITERATIONS)]


def table_index(phase):
    return ((phase + (1 << 13)) >> 14) & 1023


def derotate(i, q, phase, bits):
    c, s = COS_SIN[table_index(phase)]
    real = sat(rshift_round(i * c + q * s, 8), bits)
    imag = sat(rshift_round(q * c - i * s, 8), bits)
    return real, imag


def get_symbol(word, slot):
    i = to_signed(word >> (16 * slot), 8)
    q = to_signed(word >> (16 * slot + 8), 8)
    return i, q


def put_symbol(i, q, slot):
    return ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * slot)


def lane_slots(cov_lanes):
    """(slot, polarization, instant) of each covariance lane."""
    if not 2 <= cov_lanes <= 6:
        raise ValueError("COV_LANES must be 2 to 6")
    step = 4 // ((cov_lanes + 1) // 2)
    lanes = []
    for lane in range(cov_lanes):
        pol = lane % 2
        instant = ((lane // 2) * step + pol) % 4
        lanes.append((2 * instant + pol, pol, instant))
    return lanes


def lane_point(i, q, phase):
    """Derotated, squared and requantized point (xq, yq) of one lane symbol."""
    zr, zi = derotate(i, q, phase, 9)
    x = zr * zr - zi * zi
    y = 2 * zr * zi
    return sat(rshift_round(x, 7), 11), sat(rshift_round(y, 7), 11)


def raised_power(xq, yq, shift):
    rp_i = sat(rshift_round(xq * xq - yq * yq, shift), 8)
    rp_q = sat(rshift_round(2 * xq * yq, shift), 8)
    return (rp_i & 0xFF) | ((rp_q & 0xFF) << 8)


def axis_angle(sxx, syy, sxy):
    """CORDIC angle z (16 bits, 2^-16 turn) of (Sxx - Syy, 2 Sxy), None for A = B = 0."""
    a = to_signed(sxx - syy, 32)
    b = to_signed(2 * sxy, 32)
    if a == 0 and b == 0:
        return None
    length = max(abs(a), abs(b)).bit_length()
    if length > 16:
        a >>= length - 16
        b >>= length - 16
    else:
        a <<= 16 - length
        b <<= 16 - length
    if a < 0:
        x, y, z = -a, -b, 1 << 15
    else:
        x, y, z = a, b, 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
        z &= 0xFFFF
    return z


def block_phase(z):
    """Block phase p in [-2^21, 2^21), 2^-24 turn, from the CORDIC angle z."""
    p = (to_signed(z, 16) << 6) - (1 << 21)
    if p < -(1 << 21):
        p += QUARTER_TURN
    return p


def unwrap(p, previous):
    d = to_signed(p - previous, 22)
    return (previous + d) & PHASE_MASK


class SubcarrierModel:
    """Partition model in advances. Call load, set_quad and set_config between advances."""

    def __init__(self, cov_lanes=4, min_valid=8, rp_shift=5):
        self.lanes = lane_slots(cov_lanes)
        self.min_valid = min_valid
        self.rp_shift = rp_shift
        self.quad_x = 0
        self.quad_y = 0
        self.advances = 0
        self.theta = 0
        self.freq = 0
        self.pending_load = None     # caught, not yet taken by the input NCO
        self.busy = False            # until the output NCO has taken the load
        self.entries = {}            # advance -> entry record of the word or bubble
        self.blocks = {}             # block -> sums, count and restart flag
        self.commits = {}            # advance -> new u, holds and history of a block
        self.u = [0, 0]
        self.has_history = [False, False]
        self.epoch = 0
        self.out_words = []
        self.rp_samples = []
        self.block_phases = []
        self.block_holds = []        # per block: (held_x, held_y)
        self.last_sample = None      # raised-power sample of the last advance, or None
        self.last_emerged = None     # (valid, word) written to the output stage in the last advance

    # Pin events between advances
    def load(self, word, restart):
        if self.busy:
            return False
        self.pending_load = (word & PHASE_MASK, bool(restart))
        self.busy = True
        return True

    def set_quad(self, quad_x, quad_y):
        self.quad_x = quad_x & 3
        self.quad_y = quad_y & 3

    def set_config(self, min_valid=None, rp_shift=None):
        if min_valid is not None:
            self.min_valid = min_valid & 63
        if rp_shift is not None:
            self.rp_shift = rp_shift & 15

    @property
    def sts_phase(self):
        return self.u[0] >> 16, self.u[1] >> 16

    # One advance
    def advance(self, word=None):
        m = self.advances
        self._enter(m, word)
        self._raised_power(m - RAISED_POWER_STAGE)
        if m >= BLOCK_END_STAGE and (m - BLOCK_END_STAGE) % BLOCK_ADVANCES == 0:
            self._block_end((m - BLOCK_END_STAGE) // BLOCK_ADVANCES)
        self._output(m - OUTPUT_NCO_STAGE)
        self._emerge(m - EMERGE_STAGE)
        if m in self.commits:
            u_x, u_y, held_x, held_y, history = self.commits.pop(m)
            self.u = [u_x, u_y]
            self.has_history = history
            self.block_phases.append((u_x, u_y, held_x or held_y))
            self.block_holds.append((held_x, held_y))
        self.entries.pop(m - EMERGE_STAGE, None)
        self.advances += 1

    def _enter(self, m, word):
        mark = m % BLOCK_ADVANCES == 0 and self.pending_load is not None
        restart = False
        if mark:
            self.freq, restart = self.pending_load
            self.pending_load = None
        entry = {"word": word, "theta": self.theta, "freq": self.freq, "mark": mark, "point0": None}
        block = self.blocks.setdefault(m // BLOCK_ADVANCES, {
            "sums": [[0, 0, 0], [0, 0, 0]], "count": 0, "restart": False})
        if mark:
            block["restart"] = restart
        if word is not None:
            block["count"] += 1
            for lane, (slot, pol, instant) in enumerate(self.lanes):
                i, q = get_symbol(word, slot)
                phase = (self.theta + instant * self.freq) & PHASE_MASK
                xq, yq = lane_point(i, q, phase)
                sums = block["sums"][pol]
                sums[0] += xq * xq
                sums[1] += yq * yq
                sums[2] += xq * yq
                if lane == 0:
                    entry["point0"] = (xq, yq)
            self.theta = (self.theta + 4 * self.freq) & PHASE_MASK
        self.entries[m] = entry

    def _raised_power(self, n):
        self.last_sample = None
        if n < 0:
            return
        entry = self.entries[n]
        if entry["mark"]:
            self.epoch ^= 1
        if entry["word"] is not None:
            xq, yq = entry["point0"]
            self.last_sample = (raised_power(xq, yq, self.rp_shift), self.epoch)
            self.rp_samples.append(self.last_sample)

    def _block_end(self, b):
        block = self.blocks.pop(b)
        history = list(self.has_history)
        if block["restart"]:
            history = [False, False]
        u_new = list(self.u)
        held = [False, False]
        for pol in range(2):
            z = axis_angle(*block["sums"][pol])
            held[pol] = block["count"] < max(1, self.min_valid) or z is None
            if held[pol]:
                continue
            p = block_phase(z)
            u_new[pol] = unwrap(p, self.u[pol]) if history[pol] else p & PHASE_MASK
            history[pol] = True
        commit = BLOCK_ADVANCES * b + COMMIT_STAGE
        self.commits[commit] = (u_new[0], u_new[1], held[0], held[1], history)

    def _output(self, n):
        if n < 0:
            return
        entry = self.entries[n]
        if entry["mark"]:
            self.busy = False
        if entry["word"] is None:
            entry["out"] = None
            return
        out = 0
        quad = (self.quad_x, self.quad_y)
        for slot in range(8):
            instant, pol = slot // 2, slot % 2
            i, q = get_symbol(entry["word"], slot)
            phase = (entry["theta"] + instant * entry["freq"] + self.u[pol] + quad[pol] * QUARTER_TURN) & PHASE_MASK
            out_i, out_q = derotate(i, q, phase, 8)
            out |= put_symbol(out_i, out_q, slot)
        entry["out"] = out
        self.out_words.append(out)

    def _emerge(self, n):
        if n < 0:
            self.last_emerged = (False, None)
            return
        out = self.entries[n]["out"]
        self.last_emerged = (out is not None, out)


class SubcarrierPins:
    """Cycle model of the partition ports. step() takes the inputs of one cycle and
    returns the outputs seen in that cycle, before its clock edge."""

    def __init__(self, cov_lanes=4):
        self.cov_lanes = cov_lanes
        self.quad = (0, 0)
        self.config = (8, 5)
        self._reset()

    def _reset(self):
        self.model = SubcarrierModel(self.cov_lanes, *self.config)
        self.model.set_quad(*self.quad)
        self.arrival = None          # pin register: the word accepted in the last cycle
        self.queue = []              # two entries behind the pin register
        self.in_ready = 1
        self.held = []               # two output entries, oldest first
        self.out_data = None         # oldest word held, else the last word delivered
        self.stall = 0
        self.report = False          # a sample waits for the next advance
        self.rp_data = None
        self.rp_epoch = 0
        self.sts_phase = (0, 0)

    def outputs(self, rst_n=1, bist_mode=0):
        live = rst_n and not bist_mode
        return {
            "in_ready": int(bool(self.in_ready and live)),
            "out_valid": int(bool(self.held) and live),
            "out_data": self.out_data,
            "rp_valid": int(self.report and not self.stall),
            "rp_data": self.rp_data,
            "rp_epoch": self.rp_epoch,
            "freq_busy": int(self.model.busy),
            "sts_phase_x": self.sts_phase[0],
            "sts_phase_y": self.sts_phase[1],
        }

    def step(self, rst_n=1, in_valid=0, in_data=0, out_ready=0, freq_load=0, freq_word=0,
             freq_restart=0, quad_x=0, quad_y=0, cfg_min_valid=8, cfg_rp_shift=5, bist_mode=0):
        seen = self.outputs(rst_n, bist_mode)
        if not rst_n or bist_mode:
            self.quad = (quad_x, quad_y)
            self.config = (cfg_min_valid, cfg_rp_shift)
            self._reset()
            return seen

        accept = bool(in_valid and seen["in_ready"])
        deliver = bool(seen["out_valid"] and out_ready)
        advance = not self.stall

        # Entry: the oldest queued word, else the pin register
        entering = None
        if advance:
            if self.queue:
                entering = self.queue.pop(0)
            else:
                entering, self.arrival = self.arrival, None
        if self.arrival is not None:
            self.queue.append(self.arrival)
        assert len(self.queue) <= 2
        self.arrival = in_data if accept else None
        self.in_ready = int(len(self.queue) + (self.arrival is not None) <= 1)

        # Output entries, written only in an advance, read at the pins
        if deliver:
            self.held.pop(0)
        if advance:
            emerged = self._advance(entering)
            if emerged is not None:
                self.held.append(emerged)
        assert len(self.held) <= 2
        if self.held:
            self.out_data = self.held[0]
        self.stall = int(seen["out_valid"] and not out_ready)

        # Pin registers
        if freq_load and not seen["freq_busy"]:
            self.model.load(freq_word, freq_restart)
        self.quad = (quad_x, quad_y)
        self.model.set_quad(quad_x, quad_y)
        self.config = (cfg_min_valid, cfg_rp_shift)
        self.model.set_config(cfg_min_valid, cfg_rp_shift)
        return seen

    def _advance(self, word):
        self.model.advance(word)
        sample = self.model.last_sample
        self.report = sample is not None
        if sample is not None:
            self.rp_data = sample[0]
        self.rp_epoch = self.model.epoch
        self.sts_phase = self.model.sts_phase
        valid, out = self.model.last_emerged
        return out if valid else None
