#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : bench case files from the reference model
# ---------------------------------------------------------------------------

import argparse
import copy
import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.nlc_model import PART_VERSION, LaredoModel  # noqa: E402

CASE_DIR = os.path.join(ROOT, "tests", "cases")

# Register map
ID = 0x000
STATUS = 0x001
DEC_LATENCY = 0x002
READER = {"a": 0x100, "b": 0x200}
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

PIPELINE = 12           # sample in to sample out, cycles
IDLE_BEFORE_ACCESS = 16
IDLE_AFTER_CONTROL = 150
IDLE_BETWEEN_ACCESSES = 4
PR_TARGET = (16, 32, 32, 16, 0)
SCHEDULE_HOLD = 4       # cycles of hold words before the assertion
SCHEDULE_LIMIT = 300    # cycles of the period within which STATUS is served
TA_LENGTH = 16          # samples in the moving sum


def reg(reader, offset):
    return READER[reader] + offset


def gains(kb_norm, kb_fast, kc, kt, kl=0):
    return kb_norm | kb_fast << 4 | kc << 8 | kt << 12 | kl << 16


def pack8(samples):
    word = 0
    for i, x in enumerate(samples):
        word |= (x & 0xFF) << (8 * i)
    return word


def nibble(bits):
    return sum(1 << i for i, b in enumerate(bits) if b > 0)


def pattern_indexes(nibbles):
    """Table entries that a repeating list of slicer nibbles looks up."""
    entries = []
    n = len(nibbles)
    for g in range(n):
        before, this, after = nibbles[(g - 1) % n], nibbles[g], nibbles[(g + 1) % n]
        bits = [before >> 2 & 1, before >> 3 & 1] + [this >> i & 1 for i in range(4)] + [after & 1, after >> 1 & 1]
        index = 0
        for b in bits:
            index = index << 1 | b
        if index not in entries:
            entries.append(index)
    return entries


# ---------------------------------------------------------------------------
# Sample sources
# ---------------------------------------------------------------------------

class Channel:
    """Random bits through the PR target, with asymmetry, noise, wander and asperities."""

    def __init__(self, seed, asym=0.0, noise=2.0, wander=(0.0, 4000.0, 0.0),
                 drift=0.0, bursts=(), target=PR_TARGET):
        self.rng = random.Random(seed)
        self.asym = asym
        self.noise = noise
        self.wander = wander
        self.drift = drift
        self.bursts = list(bursts)
        self.target = target
        self.history = [self.rng.choice((-1, 1)) for _ in range(len(target))]
        self.k = 0
        self.walk = 0.0

    def baseline(self, k):
        amp, period, phase = self.wander
        value = amp * math.sin(2 * math.pi * k / period + phase)
        value += 0.3 * amp * math.sin(2 * math.pi * k / (period * 0.37) + 2 * phase)
        self.walk += self.drift * self.rng.gauss(0.0, 1.0)
        self.walk *= 0.999
        return value + self.walk

    def asperity(self, k):
        value = 0.0
        for start, amp, tau in self.bursts:
            if k >= start:
                t = k - start
                value += amp * (1.0 - math.exp(-t / 3.0)) * math.exp(-t / tau)
        return value

    def group(self):
        samples = []
        bits = []
        for _ in range(4):
            a = self.rng.choice((-1, 1))
            self.history = [a] + self.history[:-1]
            ideal = sum(h * b for h, b in zip(self.target, self.history))
            x = ideal + self.asym * ideal * ideal / 128.0
            x += self.rng.gauss(0.0, self.noise)
            x += self.baseline(self.k) + self.asperity(self.k)
            code = int(math.floor(x + 0.5))
            samples.append(max(-128, min(127, code)))
            bits.append(a)
            self.k += 1
        return samples, nibble(bits)


class Pattern:
    """Groups whose slicer bits repeat a given list of nibbles."""

    def __init__(self, seed, nibbles, amplitude=40, noise=3):
        self.rng = random.Random(seed)
        self.nibbles = list(nibbles)
        self.amplitude = amplitude
        self.noise = noise
        self.position = 0

    def group(self):
        value = self.nibbles[self.position % len(self.nibbles)]
        self.position += 1
        samples = []
        for i in range(4):
            sign = 1 if value >> i & 1 else -1
            samples.append(sign * self.amplitude + self.rng.randint(-self.noise, self.noise))
        return samples, value


class Constant:
    """The same four samples and decision bits every cycle."""

    def __init__(self, sample, bits):
        self.sample = sample
        self.bits = bits

    def group(self):
        return [self.sample] * 4, self.bits


# ---------------------------------------------------------------------------
# Case writer
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name, sample_w, version, seed):
        self.name = name
        self.sample_w = sample_w
        self.version = version
        self.m = LaredoModel(sample_w=sample_w, version=version)
        self.rng = random.Random(seed)
        self.lines = []
        self.cycle = 0
        self.history = {}
        self.latency = self.m.reg_read(DEC_LATENCY)[0]
        self.since_traffic = 10 ** 6
        self.since_control = 0
        self.since_access = 10 ** 6
        self.budget = 0
        self.traffic_cycles = 0

    # bookkeeping
    def emit(self, text):
        self.lines.append(text)

    def comment(self, text):
        self.emit("# " + text)

    def control_event(self, cycles):
        # the bench may spend any number of cycles here, so decisions never span it
        self.history.clear()
        self.since_control = 0
        self.since_access = 0
        self.budget += cycles
        self.latency = self.m.reg_read(DEC_LATENCY)[0]

    def before_access(self):
        # the model applies an access at once, the design a few cycles later
        if self.since_traffic < IDLE_BEFORE_ACCESS:
            self.idle(IDLE_BEFORE_ACCESS - self.since_traffic)
        if self.since_access < IDLE_BETWEEN_ACCESSES:
            self.idle(IDLE_BETWEEN_ACCESSES - self.since_access)

    def settle(self):
        if self.since_control < IDLE_AFTER_CONTROL:
            self.idle(IDLE_AFTER_CONTROL - self.since_control)

    # plain commands
    def idle(self, n):
        for _ in range(n):
            self.m.step(0, 0, 0, 0, 0)
            self.cycle += 1
        self.emit(f"I {n}")
        self.since_traffic += n
        self.since_control += n
        self.since_access += n
        self.budget += n

    def write(self, addr, data):
        self.before_access()
        err = self.m.reg_write(addr, data)
        self.emit(f"W {addr:03x} {data & 0xFFFFFFFF:08x} {int(bool(err))}")
        self.control_event(80)
        return bool(err)

    def read(self, addr):
        self.before_access()
        data, err = self.m.reg_read(addr)
        self.emit(f"R {addr:03x} {data & 0xFFFFFFFF:08x} {int(bool(err))}")
        self.control_event(80)
        return data, bool(err)

    def core_reset(self, traffic=False):
        self.m.core_reset()
        self.emit("T 1" if traffic else "T 0")
        self.control_event(400)

    def aligned_reset(self):
        """Core reset after which traffic may follow at once: the bench resumes in the
        cycle after out_valid rises, which is the model's sixth step."""
        self.before_access()
        self.m.core_reset()
        self.emit("T 2")
        self.control_event(400)
        for step in range(6):
            valid = self.m.step(0, 0, 0, 0, 0)[4]
            self.cycle += 1
            if valid != (step == 5):
                raise RuntimeError("out_valid does not rise on the sixth step after the clear")
        self.since_control = IDLE_AFTER_CONTROL

    def quiet_reset(self):
        """Core reset straight out of traffic with the pins idle from the assertion. With
        a table of zeros every register of the sample path holds 0 from the reset on, so
        the bench checks that the outputs stay 0 until out_valid rises."""
        for reader in self.m.readers:
            if any(entry != (0, 0, 0, 0) for entry in reader.table):
                raise RuntimeError("a quiet reset needs a table of zeros")
        self.m.core_reset()
        self.emit("T 3")
        self.control_event(400)

    def reset_with_schedule(self, hold, period_a, period_b):
        """Core reset with hold samples on the pins until the core takes samples again,
        then a repeating period of four groups, and STATUS read after ready. The model
        takes the first group of the period as its first step, since samples before
        release count as 0. The flag states must be the same for every read time the
        bench allows, and must change if a single hold sample were counted."""
        self.before_access()
        self.m.core_reset()
        early = copy.deepcopy(self.m)
        for reader, samples in zip(early.readers, hold):
            reader.detect(samples[-1:])
        states = set()
        early_states = set()
        for n in range(SCHEDULE_LIMIT + PIPELINE):
            words = (pack8(period_a[n % 4]), pack8(period_b[n % 4]))
            self.m.step(*words, 0, 0, 0)
            early.step(*words, 0, 0, 0)
            self.cycle += 1
            if n >= TA_LENGTH:
                states.add(self.m.reg_read(STATUS)[0])
                early_states.add(early.reg_read(STATUS)[0])
        if len(states) != 1:
            raise RuntimeError(f"{self.name}: STATUS changes while the period runs")
        if states == early_states:
            raise RuntimeError(f"{self.name}: the period does not show a hold sample taken after release")
        status = states.pop()
        words = [pack8(hold[0]), pack8(hold[1])]
        words += [pack8(g) for g in period_a] + [pack8(g) for g in period_b]
        self.emit(f"Z {SCHEDULE_HOLD} " + " ".join(f"{w:08x}" for w in words) + f" {status:08x} {SCHEDULE_LIMIT}")
        self.control_event(400 + SCHEDULE_LIMIT)
        self.since_traffic = 0

    def figure(self):
        self.emit("F")

    # traffic
    def traffic(self, n, source_a, source_b, gaps=(), every_cycle=False):
        self.settle()
        gaps = set(gaps)
        for t in range(n):
            samples_a, bits_a = source_a.group()
            samples_b, bits_b = source_b.group()
            c = self.cycle
            self.history[c] = (bits_a, bits_b)
            self.history.pop(c - PIPELINE - 64, None)
            ref = c - PIPELINE - self.latency
            if t in gaps:
                dv = 0
                dec_a = self.rng.randrange(16)
                dec_b = self.rng.randrange(16)
            elif ref in self.history:
                dv = 1
                dec_a, dec_b = self.history[ref]
            elif every_cycle:
                dv = 1
                dec_a = self.rng.randrange(16)
                dec_b = self.rng.randrange(16)
            else:
                dv = 0
                dec_a = dec_b = 0
            adc_a = pack8(samples_a)
            adc_b = pack8(samples_b)
            out_a, erase_a, out_b, erase_b, valid = self.m.step(adc_a, adc_b, dec_a, dec_b, dv)
            if not valid:
                raise RuntimeError(f"{self.name}: model out_valid low at traffic cycle {c}")
            self.emit(f"S {adc_a:08x} {adc_b:08x} {dec_a:x} {dec_b:x} {dv} "
                      f"{out_a:010x} {erase_a:x} {out_b:010x} {erase_b:x} {int(valid)}")
            self.cycle += 1
            self.budget += 1
            self.traffic_cycles += 1
        self.since_traffic = 0
        self.since_control += n
        self.since_access += n

    # register-port procedures of the bench
    def reset_during_access(self, delay, write, addr, wdata):
        """Core reset a given number of clk cycles after a request; the request is answered
        with rs_err or normally, and the register holds its reset value afterwards."""
        self.before_access()
        before, err = self.m.reg_read(addr)
        if err:
            raise RuntimeError("reset sweep needs a readable register")
        self.m.core_reset()
        after, _ = self.m.reg_read(addr)
        self.emit(f"X {delay} {int(write)} {addr:03x} {wdata:08x} {before:08x} {after:08x}")
        self.control_event(700)

    def access_after_ready(self, offset, addr, base):
        """Core reset, then back-to-back writes of base+k from offset reg_clk cycles after
        the assertion; the first one served must be the one that stands."""
        self.before_access()
        self.m.core_reset()
        self.emit(f"Y {offset} {addr:03x} {base:08x}")
        self.control_event(700)
        self.write(addr, self.m.reg_read(addr)[0])

    def held_across_reset(self, stream, addr, wdata):
        """An own write kept in progress by a stream of passing responses across a core
        reset; it is answered with rs_err after the clear and not performed again."""
        self.before_access()
        self.m.core_reset()
        after, err = self.m.reg_read(addr)
        if err:
            raise RuntimeError("the held request needs a readable register")
        self.emit(f"Q {stream} {addr:03x} {wdata:08x} {after:08x}")
        self.control_event(700)

    def port_reset(self, delay, edge, new_index, reader="a"):
        """Register-port reset in mid-traffic while a TABLE_INDEX write is in flight."""
        addr = reg(reader, TABLE_INDEX)
        old = self.m.reg_read(addr)[0]
        self.emit(f"G {delay} {edge} {addr:03x} {old:08x} {new_index:08x}")
        self.budget += 400

    def background(self, write, addr, wdata):
        """An access during traffic whose outcome does not depend on its timing."""
        if write:
            err = self.m.reg_write(addr, wdata)
            if not err:
                raise RuntimeError("a background write must be one that is refused")
            rdata = 0
        else:
            rdata, err = self.m.reg_read(addr)
        self.emit(f"V {int(write)} {addr:03x} {wdata:08x} {rdata:08x} {int(bool(err))}")
        self.budget += 100

    def busy_pair(self, gap, first, second, passing=0):
        """A second hop-0 request while the first is in progress, optionally with a
        passing response on rn_ack passing-1 cycles after the second request."""
        self.before_access()
        write1, addr1, wdata1 = first
        write2, addr2, wdata2 = second
        if write1:
            err1 = self.m.reg_write(addr1, wdata1)
            rdata1 = 0
        else:
            rdata1, err1 = self.m.reg_read(addr1)
        self.emit(f"B {gap} {int(write1)} {addr1:03x} {wdata1:08x} {rdata1:08x} {int(bool(err1))} "
                  f"{int(write2)} {addr2:03x} {wdata2:08x} {passing}")
        self.control_event(300)

    def beyond_chain(self, hop, write, addr, wdata):
        self.before_access()
        self.emit(f"H {hop} {int(write)} {addr:03x} {wdata:08x}")
        self.control_event(300)

    def passing(self, own, write, addr, wdata, start, length, second=0, second_data=0):
        """Passing responses on rn_ack around an own request."""
        self.before_access()
        if own and write:
            err = self.m.reg_write(addr, wdata)
            rdata = 0
        elif own:
            rdata, err = self.m.reg_read(addr)
        else:
            rdata, err = 0, False
        self.emit(f"P {int(own)} {int(write)} {addr:03x} {wdata:08x} {rdata:08x} {int(bool(err))} "
                  f"{start} {length} {second} {second_data:08x}")
        self.control_event(400)

    def idle_fields(self, mode):
        self.emit(f"M {mode}")

    # output
    def save(self, folder):
        self.settle_tail()
        deadline = 2 * self.budget + 5000
        release = "" if self.version == PART_VERSION else f", ID version 0x{self.version:02x}"
        header = [f"# generated by tests/gen_cases.py from the reference model, sample width {self.sample_w}{release}; do not edit",
                  f"D {deadline}"]
        path = os.path.join(folder, self.name + ".txt")
        with open(path, "w") as f:
            f.write("\n".join(header + self.lines) + "\n")
        counts = {}
        for line in self.lines:
            counts[line[0]] = counts.get(line[0], 0) + 1
        return path, counts

    def settle_tail(self):
        if self.since_traffic < IDLE_BEFORE_ACCESS:
            self.idle(IDLE_BEFORE_ACCESS - self.since_traffic)


# ---------------------------------------------------------------------------
# Common pieces
# ---------------------------------------------------------------------------

def identify(case):
    case.read(ID)
    case.read(STATUS)
    case.read(DEC_LATENCY)


def read_loops(case):
    for r in ("a", "b"):
        case.read(reg(r, COEF))
        case.read(reg(r, BASELINE))
    case.read(STATUS)


def read_table(case, reader, entries):
    control, _ = case.m.reg_read(reg(reader, CONTROL))
    case.write(reg(reader, CONTROL), control & ~0x4)
    for entry in entries:
        case.write(reg(reader, TABLE_INDEX), entry)
        case.read(reg(reader, TABLE_LO))
        case.read(reg(reader, TABLE_HI))
    case.write(reg(reader, CONTROL), control)


def channels(seed, **kwargs):
    a = dict(asym=0.10, noise=2.5, wander=(4.0, 3000.0, 0.3), drift=0.05)
    b = dict(asym=-0.07, noise=2.0, wander=(3.0, 2300.0, 1.9), drift=0.05)
    a.update(kwargs.get("a", {}))
    b.update(kwargs.get("b", {}))
    return Channel(seed, **a), Channel(seed + 1, **b)


# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------

def case_workload(w, version):
    case = Case("workload", w, version, 101)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    for r in ("a", "b"):
        case.write(reg(r, GAINS), gains(6, 5, 3, 6))
    case.write(reg("a", COEF), 120)
    case.write(DEC_LATENCY, 30)
    bursts_a = [(6000, 95.0, 110.0), (30000, 105.0, 90.0)]
    bursts_b = [(9500, 100.0, 90.0), (14000, 80.0, 60.0), (41000, 90.0, 120.0)]
    source_a, source_b = channels(1000, a={"bursts": bursts_a}, b={"bursts": bursts_b})
    case.comment("sustained traffic, all loops adapting")
    case.traffic(16000, source_a, source_b)
    read_loops(case)
    read_table(case, "a", [0x3C, 0xC3, 0x5A, 0xFF])
    read_table(case, "b", [0x00, 0x96])
    case.figure()
    return case


def case_core_reset(w, version):
    case = Case("core_reset", w, version, 202)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    case.write(reg("a", GAINS), gains(5, 5, 3, 5))
    case.write(DEC_LATENCY, 20)
    source_a, source_b = channels(2000)

    case.comment("core reset in mid-traffic, with chain traffic during the reset and the clear")
    case.traffic(300, source_a, source_b)
    case.core_reset(traffic=True)
    case.traffic(300, source_a, source_b)

    case.comment("core reset with adaptation held off")
    case.write(reg("a", CONTROL), 0x0)
    case.write(reg("b", CONTROL), 0x8)
    case.traffic(120, source_a, source_b)
    case.core_reset(traffic=True)

    case.comment("reset values and a cleared table")
    identify(case)
    for r in ("a", "b"):
        for offset in (CONTROL, GAINS, TARGET, TARGET_TAIL, TA_THRESH, COEF, BASELINE, TABLE_INDEX):
            case.read(reg(r, offset))
    read_table(case, "a", [0x00, 0x7F, 0x80, 0xFF])
    read_table(case, "b", [0x3C])

    case.comment("core reset swept across one register handshake")
    for delay in range(0, 31):
        case.reset_during_access(delay, True, reg("a", GAINS), 0x00001234 + delay)
    for delay in range(0, 31, 3):
        case.write(reg("b", TARGET), 0x0A141E28 + delay)
        case.reset_during_access(delay, False, reg("b", TARGET), 0)

    case.comment("access in the first cycles after core ready")
    for offset in range(3):
        case.access_after_ready(offset, reg("b", TARGET), 0x01010100 + 0x100 * offset)

    case.comment("write held in progress over a core reset by passing responses")
    case.write(reg("a", GAINS), 0x00005A5A)
    case.held_across_reset(64, reg("a", GAINS), 0x00001357)

    case.comment("core reset between the largest samples, moving sums then held at the edge of the band")
    # Eight samples at -128 bring |M| to exactly TA_ON and the idle half of the period keeps it there, so a
    # sample counted from before the release raises a flag that the band then holds. The negative rail is
    # used on both readers because six samples at +127 stay below TA_OFF and would drop a flag raised early.
    period = [[-128] * 4, [-128] * 4, [0] * 4, [0] * 4]
    case.reset_with_schedule(([-128] * 4, [-128] * 4), period, period)

    case.comment("traffic from the first valid cycle, decisions valid before the fill condition holds")
    case.traffic(200, source_a, source_b)
    case.aligned_reset()
    case.traffic(300, source_a, source_b, every_cycle=True)
    read_loops(case)
    case.write(DEC_LATENCY, 5)
    case.aligned_reset()
    case.traffic(120, source_a, source_b, every_cycle=True)
    read_loops(case)

    case.comment("core reset straight out of traffic with the pins idle, tables held at zero")
    case.core_reset()
    for r in ("a", "b"):
        case.write(reg(r, CONTROL), 0xB)
    case.traffic(200, source_a, source_b)
    case.quiet_reset()
    case.traffic(200, source_a, source_b)
    read_loops(case)
    return case


def case_reg_reset(w, version):
    case = Case("reg_reset", w, version, 303)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    case.write(reg("a", TABLE_INDEX), 0x21)
    source_a, source_b = channels(3000)
    case.comment("register-port reset in mid-traffic, swept across a handshake")
    case.traffic(200, source_a, source_b)
    for step, delay in enumerate(range(0, 31, 3)):
        case.port_reset(delay, 1 + step % 3, 0x40 + step)
        case.traffic(330, source_a, source_b)
    case.read(reg("a", TABLE_INDEX))
    identify(case)
    read_loops(case)
    return case


def case_master(w, version):
    case = Case("master", w, version, 404)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    case.idle_fields(1)
    ga = reg("a", GAINS)
    tb = reg("b", TARGET)

    case.comment("second request while busy")
    for gap in (1, 2, 3):
        case.busy_pair(gap, (True, ga, 0x7335 + gap), (True, ga, 0x1111))
        case.read(ga)
    case.busy_pair(2, (True, reg("a", TARGET_TAIL), 0x2805), (True, reg("a", COEF), 0x055))
    case.read(reg("a", TARGET_TAIL))
    case.read(reg("a", COEF))
    case.busy_pair(1, (False, reg("a", TARGET_TAIL), 0), (True, reg("a", TARGET_TAIL), 0x1234))
    case.read(reg("a", TARGET_TAIL))
    case.busy_pair(3, (False, ID, 0), (False, STATUS, 0))
    for passing in (1, 2, 3):
        case.busy_pair(1, (True, ga, 0x4C00 + passing), (True, ga, 0x2222), passing=passing)
        case.read(ga)

    case.comment("register map: unmapped, read-only and unused fields")
    for addr in (0x003, 0x0FF, 0x107, 0x10B, 0x1FF, 0x207, 0x20F, 0x300, 0x3FF):
        case.read(addr)
        case.write(addr, 0x12345678)
    for addr in (ID, STATUS, reg("a", BASELINE), reg("b", BASELINE)):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    for r in ("a", "b"):
        for offset in (CONTROL, GAINS, TARGET, TARGET_TAIL, TA_THRESH, COEF, TABLE_INDEX):
            case.write(reg(r, offset), 0xFFFFFFFF)
            case.read(reg(r, offset))
    case.write(DEC_LATENCY, 0xFFFFFFFF)
    case.write(DEC_LATENCY, 0x0000003F)
    case.read(DEC_LATENCY)
    for r in ("a", "b"):
        case.write(reg(r, TABLE_LO), 0xFFFFFFFF)
        case.write(reg(r, TABLE_HI), 0xFFFFFFFF)
        case.read(reg(r, TABLE_LO))
        case.read(reg(r, TABLE_HI))
    case.core_reset()
    identify(case)

    case.comment("hop counts beyond the chain")
    for hop in (1, 2, 3):
        case.beyond_chain(hop, True, tb, 0xDEADBEEF ^ hop)
        case.beyond_chain(hop, False, tb, 0x5A5A5A5A)
    case.read(tb)

    case.comment("passing responses against the own response")
    for start in range(1, 11):
        case.passing(True, True, reg("b", GAINS), 0x6420 + start, start, 1)
    case.passing(True, False, reg("b", GAINS), 0, 3, 3)
    case.passing(True, True, reg("b", COEF), 0x0F0, 1, 14)
    case.passing(True, True, reg("b", COEF), 0x0A0, 1, 16, second=11, second_data=0x777)
    case.read(reg("b", COEF))
    case.passing(False, False, 0, 0, 0, 3)

    case.idle_fields(0)
    source_a, source_b = channels(4000)
    case.traffic(300, source_a, source_b)
    read_loops(case)
    return case


def case_asperity(w, version):
    case = Case("asperity", w, version, 505)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    # The bursts decay over hundreds of cycles, so the baseline follows them with gains inside its
    # stability bound, which at latency 50 needs KB_FAST 6.
    for r in ("a", "b"):
        case.write(reg(r, GAINS), gains(6, 5, 4, 6, kl=1))
    case.write(reg("a", TA_THRESH), 0x280 << 16 | 0x380)
    case.read(reg("a", TA_THRESH))
    bursts_a = [(400, 90.0, 800.0), (2400, 80.0, 600.0)]
    bursts_b = [(900, 95.0, 900.0), (2400, 85.0, 700.0)]
    source_a, source_b = channels(5000, a={"bursts": bursts_a}, b={"bursts": bursts_b})
    case.comment("asperities at the reset latency, with a dec_valid gap")
    case.traffic(1000, source_a, source_b, gaps=range(300, 303))
    read_loops(case)
    case.comment("table entries after leak updates counted around the flagged cycles")
    read_table(case, "a", [0x3C, 0xC3, 0x00])
    read_table(case, "b", [0x3C, 0xC3, 0xFF])
    case.write(DEC_LATENCY, 50)
    for r in ("a", "b"):
        case.write(reg(r, GAINS), gains(7, 6, 4, 6, kl=1))
    source_a.bursts = [(source_a.k + 500, 95.0, 800.0)]
    source_b.bursts = [(source_b.k + 800, 100.0, 900.0)]
    case.comment("asperities at latency 50, with a dec_valid gap")
    case.traffic(800, source_a, source_b, gaps=[250, 251, 400])
    read_loops(case)
    case.comment("detector off on reader A during a burst")
    case.write(reg("a", CONTROL), 0x7)
    source_a.bursts = [(source_a.k + 200, 90.0, 700.0)]
    source_b.bursts = [(source_b.k + 200, 90.0, 700.0)]
    case.traffic(300, source_a, source_b)
    read_loops(case)
    return case


def case_latency(w, version):
    case = Case("latency", w, version, 606)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    case.comment("refused latencies leave the register unchanged")
    case.write(DEC_LATENCY, 0)
    case.write(DEC_LATENCY, 64)
    case.read(DEC_LATENCY)
    source_a, source_b = channels(6000)
    case.comment("shortest latency")
    case.write(DEC_LATENCY, 1)
    case.read(DEC_LATENCY)
    case.traffic(500, source_a, source_b)
    read_loops(case)
    case.comment("longest latency")
    case.write(DEC_LATENCY, 63)
    case.read(DEC_LATENCY)
    case.traffic(500, source_a, source_b, gaps=[200])
    read_loops(case)
    case.comment("table entries after the reset leak, its count kept over both latency writes")
    read_table(case, "a", [0x3C, 0xC3, 0x00])
    read_table(case, "b", [0x3C, 0xC3, 0xFF])
    case.write(DEC_LATENCY, 64)
    case.read(DEC_LATENCY)
    return case


def case_window(w, version):
    case = Case("window", w, version, 707)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    for r in ("a", "b"):
        case.write(reg(r, GAINS), gains(6, 2, 6, 4, kl=2))
    source_a, source_b = channels(7000)
    case.comment("window closed while the tables adapt, leak off but its updates counted")
    for r in ("a", "b"):
        case.write(reg(r, CONTROL), 0xF)
    case.write(reg("a", TABLE_INDEX), 0x3C)
    case.traffic(150, source_a, source_b)
    case.background(True, reg("a", TABLE_HI), 0x7FFF7FFF)
    case.traffic(150, source_a, source_b)
    case.background(False, reg("a", TABLE_LO), 0)
    case.traffic(150, source_a, source_b)
    case.background(False, reg("b", TABLE_INDEX), 0)
    case.traffic(150, source_a, source_b)
    case.read(STATUS)
    case.read(reg("a", TABLE_LO))
    case.write(reg("a", TABLE_LO), 0x11112222)
    case.write(reg("a", TABLE_HI), 0x33334444)
    case.read(reg("b", TABLE_HI))

    case.comment("window open on reader A only, leak still enabled")
    case.write(reg("a", CONTROL), 0x1B)
    case.read(STATUS)
    case.read(reg("b", TABLE_LO))
    for entry in (0x3C, 0xC3, 0x00, 0xFF, 0x5A, 0xA5):
        case.write(reg("a", TABLE_INDEX), entry)
        case.read(reg("a", TABLE_LO))
        case.read(reg("a", TABLE_HI))

    case.comment("round trip, staging and index change")
    case.write(reg("a", TABLE_INDEX), 0x81)
    case.write(reg("a", TABLE_LO), 0x12345678)
    case.read(reg("a", TABLE_LO))
    case.write(reg("a", TABLE_HI), 0x9ABCDEF0)
    case.read(reg("a", TABLE_LO))
    case.read(reg("a", TABLE_HI))
    case.write(reg("a", TABLE_LO), 0x0FED0CBA)
    case.write(reg("a", TABLE_INDEX), 0x18)
    case.write(reg("a", TABLE_HI), 0x7FFF8000)
    for entry in (0x81, 0x18):
        case.write(reg("a", TABLE_INDEX), entry)
        case.read(reg("a", TABLE_LO))
        case.read(reg("a", TABLE_HI))

    case.comment("window writes seen in the output stream")
    for entry in range(0, 256, 23):
        lanes = [case.rng.randrange(-0x900, 0x900) & 0xFFFF for _ in range(4)]
        case.write(reg("a", TABLE_INDEX), entry)
        case.write(reg("a", TABLE_LO), lanes[0] | lanes[1] << 16)
        case.write(reg("a", TABLE_HI), lanes[2] | lanes[3] << 16)
    case.traffic(300, source_a, source_b)
    read_loops(case)
    case.write(reg("a", TABLE_INDEX), 0x3C)
    case.read(reg("a", TABLE_LO))

    case.comment("round trip on reader B")
    case.write(reg("b", CONTROL), 0x1B)
    case.write(reg("b", TABLE_INDEX), 0xE7)
    case.write(reg("b", TABLE_LO), 0x80017FFE)
    case.write(reg("b", TABLE_HI), 0x00FFFF00)
    case.read(reg("b", TABLE_LO))
    case.read(reg("b", TABLE_HI))

    case.comment("every staged and written bit at both values, both readers")
    for r in ("a", "b"):
        for entry, pattern in ((0x24, 0x55AA33CC), (0x42, 0xAA55CC33)):
            case.write(reg(r, TABLE_INDEX), entry)
            case.write(reg(r, TABLE_LO), pattern)
            case.write(reg(r, TABLE_HI), pattern ^ 0x0F0F0F0F)
        for entry in (0x24, 0x42):
            case.write(reg(r, TABLE_INDEX), entry)
            case.read(reg(r, TABLE_LO))
            case.read(reg(r, TABLE_HI))
    case.traffic(300, source_a, source_b)
    case.write(reg("b", CONTROL), 0x1F)

    case.comment("adaptation resumes from the written entries, the leak count not moved by window writes")
    case.write(reg("a", CONTROL), 0x1F)
    case.read(STATUS)
    case.traffic(300, source_a, source_b)
    read_table(case, "a", [0x3C, 0x82, 0x00])
    read_table(case, "b", [0x3C, 0xC3, 0xE7])
    return case


def case_wander(w, version):
    case = Case("wander", w, version, 808)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    for r in ("a", "b"):
        case.write(reg(r, GAINS), gains(5, 2, 3, 7))
    case.write(reg("a", CONTROL), 0xB)
    case.write(reg("b", CONTROL), 0xB)
    # A weaker target on reader A, with LEVEL at its root mean square (30)
    target_a = (8, 20, 20, 8, 0)
    case.write(reg("a", TARGET), sum((h & 0xFF) << (8 * i) for i, h in enumerate(target_a[:4])))
    case.write(reg("a", TARGET_TAIL), (target_a[4] & 0xFF) | 30 << 8)
    case.read(reg("a", TARGET_TAIL))
    target_b = (-8, 24, 40, 24, -8)
    case.write(reg("b", TARGET), sum((h & 0xFF) << (8 * i) for i, h in enumerate(target_b[:4])))
    case.write(reg("b", TARGET_TAIL), (target_b[4] & 0xFF) | 52 << 8)
    case.read(reg("b", TARGET))
    case.read(reg("b", TARGET_TAIL))
    source_a, source_b = channels(8000,
                                  a={"asym": 0.14, "wander": (11.0, 2600.0, 0.0), "drift": 0.2,
                                     "target": target_a},
                                  b={"asym": -0.10, "wander": (9.0, 3400.0, 2.0), "drift": 0.2,
                                     "target": target_b})
    case.comment("slow wander with asymmetry, table held")
    case.traffic(1200, source_a, source_b)
    read_loops(case)
    # KL 8 and 3 here and the reset value 4 elsewhere set every bit of the field
    case.write(reg("a", GAINS), gains(5, 2, 3, 7, kl=8))
    case.write(reg("b", GAINS), gains(5, 2, 3, 7, kl=3))
    case.write(reg("a", CONTROL), 0x1F)
    case.write(reg("b", CONTROL), 0x1F)
    case.comment("slow wander with asymmetry, all loops and the leak")
    case.traffic(1200, source_a, source_b)
    read_loops(case)
    read_table(case, "a", [0x3C, 0xC3, 0x00])
    read_table(case, "b", [0x3C, 0xC3, 0xFF])
    return case


def case_table_order(w, version):
    case = Case("table_order", w, version, 909)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)
    for r in ("a", "b"):
        case.write(reg(r, CONTROL), 0x14)
    segments = [
        ("distance 1", [0xF], [0x0]),
        ("distance 2", [0xF, 0x0], [0x5, 0xA]),
        ("distance 3", [0xF, 0x0, 0x0], [0x0, 0xF, 0xF]),
        ("distance 4", [0xF, 0x0, 0x0, 0x0], [0x9, 0x6, 0x9, 0x3]),
        ("mixed distances", [0xF, 0xF, 0x0, 0xF, 0x0, 0x0, 0xF, 0x0, 0x0, 0x0],
         [0x6, 0x6, 0x9, 0x6, 0x9, 0x9, 0x6, 0x9, 0x9, 0x9]),
    ]
    # Every update leaks at KL = 0, so the first update of an entry is followed at the segment's
    # distance by a leak update that takes its sign from the forwarded value. KT = 7 keeps the
    # entries off the rails, where a difference of one step would be lost before the reads.
    for latency, kl in ((24, 0), (27, 1)):
        case.write(DEC_LATENCY, latency)
        for r in ("a", "b"):
            case.write(reg(r, GAINS), gains(6, 2, 6, 7, kl=kl))
        for step, (label, nibbles_a, nibbles_b) in enumerate(segments):
            case.comment(f"one entry updated at {label}, latency {latency}, KL {kl}")
            source_a = Pattern(9000 + step + latency, nibbles_a)
            source_b = Pattern(9100 + step + latency, nibbles_b)
            case.traffic(100, source_a, source_b)
            read_table(case, "a", pattern_indexes(nibbles_a))
            read_table(case, "b", pattern_indexes(nibbles_b))
    case.comment("all loops on a repeating pattern, leak off")
    for r in ("a", "b"):
        case.write(reg(r, CONTROL), 0x7)
    case.traffic(200, Pattern(9200, [0xF, 0x0, 0x0]), Pattern(9201, [0x3, 0xC]))
    read_loops(case)
    read_table(case, "a", pattern_indexes([0xF, 0x0, 0x0]))
    read_table(case, "b", pattern_indexes([0x3, 0xC]))
    return case


def case_limits(w, version):
    case = Case("limits", w, version, 1010)
    case.idle(IDLE_AFTER_CONTROL)
    identify(case)

    case.comment("every loop driven into saturation, all shifts 0")
    for r in ("a", "b"):
        case.write(reg(r, CONTROL), 0x7)
        case.write(reg(r, GAINS), gains(0, 0, 0, 0))
    case.traffic(200, Constant(127, 0x0), Constant(-128, 0xF))
    read_loops(case)
    read_table(case, "a", [0xFF, 0x00, 0x3C])
    read_table(case, "b", [0x00, 0xFF, 0xC3])

    case.comment("moving sum at its ends: -2048 flags, +2032 does not")
    case.core_reset()
    for r in ("a", "b"):
        case.write(reg(r, TA_THRESH), 0x700 << 16 | 0x7F0)
    case.traffic(60, Constant(127, 0xF), Constant(-128, 0x0))
    case.traffic(60, Constant(-128, 0x0), Constant(127, 0xF))
    case.read(STATUS)

    case.comment("flag held through idle with both thresholds 0")
    case.write(reg("a", TA_THRESH), 0)
    case.traffic(30, Channel(10100, asym=0.05), Channel(10101))
    case.read(STATUS)
    case.write(reg("a", TA_THRESH), 1 << 16)
    case.idle(20)
    case.read(STATUS)

    case.comment("largest shifts")
    case.core_reset()
    for r in ("a", "b"):
        case.write(reg(r, GAINS), gains(15, 15, 15, 15))
    case.traffic(200, Channel(10200, asym=0.1), Channel(10201, asym=-0.1))
    read_loops(case)

    # Stage 11 subtracts the estimate's change since stage 1 from z. With the estimate
    # on one rail when a group enters and on the other when it leaves, and the table's
    # offset pushing z away from that rail, z minus the change lies beyond twice the
    # sample range: +10208 on A and -10239 on B at sample width 13. The sum's top bit,
    # not the one below it, must then give the sign of the saturated y.
    case.comment("estimate swung from rail to rail under groups in flight: late correction beyond twice the range")
    case.core_reset()
    for r in ("a", "b"):
        case.write(reg(r, CONTROL), 0x1)
        case.write(reg(r, GAINS), gains(0, 0, 0, 0))
        case.write(reg(r, TARGET), 0x7F7F7F7F)
        case.write(reg(r, TARGET_TAIL), 0x7F)
    # largest offsets, on the entry that the groups at the first rail look up
    case.write(reg("a", TABLE_INDEX), 0x00)
    case.write(reg("a", TABLE_LO), 0x7FFF7FFF)
    case.write(reg("a", TABLE_HI), 0x7FFF7FFF)
    case.write(reg("b", TABLE_INDEX), 0xFF)
    case.write(reg("b", TABLE_LO), 0x80008000)
    case.write(reg("b", TABLE_HI), 0x80008000)
    case.traffic(100, Constant(127, 0x0), Constant(-128, 0xF))
    case.traffic(60, Constant(127, 0xF), Constant(-128, 0x0))
    read_loops(case)
    return case


SCENARIOS = {
    "workload": case_workload,
    "core_reset": case_core_reset,
    "reg_reset": case_reg_reset,
    "master": case_master,
    "asperity": case_asperity,
    "latency": case_latency,
    "window": case_window,
    "wander": case_wander,
    "table_order": case_table_order,
    "limits": case_limits,
}


def rtl_parameter(path, pattern):
    try:
        with open(path) as f:
            match = re.search(pattern, f.read())
    except OSError:
        return None
    return match.group(1) if match else None


def rtl_sample_width(folder):
    width = rtl_parameter(os.path.join(folder, "laredo_nlc.sv"), r"SAMPLE_W\s*=\s*(\d+)")
    return int(width) if width else None


def rtl_version(folder):
    """Version field of ID from the bit cells' VERSION, the part's where the copy has none."""
    path = os.path.join(folder, "nlc_revision.sv")
    if not os.path.exists(path):
        return PART_VERSION
    version = rtl_parameter(path, r"VERSION\s*=\s*8'h([0-9A-Fa-f]{1,2})\b")
    if version is None:
        raise SystemExit(f"{path}: no VERSION = 8'hNN found")
    return int(version, 16)


def main():
    parser = argparse.ArgumentParser(description="Write the bench case files from the reference model.")
    parser.add_argument("names", nargs="*", help="scenarios (default: all)")
    parser.add_argument("--out", default=CASE_DIR, help="output folder (default: tests/cases)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder whose SAMPLE_W and version the cases take (default: rtl)")
    parser.add_argument("--sample-w", type=int, default=None,
                        help="internal sample width (default: the top's SAMPLE_W default, else 12)")
    args = parser.parse_args()
    if not os.path.exists(os.path.join(args.rtl, "laredo_nlc.sv")):
        raise SystemExit(f"{args.rtl}: no laredo_nlc.sv")
    width = args.sample_w or rtl_sample_width(args.rtl) or 12
    version = rtl_version(args.rtl)
    names = args.names or list(SCENARIOS)
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        case = SCENARIOS[name](width, version)
        path, counts = case.save(args.out)
        summary = " ".join(f"{k}={v}" for k, v in sorted(counts.items()) if k != "#")
        print(f"{os.path.relpath(path)}: {summary}, deadline {2 * case.budget + 5000} cycles")


if __name__ == "__main__":
    main()
