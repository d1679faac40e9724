# ---------------------------------------------------------------------------
# test_timing.py : pipeline latencies and loop edges
# ---------------------------------------------------------------------------

from channel import pack_adc, unpack_out
from model.nlc_model import LaredoModel


def test_sample_latency_and_valid():
    model = LaredoModel(12)
    assert model.reg_write(0x100, 0x0) is False
    outputs = []
    for cycle in range(30):
        word = pack_adc([16, -16, 1, -1]) if cycle == 7 else 0
        outputs.append(model.step(word, 0, 0, 0, 0))
    assert [o[4] for o in outputs[:8]] == [0, 0, 0, 0, 0, 1, 1, 1]
    nonzero = [cycle for cycle, o in enumerate(outputs) if o[0]]
    assert nonzero == [7 + 12]
    assert unpack_out(outputs[19][0]) == [64, -64, 4, -4]


def test_coefficient_write_reaches_outputs_ten_cycles_later():
    model = LaredoModel(12)
    assert model.reg_write(0x100, 0x0) is False
    word = pack_adc([100, 100, 100, 100])
    for _ in range(20):
        model.step(word, 0, 0, 0, 0)
    before = model.step(word, 0, 0, 0, 0)[0]

    # the lane copies load at the first edge after the write
    assert model.reg_write(0x105, 0x400) is False
    outputs = [model.step(word, 0, 0, 0, 0)[0] for _ in range(14)]
    assert outputs[:10] == [before] * 10
    assert all(o != before for o in outputs[10:])
    assert model.reader_a.c == 0x400


def test_decision_to_baseline_is_seven_cycles():
    model = LaredoModel(12)
    assert model.reg_write(0x100, 0x3) is False
    word = pack_adc([40, 40, 40, 40])
    for _ in range(100):
        model.step(word, 0, 0, 0, 0)
    reader = model.reader_a
    steady = model.step(word, 0, 0, 0, 0)[0]

    # decisions valid in cycles m-1 and m only, so cycle m alone updates
    m = 3
    outputs = []
    accumulators = []
    estimates = []
    coefficients = []
    for cycle in range(12):
        valid = 1 if cycle in (m - 1, m) else 0
        outputs.append(model.step(word, 0, 0x0, 0, valid)[0])
        accumulators.append(reader.acc)
        estimates.append(reader.b)
        coefficients.append((reader.cacc, reader.c))

    # x = 40 is r = 640; decisions all 0 give ideal = -1536, so e = 2176 and E = 8704
    assert accumulators[m + 3] == 0 and accumulators[m + 4] == 8704
    assert set(accumulators[m + 4:]) == {8704}
    assert estimates[m + 4] == 0 and estimates[m + 5] == 34
    assert coefficients[m + 3] == (0, 0)
    assert coefficients[m + 4] == (136, 0) and coefficients[m + 5] == (136, 1)
    assert outputs[:m + 7] == [steady] * (m + 7)
    assert unpack_out(steady) == [160] * 4
    assert unpack_out(outputs[m + 7]) == [152] * 4
