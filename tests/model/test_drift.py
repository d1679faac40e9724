# ---------------------------------------------------------------------------
# test_drift.py : baseline and table drift after thermal asperities
# ---------------------------------------------------------------------------

import math
import random

from channel import group_bits, ideal, pack_adc, quantise
from model.nlc_model import LaredoModel

WIDTH = 10
LATENCY = 24

# A target of half the usual size leaves room for the asperities below the ADC limit. Its moving sum
# stays within +-768, so the reset thresholds flag only the asperities.
TARGET = (8, 16, 16, 8, 0)
LEVEL = 25

# The table runs at 8 times its reset speed and the leak at 16 times, so that six asperities are
# enough. The baseline gains are the reset values.
KB_NORM, KB_FAST, KC, KT, KL = 6, 5, 6, 5, 0

ASPERITIES = 6
LEAD = 2000
SPACING = 6000
QUIET = 1000
HEIGHT = 75.0
RISE = 3.0
DECAY = 2000.0
NOISE = 0.5


def shift_of(samples):
    shift = [0.0] * samples
    for j in range(ASPERITIES):
        first = 4 * (LEAD + j * SPACING)
        for k in range(first, min(samples, first + 4 * SPACING)):
            t = k - first
            shift[k] = HEIGHT * (1.0 - math.exp(-t / RISE)) * math.exp(-t / DECAY)
    return shift


def common_offset(reader, lookups):
    """Mean offset of the entries looked up, each weighted by its lookups, in internal codes."""
    total = sum(lookups.values())
    return sum(sum(reader.table[index]) * n for index, n in lookups.items()) / (4 * 16 * total)


def run_asperities():
    """Reader A with the leak off and reader B with it on, on the same samples and decisions."""
    groups = LEAD + ASPERITIES * SPACING
    rng = random.Random(11)
    bits = [rng.randint(0, 1) for _ in range(4 * groups + 4)]
    shift = shift_of(4 * groups)

    model = LaredoModel(WIDTH)
    assert model.reg_write(0x002, LATENCY) is False
    target = sum((h & 0xFF) << (8 * k) for k, h in enumerate(TARGET[:4]))
    for base, leak in ((0x100, 0), (0x200, 1)):
        assert model.reg_write(base + 0x02, target) is False
        assert model.reg_write(base + 0x03, (TARGET[4] & 0xFF) | LEVEL << 8) is False
        assert model.reg_write(base + 0x01, KB_NORM | KB_FAST << 4 | KC << 8 | KT << 12 | KL << 16) is False
        assert model.reg_write(base + 0x00, 0xF | leak << 4) is False

    marks = []
    lookups = ({}, {})
    flagged = []
    for t in range(groups):
        samples = [quantise(ideal(bits, TARGET, 4 * t + i) + shift[4 * t + i] + rng.gauss(0.0, NOISE))
                   for i in range(4)]
        word = pack_adc(samples)
        n = t - 12 - LATENCY
        dec = group_bits(bits, n)
        erase = model.step(word, word, dec, dec, int(n >= 0))[1]
        flagged.extend(4 * (t - 12) + i for i in range(4) if erase >> i & 1)

        # quiet end of each stretch
        stretch = (t - LEAD) % SPACING if t >= LEAD else t - LEAD + SPACING
        if stretch >= SPACING - QUIET:
            for reader, counts in zip(model.readers, lookups):
                index = reader.last_out.index
                counts[index] = counts.get(index, 0) + 1
        if stretch == SPACING - 1:
            marks.append(tuple((reader.b, common_offset(reader, counts))
                               for reader, counts in zip(model.readers, lookups)))
            lookups = ({}, {})

    # shift left when each flag drops
    released = []
    for j in range(ASPERITIES):
        first = 4 * (LEAD + j * SPACING)
        last = max(k for k in flagged if first <= k < first + 4 * SPACING)
        released.append(shift[last + 1])
    return marks, released, flagged


def figures(marks):
    lines = ["asperities   b off   t off   b on   t on"]
    for count, ((b_off, t_off), (b_on, t_on)) in enumerate(marks):
        lines.append(f"{count:10d} {b_off:7d} {t_off:7.2f} {b_on:6d} {t_on:6.2f}")
    return "\n".join(lines)


def test_leak_bounds_drift_from_asperities():
    marks, released, flagged = run_asperities()
    table = figures(marks)
    assert len(marks) == ASPERITIES + 1

    # every flag comes from an asperity and drops with 30 codes or more of the shift left
    assert all(k >= 4 * LEAD for k in flagged), flagged[:8]
    assert min(released) >= 30, f"shift left at the flag drop: {released}"

    # leak off: b and the tables' common offset t move together and grow with every asperity
    off = [mark[0] for mark in marks]
    for count in range(1, len(off)):
        assert off[count][0] - off[count - 1][0] >= 2, f"b does not grow at asperity {count}\n{table}"
        assert off[count][1] - off[count - 1][1] >= 1.5, f"t does not grow at asperity {count}\n{table}"
    assert all(abs(b - t) <= 2 for b, t in off), f"b and t apart\n{table}"
    assert off[-1][0] >= 16, f"drift too small to show the fault\n{table}"

    # leak on: both stay near zero
    on = [mark[1] for mark in marks]
    assert max(abs(b) for b, _ in on) <= 2, f"b drifts with the leak on\n{table}"
    assert max(abs(t) for _, t in on) <= 1, f"t drifts with the leak on\n{table}"
