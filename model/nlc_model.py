# ---------------------------------------------------------------------------
# nlc_model.py : cycle-accurate reference model of Laredo-NLC
# ---------------------------------------------------------------------------

from collections import deque

# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------


def rnd(v, k):
    if k == 0:
        return v
    return (v + (1 << (k - 1))) >> k


def sat(v, n):
    high = (1 << (n - 1)) - 1
    if v > high:
        return high
    low = -high - 1
    if v < low:
        return low
    return v


def sat_u8(v):
    if v > 255:
        return 255
    if v < 0:
        return 0
    return v


def sign(v):
    return (v > 0) - (v < 0)


def signed(v, n):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID_BASE = 0x4E4C0000
PART_VERSION = 0x02
LATENCY_RESET = 24
FILL_LIMIT = 127
COUNT_BITS = 15

ADDR_ID = 0x000
ADDR_STATUS = 0x001
ADDR_DEC_LATENCY = 0x002
READER_BASES = (0x100, 0x200)

CONTROL = 0x00
GAINS = 0x01
TARGET = 0x02
TARGET_TAIL = 0x03
TA_THRESH = 0x04
COEF = 0x05
BASELINE = 0x06
TABLE_INDEX = 0x08
TABLE_LO = 0x09
TABLE_HI = 0x0A

RESET_VALUES = {
    CONTROL:     0x1F,
    GAINS:       0x48656,
    TARGET:      0x10202010,
    TARGET_TAIL: 0x3000,
    TA_THRESH:   0x03000400,
    TABLE_INDEX: 0,
}

FIELD_MASKS = {
    CONTROL:     0x0000001F,
    GAINS:       0x000FFFFF,
    TARGET:      0xFFFFFFFF,
    TARGET_TAIL: 0x0000FFFF,
    TA_THRESH:   0x0FFF0FFF,
    TABLE_INDEX: 0x000000FF,
}


# ---------------------------------------------------------------------------
# One group of four samples as it passes the sample path
# ---------------------------------------------------------------------------


class Group:
    __slots__ = ("x", "flags", "base", "r", "q", "p", "y5", "bits", "index",
                 "offsets", "z", "y", "out", "valid", "out_word", "erase_word")

    @classmethod
    def idle(cls):
        # stage contents after the clear with zero on the sample pins
        g = cls()
        g.x = (0, 0, 0, 0)
        g.flags = (0, 0, 0, 0)
        g.base = 0
        g.r = g.q = g.p = g.y5 = g.z = g.y = g.out = (0, 0, 0, 0)
        g.bits = (1, 1, 1, 1)
        g.index = 0xFF
        g.offsets = (0, 0, 0, 0)
        g.valid = False
        g.out_word = 0
        g.erase_word = 0
        return g


# ---------------------------------------------------------------------------
# One reader
# ---------------------------------------------------------------------------


class Reader:

    def __init__(self, sample_w):
        self.W = sample_w
        self.scale = 1 << (sample_w - 8)
        self.square_shift = 2 * sample_w - 10
        self.product_shift = 20 - sample_w
        self.out_shift = sample_w - 10
        self.reset()

    def reset(self):
        self.regs = dict(RESET_VALUES)
        self.decode()
        self.build_ideal()
        self.staged = (0, 0)

        # loops
        self.acc = 0
        self.cacc = 0
        self.b = 0
        self.c = 0
        self.table = [(0, 0, 0, 0)] * 256

        # sample path, pipe[k] holds the group in stage k
        self.pipe = [Group.idle() for _ in range(12)]
        self.last_out = self.pipe[11]
        self.edge = 0

        # thermal-asperity detector
        self.ta_window = [0] * 16
        self.ta_pos = 0
        self.ta_sum = 0
        self.ta_state = 0

        # delay buffer and decision path
        idle = Group.idle()
        self.delay = [idle] * 64
        self.fill = 0
        self.update_count = 0
        self.prev_bits = 0
        self.prev_valid = 0
        self.acc_steps = deque([None] * 4)
        self.coef_steps = deque([None] * 4)
        self.table_updates = deque([None] * 5)
        self.decision = None

    def decode(self):
        regs = self.regs
        control = regs[CONTROL]
        self.base_en = control & 1
        self.asym_en = (control >> 1) & 1
        self.table_en = (control >> 2) & 1
        self.ta_en = (control >> 3) & 1
        self.leak_en = (control >> 4) & 1
        gains = regs[GAINS]
        self.kb_norm = gains & 0xF
        self.kb_fast = (gains >> 4) & 0xF
        self.kc = (gains >> 8) & 0xF
        self.kt = (gains >> 12) & 0xF
        self.kl = (gains >> 16) & 0xF
        target = regs[TARGET]
        tail = regs[TARGET_TAIL]
        self.h = tuple(signed(target >> (8 * k), 8) for k in range(4)) + (signed(tail, 8),)
        self.level = (tail >> 8) & 0xFF
        thresh = regs[TA_THRESH]
        self.ta_on = thresh & 0xFFF
        self.ta_off = (thresh >> 16) & 0xFFF

    def build_ideal(self):
        # ideal samples for every pair of decision nibbles; a(4n+i-k) is bit i+4-k, previous cycle in bits 3:0
        W = self.W
        h0, h1, h2, h3, h4 = self.h
        self.ideal = []
        for pair in range(256):
            a = [1 if (pair >> k) & 1 else -1 for k in range(8)]
            self.ideal.append(tuple(sat(self.scale * (h0 * a[i + 4] + h1 * a[i + 3] + h2 * a[i + 2]
                                                      + h3 * a[i + 1] + h4 * a[i]), W)
                                    for i in range(4)))

    def window_open(self):
        if self.table_en:
            return False
        return all(update is None for update in self.table_updates)

    def restart_fill(self):
        self.fill = 0

    # -----------------------------------------------------------------------
    # Register bank of the reader
    # -----------------------------------------------------------------------

    def reg_write(self, offset, data):
        if offset in FIELD_MASKS:
            self.regs[offset] = data & FIELD_MASKS[offset]
            self.decode()
            if offset in (TARGET, TARGET_TAIL):
                self.build_ideal()
            return False
        if offset == COEF:
            self.cacc = signed(data, 12) * 256
            return False
        if offset in (TABLE_LO, TABLE_HI):
            if not self.window_open():
                return True
            if offset == TABLE_LO:
                self.staged = (signed(data, 16), signed(data >> 16, 16))
            else:
                # whole entry replaced at once, the update pipeline being empty
                self.table[self.regs[TABLE_INDEX]] = self.staged + (signed(data, 16), signed(data >> 16, 16))
            return False
        return True

    def reg_read(self, offset):
        if offset in FIELD_MASKS:
            return self.regs[offset], False
        if offset == COEF:
            return self.c & 0xFFFFFFFF, False
        if offset == BASELINE:
            return self.b & 0xFFFFFFFF, False
        if offset in (TABLE_LO, TABLE_HI):
            if not self.window_open():
                return 0, True
            entry = self.table[self.regs[TABLE_INDEX]]
            lanes = entry[0:2] if offset == TABLE_LO else entry[2:4]
            return (lanes[0] & 0xFFFF) | (lanes[1] & 0xFFFF) << 16, False
        return 0, True

    # -----------------------------------------------------------------------
    # Decision path, at edge D0
    # -----------------------------------------------------------------------

    def decide(self, dec_bits, dec_valid, latency):
        ideal = self.ideal[dec_bits << 4 | self.prev_bits]

        # error of the stored group
        entry = self.delay[(self.edge - 12 - latency) & 63]
        errors = [entry.y[i] - ideal[i] for i in range(4)]
        flagged = any(entry.flags)
        update = dec_valid and self.prev_valid and self.fill >= latency + 1
        self.prev_bits = dec_bits
        self.prev_valid = dec_valid

        # loop steps
        acc_step = None
        coef_step = None
        table_update = None
        if update and self.base_en:
            shift = self.kb_fast if flagged else self.kb_norm
            acc_step = rnd(sum(errors) * 64, shift)
        if update and self.asym_en and not flagged:
            level = self.level * self.scale
            total = 0
            for i in range(4):
                total += sign(abs(ideal[i]) - level) * errors[i]
            coef_step = rnd(total, self.kc)
        if update and self.table_en and not flagged:
            kt = self.kt
            leak = self.leak_en == 1 and (self.update_count & ((1 << self.kl) - 1)) == 0
            self.update_count = (self.update_count + 1) & ((1 << COUNT_BITS) - 1)
            table_update = (entry.index, [rnd(e * 16, kt) for e in errors], leak)

        self.decision = (update, flagged, entry, ideal, errors)
        return acc_step, coef_step, table_update

    # -----------------------------------------------------------------------
    # One clock edge
    # -----------------------------------------------------------------------

    def clock(self, adc_word, dec_bits, dec_valid, latency):
        pipe = self.pipe
        W = self.W
        scale = self.scale
        b_now = self.b
        c_now = self.c

        # group on the pins in this cycle
        leaving = pipe[11]
        self.last_out = leaving

        # decision path; the read address never meets this edge's write
        acc_step, coef_step, table_update = self.decide(dec_bits, dec_valid, latency)
        self.acc_steps.append(acc_step)
        self.coef_steps.append(coef_step)
        self.table_updates.append(table_update)

        # delay buffer write
        self.delay[(self.edge - 12) & 63] = leaving
        if leaving.valid and self.fill < FILL_LIMIT:
            self.fill += 1

        # table update written on this edge, seen by this edge's lookup
        update = self.table_updates.popleft()
        if update is not None:
            index, deltas, leak = update
            old = self.table[index]
            if leak:
                # the leak takes its sign from the value after every earlier update
                deltas = [d + sign(o) for o, d in zip(old, deltas)]
            self.table[index] = (sat(old[0] - deltas[0], 16), sat(old[1] - deltas[1], 16),
                                 sat(old[2] - deltas[2], 16), sat(old[3] - deltas[3], 16))

        # stage 0: input register
        g = Group()
        g.x = [((adc_word >> shift) & 0xFF ^ 0x80) - 0x80 for shift in (0, 8, 16, 24)]
        pipe.insert(0, g)
        pipe.pop()

        # stage 1: flags and restored samples
        g = pipe[1]
        g.flags = self.detect(g.x)
        g.base = b_now
        g.r = [sat(x * scale - b_now, W) for x in g.x]

        # stage 2: squares
        g = pipe[2]
        shift = self.square_shift
        g.q = [sat_u8(rnd(r * r, shift)) for r in g.r]

        # stages 3 and 4: products with the lane copies
        g = pipe[3]
        g.p = [c_now * q for q in g.q]

        # stage 5: asymmetry term removed
        g = pipe[5]
        shift = self.product_shift
        g.y5 = [sat(r - rnd(p, shift), W) for r, p in zip(g.r, g.p)]

        # stage 6: slicer
        g = pipe[6]
        g.bits = [1 if y >= 0 else 0 for y in g.y5]

        # stage 7: pattern index from the groups on either side
        g = pipe[7]
        before = pipe[8].bits
        after = pipe[6].bits
        own = g.bits
        g.index = (before[2] << 7 | before[3] << 6 | own[0] << 5 | own[1] << 4
                   | own[2] << 3 | own[3] << 2 | after[0] << 1 | after[1])
        g.valid = True

        # stage 8: table lookup
        g = pipe[8]
        g.offsets = self.table[g.index]

        # stage 10: offsets added
        g = pipe[10]
        g.z = [sat(y + rnd(o, 4), W) for y, o in zip(g.y5, g.offsets)]

        # stage 11: late baseline correction and output rounding
        g = pipe[11]
        change = b_now - g.base
        g.y = [sat(z - change, W) for z in g.z]
        shift = self.out_shift
        g.out = [sat(rnd(y, shift), 10) for y in g.y]
        g.out_word = ((g.out[0] & 0x3FF) | (g.out[1] & 0x3FF) << 10
                      | (g.out[2] & 0x3FF) << 20 | (g.out[3] & 0x3FF) << 30)
        g.erase_word = g.flags[0] | g.flags[1] << 1 | g.flags[2] << 2 | g.flags[3] << 3

        # loops: accumulators at d+4, estimate and lane copies follow one edge later
        self.b = sat(rnd(self.acc, 8), W)
        self.c = sat(rnd(self.cacc, 8), 12)
        step = self.acc_steps.popleft()
        if step is not None:
            self.acc = sat(self.acc + step, W + 8)
        step = self.coef_steps.popleft()
        if step is not None:
            self.cacc = sat(self.cacc + step, 20)

        self.edge += 1
        return leaving

    def detect(self, samples):
        flags = []
        window = self.ta_window
        position = self.ta_pos
        total = self.ta_sum
        state = self.ta_state
        for x in samples:
            total += x - window[position]
            window[position] = x
            position = (position + 1) & 15
            if not self.ta_en:
                state = 0
            elif abs(total) > self.ta_on:
                state = 1
            elif abs(total) < self.ta_off:
                state = 0
            flags.append(state)
        self.ta_pos = position
        self.ta_sum = total
        self.ta_state = state
        return tuple(flags)


# ---------------------------------------------------------------------------
# Whole macro
# ---------------------------------------------------------------------------


class LaredoModel:

    def __init__(self, sample_w=12, version=PART_VERSION):
        if not 10 <= sample_w <= 13:
            raise ValueError("SAMPLE_W must be 10 to 13")
        if not 0 <= version <= 0xFF:
            raise ValueError("the version field has 8 bits")
        self.sample_w = sample_w
        self.version = version
        self.reader_a = Reader(sample_w)
        self.reader_b = Reader(sample_w)
        self.readers = (self.reader_a, self.reader_b)
        self.core_reset()

    def core_reset(self):
        self.latency = LATENCY_RESET
        self.core_ready = True
        for reader in self.readers:
            reader.reset()

    # -----------------------------------------------------------------------
    # Register bank
    # -----------------------------------------------------------------------

    def reg_write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == ADDR_DEC_LATENCY:
            if not 1 <= data <= 63:
                return True
            self.latency = data
            for reader in self.readers:
                reader.restart_fill()
            return False
        reader, offset = self.decode_reader(addr)
        if reader is None:
            return True
        return reader.reg_write(offset, data)

    def reg_read(self, addr):
        if addr == ADDR_ID:
            return ID_BASE | self.version << 8 | self.sample_w, False
        if addr == ADDR_STATUS:
            a, b = self.readers
            status = (int(self.core_ready) | a.ta_state << 1 | b.ta_state << 2
                      | a.window_open() << 3 | b.window_open() << 4)
            return status, False
        if addr == ADDR_DEC_LATENCY:
            return self.latency, False
        reader, offset = self.decode_reader(addr)
        if reader is None:
            return 0, True
        return reader.reg_read(offset)

    def decode_reader(self, addr):
        if not 0 <= addr <= 0x3FF:
            return None, None
        base = addr & 0x300
        if base not in READER_BASES:
            return None, None
        return self.readers[READER_BASES.index(base)], addr & 0xFF

    # -----------------------------------------------------------------------
    # One core clock cycle
    # -----------------------------------------------------------------------

    def step(self, adc_a, adc_b, dec_a, dec_b, dec_valid):
        dec_valid = 1 if dec_valid else 0
        ga = self.reader_a.clock(adc_a, dec_a & 0xF, dec_valid, self.latency)
        gb = self.reader_b.clock(adc_b, dec_b & 0xF, dec_valid, self.latency)
        return (ga.out_word, ga.erase_word, gb.out_word, gb.erase_word, int(ga.valid and gb.valid))
