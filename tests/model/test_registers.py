# ---------------------------------------------------------------------------
# test_registers.py : register map, window and latency register
# ---------------------------------------------------------------------------

import pytest

from model.nlc_model import LaredoModel

READERS = (0x100, 0x200)

RESET = {
    0x00: 0x1F,
    0x01: 0x48656,
    0x02: 0x10202010,
    0x03: 0x3000,
    0x04: 0x03000400,
    0x05: 0,
    0x06: 0,
    0x08: 0,
}

RW_MASKS = {
    0x00: 0x0000001F,
    0x01: 0x000FFFFF,
    0x02: 0xFFFFFFFF,
    0x03: 0x0000FFFF,
    0x04: 0x0FFF0FFF,
    0x08: 0x000000FF,
}

UNMAPPED = (0x003, 0x004, 0x0FF, 0x107, 0x10B, 0x1FF, 0x207, 0x2FF, 0x300, 0x3FF)


def idle(model, cycles):
    for _ in range(cycles):
        model.step(0, 0, 0, 0, 0)


@pytest.mark.parametrize("width", [10, 11, 12, 13])
def test_common_reset_values(width):
    model = LaredoModel(width)
    assert model.reg_read(0x000) == (0x4E4C0200 | width, False)
    assert model.reg_read(0x001) == (0x1, False)
    assert model.reg_read(0x002) == (24, False)


def test_reader_reset_values():
    model = LaredoModel(12)
    for base in READERS:
        for offset, value in RESET.items():
            assert model.reg_read(base + offset) == (value, False), hex(base + offset)


def test_read_only_registers_refuse_writes():
    model = LaredoModel(12)
    idle(model, 3)
    for addr in (0x000, 0x001, 0x106, 0x206):
        before = model.reg_read(addr)
        assert model.reg_write(addr, 0x12345678) is True
        assert model.reg_read(addr) == before


@pytest.mark.parametrize("addr", UNMAPPED)
def test_unmapped_addresses(addr):
    model = LaredoModel(12)
    assert model.reg_read(addr) == (0, True)
    assert model.reg_write(addr, 0xFFFFFFFF) is True
    for base in READERS:
        for offset, value in RESET.items():
            assert model.reg_read(base + offset) == (value, False)


def test_read_write_fields():
    model = LaredoModel(12)
    for base in READERS:
        for offset, mask in RW_MASKS.items():
            for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A):
                assert model.reg_write(base + offset, pattern) is False
                assert model.reg_read(base + offset) == (pattern & mask, False)


def test_readers_are_independent():
    model = LaredoModel(12)
    assert model.reg_write(0x101, 0x1234) is False
    assert model.reg_read(0x101) == (0x1234, False)
    assert model.reg_read(0x201) == (0x48656, False)
    assert model.reader_a.kb_norm == 4 and model.reader_b.kb_norm == 6


@pytest.mark.parametrize("value", [1, 2, 40, 63])
def test_latency_legal_values(value):
    model = LaredoModel(12)
    idle(model, 70)
    assert model.reader_a.fill > 60
    assert model.reg_write(0x002, value) is False
    assert model.reg_read(0x002) == (value, False)
    assert model.reader_a.fill == 0 and model.reader_b.fill == 0


@pytest.mark.parametrize("value", [0, 64, 65, 0x41, 0x100, 0x80000001, 0xFFFFFFFF])
def test_latency_illegal_values(value):
    model = LaredoModel(12)
    idle(model, 70)
    fill = model.reader_a.fill
    assert model.reg_write(0x002, value) is True
    assert model.reg_read(0x002) == (24, False)
    assert model.reader_a.fill == fill


def test_coefficient_write_and_sign_extension():
    model = LaredoModel(12)
    assert model.reg_write(0x105, 0xFFFFF800) is False
    assert model.reader_a.cacc == -2048 * 256

    # the lane copies follow at the next edge
    assert model.reg_read(0x105) == (0, False)
    idle(model, 1)
    assert model.reg_read(0x105) == (0xFFFFF800, False)
    assert model.reg_write(0x205, 0x7FF) is False
    idle(model, 1)
    assert model.reg_read(0x205) == (0x7FF, False)
    assert model.reg_write(0x105, 0x123) is False
    idle(model, 1)
    assert model.reg_read(0x105) == (0x123, False)


def test_window_closed_while_table_enabled():
    model = LaredoModel(12)
    for base in READERS:
        assert model.reg_write(base + 0x08, 0x42) is False
        assert model.reg_read(base + 0x08) == (0x42, False)
        assert model.reg_read(base + 0x09) == (0, True)
        assert model.reg_read(base + 0x0A) == (0, True)
        assert model.reg_write(base + 0x09, 0x11112222) is True
        assert model.reg_write(base + 0x0A, 0x33334444) is True
    assert model.reader_a.table[0x42] == (0, 0, 0, 0)
    assert model.reg_read(0x001) == (0x1, False)


def test_window_round_trip():
    model = LaredoModel(12)
    assert model.reg_write(0x100, 0xB) is False
    assert model.reg_read(0x001) == (0x1 | 0x8, False)
    assert model.reg_write(0x108, 0x9C) is False
    assert model.reg_write(0x109, 0x8000FFFF) is False

    # a staged low half alone changes nothing
    assert model.reg_read(0x109) == (0, False)
    assert model.reg_write(0x10A, 0x7FFF1234) is False
    assert model.reader_a.table[0x9C] == (-1, -32768, 0x1234, 0x7FFF)
    assert model.reg_read(0x109) == (0x8000FFFF, False)
    assert model.reg_read(0x10A) == (0x7FFF1234, False)
    assert model.reader_b.table[0x9C] == (0, 0, 0, 0)

    # other entries untouched, reader B still closed
    assert model.reg_write(0x108, 0x1C) is False
    assert model.reg_read(0x109) == (0, False)
    assert model.reg_read(0x209) == (0, True)


def test_window_write_reaches_lookup():
    model = LaredoModel(10)
    assert model.reg_write(0x100, 0x0) is False
    assert model.reg_write(0x108, 0xFF) is False
    assert model.reg_write(0x109, (16 * 3) | (-16 * 5 & 0xFFFF) << 16) is False
    assert model.reg_write(0x10A, (16 * 7) | (-16 * 100 & 0xFFFF) << 16) is False
    idle(model, 40)

    # zero input gives slicer bits 1 and index 0xFF
    outputs = [model.step(0x10101010, 0, 0, 0, 0)[0] for _ in range(20)]
    lanes = [(outputs[-1] >> (10 * i)) & 0x3FF for i in range(4)]
    lanes = [v - 1024 if v & 0x200 else v for v in lanes]
    assert lanes == [64 + 3, 64 - 5, 64 + 7, 64 - 100]


def test_window_waits_for_update_drain():
    model = LaredoModel(10)
    idle(model, 40)
    for _ in range(10):
        model.step(0x20E020E0, 0, 0x5, 0, 1)
    assert any(update is not None for update in model.reader_a.table_updates)
    assert model.reg_write(0x100, 0xB) is False
    drained = []
    for _ in range(6):
        open_now = model.reg_read(0x001)[0] >> 3 & 1
        refused = model.reg_read(0x109)[1]
        assert refused == (not open_now)
        drained.append(open_now)
        model.step(0, 0, 0, 0, 0)
    assert drained == [0, 0, 0, 0, 0, 1]


def test_core_reset_restores_everything():
    model = LaredoModel(12)
    model.reg_write(0x100, 0x3)
    model.reg_write(0x002, 7)
    model.reg_write(0x105, 0x100)
    for _ in range(50):
        model.step(0x7F7F7F7F, 0x80808080, 0xF, 0x0, 1)
    model.core_reset()
    assert model.reg_read(0x002) == (24, False)
    for base in READERS:
        for offset, value in RESET.items():
            assert model.reg_read(base + offset) == (value, False)
    assert model.reader_a.table == [(0, 0, 0, 0)] * 256
    assert model.reader_a.fill == 0 and model.reader_a.acc == 0 and model.reader_a.cacc == 0
    assert model.step(0, 0, 0, 0, 0) == (0, 0, 0, 0, 0)
