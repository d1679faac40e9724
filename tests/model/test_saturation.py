# ---------------------------------------------------------------------------
# test_saturation.py : loop accumulators and offsets at their limits
# ---------------------------------------------------------------------------

import pytest

from channel import pack_adc
from model.nlc_model import LaredoModel


def drive(model, word, dec, cycles):
    for _ in range(cycles):
        model.step(word, word, dec, dec, 1)


def loops_model(width, control):
    model = LaredoModel(width)
    for base in (0x100, 0x200):
        assert model.reg_write(base + 0x00, control) is False
        assert model.reg_write(base + 0x01, 0x0000) is False
    drive(model, 0, 0, 40)
    return model


# samples at +127 against decisions of -1 give large positive errors, and the reverse
@pytest.mark.parametrize("width", [10, 13])
def test_baseline_saturates(width):
    model = loops_model(width, 0x1)
    reader = model.reader_a
    drive(model, pack_adc([127] * 4), 0x0, 400)
    assert reader.acc == 2 ** (width + 7) - 1
    assert reader.b == 2 ** (width - 1) - 1
    assert model.reg_read(0x106) == (2 ** (width - 1) - 1, False)
    drive(model, pack_adc([-128] * 4), 0xF, 400)
    assert reader.acc == -2 ** (width + 7)
    assert reader.b == -2 ** (width - 1)
    assert model.reg_read(0x106) == ((-2 ** (width - 1)) & 0xFFFFFFFF, False)
    assert model.reader_b.acc == reader.acc


@pytest.mark.parametrize("width", [10, 13])
def test_coefficient_saturates(width):
    model = loops_model(width, 0x2)
    reader = model.reader_a
    drive(model, pack_adc([127] * 4), 0x0, 400)
    assert reader.cacc == 2 ** 19 - 1
    assert reader.c == 2047
    assert model.reg_read(0x105) == (2047, False)
    drive(model, pack_adc([-128] * 4), 0xF, 400)
    assert reader.cacc == -2 ** 19
    assert reader.c == -2048
    assert model.reg_read(0x205) == (0xFFFFF800, False)


def test_table_offsets_saturate():
    model = LaredoModel(13)
    assert model.reg_write(0x100, 0x0) is False
    assert model.reg_write(0x101, 0x0626) is False
    for index, value in ((0x00, 32700), (0xFF, -32700)):
        assert model.reg_write(0x108, index) is False
        assert model.reg_write(0x109, (value & 0xFFFF) * 0x10001) is False
        assert model.reg_write(0x10A, (value & 0xFFFF) * 0x10001) is False
    assert model.reg_write(0x100, 0x4) is False
    drive(model, 0, 0, 40)

    # x = -128 indexes entry 0x00; y = -4096 + 2044 sits below the ideal +3072, so the offsets rise
    drive(model, pack_adc([-128] * 4), 0xF, 60)
    assert model.reader_a.table[0x00] == (32767,) * 4

    # x = +127 indexes entry 0xFF and sits above the ideal -3072, so the offsets fall
    drive(model, 0, 0, 40)
    drive(model, pack_adc([127] * 4), 0x0, 60)
    assert model.reader_a.table[0xFF] == (-32768,) * 4
