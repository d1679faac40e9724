# ---------------------------------------------------------------------------
# test_freeze.py : freeze and fast gain from stored flags
# ---------------------------------------------------------------------------

import random

import pytest

from channel import (DEFAULT_TARGET, adc_words, configure, group_bits, random_bits, sine_wander,
                     unpack_out)
from model.nlc_model import LaredoModel

WIDTH = 10
KB_NORM, KB_FAST, KC, KT = 6, 4, 0, 4


def round_half_up(v, k):
    return v if k == 0 else (v + 2 ** (k - 1)) // 2 ** k


def clamp(v, bits):
    return max(-2 ** (bits - 1), min(2 ** (bits - 1) - 1, v))


def sign(v):
    return (v > 0) - (v < 0)


# At W = 10 the output pins carry the stored W-bit samples exactly, so the loops can be
# recomputed from the pins alone.
@pytest.mark.parametrize("latency", [5, 40])
def test_flagged_entries_freeze_and_use_fast_gain(latency):
    groups = 3000
    rng = random.Random(latency)
    bits = random_bits(rng, groups)
    bursts = [(4 * start, 60, 70.0) for start in (700, 1400, 2100, 2500)]
    words = adc_words(bits, groups, rng, alpha=0.05, wander=sine_wander(3.0, 4 * 1500), noise=1.0,
                      bursts=bursts)

    model = LaredoModel(WIDTH)
    configure(model, 0x100, control=0xF, gains=(KB_NORM, KB_FAST, KC, KT), target=DEFAULT_TARGET,
              level=51, latency=latency)
    reader = model.reader_a

    outputs = []
    flags = []
    indexes = []
    valid_before = []
    decision_valid = []
    accumulators = []
    coefficients = []
    entry_change = {}
    written = 0
    for t in range(groups):
        n = t - 12 - latency
        decision_valid.append(int(n >= 0))
        valid_before.append(written)

        d = t - 5
        watched = d - 12 - latency
        before = reader.table[indexes[watched + 12]] if watched >= 0 else None
        out_a, erase_a, _, _, valid = model.step(words[t], 0, group_bits(bits, n), 0, decision_valid[-1])
        if watched >= 0:
            entry_change[d] = (list(before), list(reader.table[indexes[watched + 12]]))

        written += valid
        outputs.append(unpack_out(out_a))
        flags.append(erase_a)
        indexes.append(reader.last_out.index)
        accumulators.append(reader.acc)
        coefficients.append(reader.cacc)

    flagged_updates = 0
    clean_updates = 0
    coefficient_moves = 0
    table_moves = 0
    gain_told_apart = 0
    live_differs = 0
    for d in range(13 + latency, groups - 5):
        n = d - 12 - latency
        update = decision_valid[d] and decision_valid[d - 1] and valid_before[d] >= latency + 1
        pins = n + 12
        flagged = flags[pins] != 0
        history = [2 * bits[4 * n + 4 + k] - 1 for k in range(-4, 4)]
        ideal = [clamp(4 * sum(h * history[4 + i - j] for j, h in enumerate(DEFAULT_TARGET)), WIDTH)
                 for i in range(4)]
        errors = [outputs[pins][i] - ideal[i] for i in range(4)]

        acc_step = round_half_up(sum(errors) * 64, KB_FAST if flagged else KB_NORM) if update else 0
        coef_step = round_half_up(sum(sign(abs(v) - 51 * 4) * e for v, e in zip(ideal, errors)), KC)
        coef_step = coef_step if update and not flagged else 0
        deltas = [round_half_up(e * 16, KT) for e in errors]

        assert accumulators[d + 4] == clamp(accumulators[d + 3] + acc_step, WIDTH + 8), d
        assert coefficients[d + 4] == clamp(coefficients[d + 3] + coef_step, 20), d
        before, after = entry_change[d]
        if update and not flagged:
            assert after == [clamp(old - delta, 16) for old, delta in zip(before, deltas)], d
        else:
            assert after == before, d

        if update:
            flagged_updates += flagged
            clean_updates += not flagged
            coefficient_moves += coef_step != 0
            table_moves += entry_change[d][0] != entry_change[d][1]
            if flagged and acc_step != round_half_up(sum(errors) * 64, KB_NORM):
                gain_told_apart += 1
            live_differs += flagged != (flags[d] != 0)

    assert flagged_updates > 40
    assert clean_updates > 2000
    assert coefficient_moves > clean_updates // 2
    assert table_moves > clean_updates // 2
    assert gain_told_apart > 40

    # a freeze taken from the flags on the pins at D0 would act on other cycles
    assert live_differs > 40
