# ---------------------------------------------------------------------------
# test_wander.py : asymmetry and pattern indexes under baseline wander
# ---------------------------------------------------------------------------

import random
import statistics

import pytest

from channel import (DEFAULT_TARGET, adc_words, configure, group_bits, random_bits, sine_wander)
from model.nlc_model import LaredoModel

LATENCY = 24

# LEVEL is the RMS of the ideal samples, sqrt(16^2 + 32^2 + 32^2 + 16^2) = 50.6 codes
DEFAULT_LEVEL = 51


def closed_loop(width, bits, words, groups, control, gains, target, level, trace):
    model = LaredoModel(width)
    configure(model, 0x100, control=control, gains=gains, target=target, level=level, latency=LATENCY)
    for t in range(groups):
        n = t - 12 - LATENCY
        model.step(words[t], 0, group_bits(bits, n), 0, int(n >= 0))
        trace(t, model)
    return model


# KC = W - 10 gives the coefficient loop the same gain at every width, because S is in internal codes
@pytest.mark.parametrize("width, alpha", [(12, 0.1), (10, -0.12), (13, 0.06), (12, 0.0)])
def test_coefficient_converges_to_asymmetry_not_wander(width, alpha):
    groups = 12000
    rng = random.Random(width * 100 + int(alpha * 100))
    bits = random_bits(rng, groups)
    wander = sine_wander(10.0, 4 * 4000)
    words = adc_words(bits, groups, rng, alpha=alpha, wander=wander, noise=1.0)
    coefficients = []
    baseline_errors = []

    def trace(t, model):
        coefficients.append(model.reader_a.c / 2 ** 11)
        baseline_errors.append(model.reader_a.b / 2 ** (width - 8) - wander(4 * t))

    closed_loop(width, bits, words, groups, control=0x3, gains=(6, 2, width - 10, 8),
                target=DEFAULT_TARGET, level=DEFAULT_LEVEL, trace=trace)

    # steady state is the second half, three half-periods of the wander
    settled = coefficients[groups // 2:]
    assert abs(statistics.mean(settled) - alpha) < 0.006
    assert max(abs(c - alpha) for c in settled) < 0.015

    # the estimate follows the +-10 code wander to within 2 codes
    settled = baseline_errors[groups // 2:]
    assert abs(statistics.mean(settled)) < 0.2
    assert max(abs(e) for e in settled) < 2.0


def true_index(bits, n):
    base = 4 * n + 4
    index = 0
    for k in range(base - 2, base + 6):
        index = index << 1 | bits[k]
    return index


# h0 = 32 outweighs 16 + 8, so the slicer bit of a clean sample is its own bit
WANDER_TARGET = (32, 16, 8, 0, 0)


@pytest.mark.parametrize("base_enable, expect_match", [(1, True), (0, False)])
def test_pattern_indexes_follow_true_bits(base_enable, expect_match):
    groups = 7500
    rng = random.Random(5)
    bits = random_bits(rng, groups)
    wander = sine_wander(20.0, 4 * 6000, offset=4.0)
    words = adc_words(bits, groups, rng, target=WANDER_TARGET, wander=wander, noise=1.0)
    mismatches = []

    def trace(t, model):
        n = t - 12
        if n >= 1500:
            if model.reader_a.last_out.index != true_index(bits, n):
                mismatches.append(n)

    model = closed_loop(12, bits, words, groups, control=0x2 | base_enable, gains=(6, 2, 2, 8),
                        target=WANDER_TARGET, level=37, trace=trace)
    assert model.reader_a.last_out.valid
    if expect_match:
        assert mismatches == []
    else:
        # without the early subtraction the wander moves samples across the slicer
        assert len(mismatches) > 500
