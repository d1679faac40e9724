# ---------------------------------------------------------------------------
# test_ta.py : thermal-asperity flags against a direct reference
# ---------------------------------------------------------------------------

import random

import pytest

from channel import pack_adc
from model.nlc_model import LaredoModel


def reference_flags(samples, on, off, enabled=True):
    flags = []
    state = 0
    for k in range(len(samples)):
        total = sum(samples[max(0, k - 15):k + 1])
        if not enabled:
            state = 0
        elif abs(total) > on:
            state = 1
        elif abs(total) < off:
            state = 0
        flags.append(state)
    return flags


def run_flags(model, samples):
    erase = []
    groups = len(samples) // 4
    for n in range(groups + 12):
        word = pack_adc(samples[4 * n:4 * n + 4]) if n < groups else 0
        erase.append(model.step(word, 0, 0, 0, 0)[1])
    flags = []
    for n in range(groups):
        flags.extend((erase[n + 12] >> i) & 1 for i in range(4))
    return flags


def boundary_stream():
    # constant runs put the moving sum exactly on 16 * x
    samples = []
    for level in (64, 65, 64, 48, 47, 48, 64, -64, -65, -48, -47, 0, -128, 127, 0):
        samples += [level] * 24
    return samples


@pytest.mark.parametrize("on, off", [(1024, 768), (300, 100), (0x7FF, 0x7FF), (500, 900)])
def test_flags_match_reference(on, off):
    rng = random.Random(on + off)
    samples = boundary_stream()
    while len(samples) < 2400:
        height = rng.choice((0, 0, rng.randint(-90, 90)))
        samples += [max(-128, min(127, rng.randint(-60, 60) + height)) for _ in range(rng.randint(4, 40))]
    samples = samples[:len(samples) // 4 * 4]

    model = LaredoModel(12)
    assert model.reg_write(0x100, 0x8) is False
    assert model.reg_write(0x104, on | off << 16) is False
    expected = reference_flags(samples, on, off)
    assert run_flags(model, samples) == expected
    assert 0 < sum(expected) < len(expected)


def test_boundaries_hold_state():
    samples = boundary_stream()
    flags = reference_flags(samples, 1024, 768)

    # 16 * 64 = TA_ON holds 0, 16 * 65 sets, 16 * 48 = TA_OFF holds 1, 16 * 47 clears
    assert flags[23] == 0 and flags[47] == 1 and flags[71] == 1 and flags[95] == 1
    assert flags[119] == 0 and flags[143] == 0
    model = LaredoModel(12)
    assert run_flags(model, samples) == flags


def test_disabled_detector_and_status():
    samples = [100] * 64
    model = LaredoModel(12)
    assert model.reg_write(0x200, 0x7) is False
    for n in range(16):
        model.step(pack_adc(samples[4 * n:4 * n + 4]), pack_adc(samples[4 * n:4 * n + 4]), 0, 0, 0)
    assert model.reg_read(0x001) == (0x1 | 0x2, False)
    assert model.reader_b.ta_state == 0

    # clearing TA_EN clears the held state at the next edge, where group 15 takes its flags
    assert model.reg_write(0x100, 0x7) is False
    model.step(pack_adc([100] * 4), 0, 0, 0, 0)
    assert model.reg_read(0x001) == (0x1, False)
    outputs = [model.step(0, 0, 0, 0, 0) for _ in range(14)]
    assert [o[1] for o in outputs[:10]] == [0xF] * 10
    assert [o[1] for o in outputs[10:]] == [0] * 4
    assert all(o[3] == 0 for o in outputs)
