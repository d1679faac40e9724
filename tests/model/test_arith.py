# ---------------------------------------------------------------------------
# test_arith.py : rounding and saturation helpers
# ---------------------------------------------------------------------------

import pytest

from model.nlc_model import rnd, sat, sat_u8, sign, signed


@pytest.mark.parametrize("v, k, expected", [
    (0, 0, 0),
    (-7, 0, -7),
    (1, 1, 1),        # 0.5 rounds up
    (-1, 1, 0),       # -0.5 rounds toward plus infinity
    (-3, 1, -1),      # -1.5 -> -1
    (3, 1, 2),        # 1.5 -> 2
    (7, 2, 2),        # 1.75
    (6, 2, 2),        # 1.5
    (5, 2, 1),        # 1.25
    (-6, 2, -1),      # -1.5
    (-7, 2, -2),      # -1.75
    (127, 8, 0),
    (128, 8, 1),
    (-128, 8, 0),
    (-129, 8, -1),
    (2**19 - 1, 8, 2048),
    (-2**19, 8, -2048),
])
def test_rnd(v, k, expected):
    assert rnd(v, k) == expected


def test_rnd_matches_definition():
    for k in range(1, 12):
        for v in range(-5000, 5000, 37):
            exact = (v + 2 ** (k - 1)) // 2 ** k
            assert rnd(v, k) == exact


@pytest.mark.parametrize("v, n, expected", [
    (2047, 12, 2047),
    (2048, 12, 2047),
    (-2048, 12, -2048),
    (-2049, 12, -2048),
    (511, 10, 511),
    (512, 10, 511),
    (-512, 10, -512),
    (-513, 10, -512),
    (2**15, 16, 2**15 - 1),
    (-2**15 - 1, 16, -2**15),
    (2**19, 20, 2**19 - 1),
    (-2**19 - 5, 20, -2**19),
    (0, 10, 0),
])
def test_sat(v, n, expected):
    assert sat(v, n) == expected


@pytest.mark.parametrize("v, expected", [(-1, 0), (0, 0), (255, 255), (256, 255), (100, 100)])
def test_sat_u8(v, expected):
    assert sat_u8(v) == expected


def test_sign_and_signed():
    assert [sign(v) for v in (-9, 0, 4)] == [-1, 0, 1]
    assert signed(0x800, 12) == -2048
    assert signed(0x7FF, 12) == 2047
    assert signed(0xFFFF, 16) == -1
    assert signed(0x1FFFF, 16) == -1
