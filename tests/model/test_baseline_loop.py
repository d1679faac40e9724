# ---------------------------------------------------------------------------
# test_baseline_loop.py : baseline loop stability against gain and latency
# ---------------------------------------------------------------------------

import math
import random

import pytest

from channel import DEFAULT_TARGET, group_bits, ideal, pack_adc, quantise
from model.nlc_model import LATENCY_RESET, LaredoModel

WIDTH = 12
SHIFT = 24
NOISE = 0.5

# A change of b reaches the outgoing samples one edge later, their decisions return after the
# latency, and the step is accumulated four edges later and seen in b one edge after that.
LOOP_EXTRA = 6


def inside_bound(k, latency):
    delay = latency + LOOP_EXTRA
    return 2.0 ** -k < 2.0 * math.sin(math.pi / (2 * (2 * delay + 1)))


def run_step(latency, fast_gains, groups):
    """Both readers see the same shift of SHIFT codes from the start, every sample flagged."""
    rng = random.Random(latency)
    bits = [rng.randint(0, 1) for _ in range(4 * groups + 4)]

    model = LaredoModel(WIDTH)
    assert model.reg_write(0x002, latency) is False
    for base, kb_fast in zip((0x100, 0x200), fast_gains):
        # Both thresholds at 0 hold the flag from the first nonzero moving sum on
        assert model.reg_write(base + 0x04, 0) is False
        if kb_fast is not None:
            assert model.reg_write(base + 0x01, 15 | kb_fast << 4 | 6 << 8 | 8 << 12 | 4 << 16) is False
        assert model.reg_write(base + 0x00, 0x9) is False
    used = tuple(reader.kb_fast for reader in model.readers)

    errors = ([], [])
    erased = set()
    for t in range(groups):
        samples = [quantise(ideal(bits, DEFAULT_TARGET, 4 * t + i) + SHIFT + rng.gauss(0.0, NOISE))
                   for i in range(4)]
        word = pack_adc(samples)
        n = t - 12 - latency
        dec = group_bits(bits, n)
        out = model.step(word, word, dec, dec, int(n >= 0))
        if t >= 12:
            erased.add((out[1], out[3]))
        for reader, trace in zip(model.readers, errors):
            trace.append(reader.b / reader.scale - SHIFT)
    return used, errors, erased


def quarter_envelopes(trace):
    size = len(trace) // 4
    return [max(abs(e) for e in trace[q * size:(q + 1) * size]) for q in range(4)]


# Reader A of the run at the reset latency keeps the reset gains. Pairs at latency 18 and 19 sit on
# either side of the bound for KB_FAST = 4, and 43 is the last latency inside it for KB_FAST = 5.
RUNS = [
    (LATENCY_RESET, (None, 4), 3000),
    (18, (4, 3), 6000),
    (19, (4, 5), 6000),
    (43, (5, 4), 10000),
    (50, (6, 5), 5000),
    (63, (6, 5), 5000),
]


@pytest.mark.parametrize("latency, fast_gains, groups", RUNS)
def test_fast_gain_stable_only_inside_bound(latency, fast_gains, groups):
    used, errors, erased = run_step(latency, fast_gains, groups)

    # every update took the fast gain
    assert erased == {(0xF, 0xF)}, erased
    if fast_gains[0] is None:
        assert inside_bound(used[0], latency), f"reset KB_FAST {used[0]} is outside the bound at the reset latency"

    for reader, k, trace in zip("AB", used, errors):
        envelopes = quarter_envelopes(trace)
        figures = f"reader {reader}, KB_FAST {k}, latency {latency}: " + " ".join(f"{e:.2f}" for e in envelopes)
        if inside_bound(k, latency):
            assert envelopes[3] < SHIFT / 4, "error does not decay, " + figures
            assert envelopes[3] <= envelopes[1] + 1, "error grows, " + figures
        else:
            assert min(envelopes[1:]) > SHIFT, "error does not keep ringing, " + figures
