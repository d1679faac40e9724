# ---------------------------------------------------------------------------
# test_sample_path.py : sample path against a direct per-sample reference
# ---------------------------------------------------------------------------

import random

import pytest

from channel import pack_adc, unpack_out
from model.nlc_model import LaredoModel


def round_half_up(v, k):
    return v if k == 0 else (v + 2 ** (k - 1)) // 2 ** k


def clamp(v, bits):
    return max(-2 ** (bits - 1), min(2 ** (bits - 1) - 1, v))


def reference_group(width, samples, before, after, b, c, table):
    restored = [clamp(x * 2 ** (width - 8) - b, width) for x in samples]
    squares = [min(255, round_half_up(r * r, 2 * width - 10)) for r in restored]
    y5 = [clamp(r - round_half_up(c * q, 20 - width), width) for r, q in zip(restored, squares)]
    bits = [int(v >= 0) for v in y5]
    index = before[2] << 7 | before[3] << 6 | after[0] << 1 | after[1]
    for i in range(4):
        index |= bits[i] << (5 - i)
    z = [clamp(v + round_half_up(o, 4), width) for v, o in zip(y5, table[index])]
    out = [clamp(round_half_up(v, width - 10), 10) for v in z]
    return bits, index, out


def frozen_model(width, rng):
    """Model with a nonzero frozen estimate, a fixed coefficient and a random table."""
    model = LaredoModel(width)
    assert model.reg_write(0x100, 0x1) is False
    dc = pack_adc([-37, -37, -37, -37])
    for _ in range(300):
        model.step(dc, 0, 0xF, 0, 1)
    assert model.reg_write(0x100, 0x0) is False
    for _ in range(10):
        model.step(0, 0, 0, 0, 0)
    assert model.reader_a.b != 0
    coefficient = rng.randint(-2048, 2047)
    assert model.reg_write(0x105, coefficient & 0xFFF) is False
    table = []
    for index in range(256):
        lanes = [rng.randint(-32768, 32767) if rng.random() < 0.1 else rng.randint(-3000, 3000) for _ in range(4)]
        assert model.reg_write(0x108, index) is False
        assert model.reg_write(0x109, (lanes[0] & 0xFFFF) | (lanes[1] & 0xFFFF) << 16) is False
        assert model.reg_write(0x10A, (lanes[2] & 0xFFFF) | (lanes[3] & 0xFFFF) << 16) is False
        table.append(lanes)
    for _ in range(12):
        model.step(0, 0, 0, 0, 0)
    return model, model.reader_a.b, coefficient, table


@pytest.mark.parametrize("width", [10, 11, 12, 13])
def test_outputs_match_reference(width):
    rng = random.Random(width)
    model, b, c, table = frozen_model(width, rng)
    assert model.reader_a.c == c
    groups = []
    for _ in range(600):
        choice = rng.random()
        if choice < 0.1:
            samples = [rng.choice((-128, 127)) for _ in range(4)]
        else:
            samples = [rng.randint(-128, 127) for _ in range(4)]
        groups.append(samples)
    outputs = [model.step(pack_adc(s), 0, 0, 0, 0) for s in groups]

    bits = [reference_group(width, s, (0, 0, 0, 0), (0, 0), b, c, table)[0] for s in groups]
    for n in range(1, len(groups) - 13):
        _, index, out = reference_group(width, groups[n], bits[n - 1], bits[n + 1], b, c, table)
        assert unpack_out(outputs[n + 12][0]) == out, n
        assert outputs[n + 12][4] == 1


def test_saturating_inputs_at_full_coefficient():
    width = 12
    model = LaredoModel(width)
    assert model.reg_write(0x100, 0x0) is False
    assert model.reg_write(0x105, 0x7FF) is False
    outputs = [model.step(pack_adc([127, -128, 64, -64]), 0, 0, 0, 0) for _ in range(20)]
    r = [127 * 16, -128 * 16, 64 * 16, -64 * 16]
    q = [min(255, (v * v + 2 ** 13) // 2 ** 14) for v in r]
    y = [max(-2048, min(2047, v - (2047 * s + 128) // 256)) for v, s in zip(r, q)]
    assert q == [252, 255, 64, 64]
    assert unpack_out(outputs[-1][0]) == [max(-512, min(511, (v + 2) // 4)) for v in y]
