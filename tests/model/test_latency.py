# ---------------------------------------------------------------------------
# test_latency.py : decision latency at both ends of its range
# ---------------------------------------------------------------------------

import random

import pytest

from channel import DEFAULT_TARGET, adc_words, configure, group_bits, random_bits
from model.nlc_model import LaredoModel


@pytest.mark.parametrize("latency", [1, 63])
def test_latency_ends_align_and_converge(latency):
    groups = 3000
    rng = random.Random(latency)
    bits = random_bits(rng, groups)
    words = adc_words(bits, groups, rng, wander=lambda k: -9.0, noise=0.5)
    model = LaredoModel(12)
    configure(model, 0x100, control=0x3, gains=(6, 2, 2, 8), target=DEFAULT_TARGET, level=51, latency=latency)
    reader = model.reader_a

    on_pins = []
    updates = 0
    squares = []
    for t in range(groups):
        n = t - 12 - latency
        model.step(words[t], 0, group_bits(bits, n), 0, int(n >= 0))
        on_pins.append(reader.last_out)
        update, _, entry, _, errors = reader.decision
        if t >= latency:
            assert entry is on_pins[t - latency]
        if update:
            updates += 1
            if t > 1500:
                squares.extend(e * e for e in errors)
    # misaligned decisions leave errors of tens of codes; one code is 16
    assert (sum(squares) / len(squares)) ** 0.5 < 16
    # group 0 brings no update, because the decisions before it are not valid
    assert updates == groups - 13 - latency
    assert abs(reader.b + 9 * 16) <= 4
    assert abs(reader.c) < 6


def test_latency_write_restarts_fill():
    model = LaredoModel(12)
    reader = model.reader_a
    for _ in range(100):
        model.step(0, 0, 0, 0, 1)
    assert reader.decision[0]
    assert model.reg_write(0x002, 10) is False
    updates = []
    for _ in range(20):
        model.step(0, 0, 0, 0, 1)
        updates.append(bool(reader.decision[0]))
    assert updates == [False] * 11 + [True] * 9

    # a refused value leaves the fill count running
    assert model.reg_write(0x002, 64) is True
    model.step(0, 0, 0, 0, 1)
    assert reader.decision[0]
