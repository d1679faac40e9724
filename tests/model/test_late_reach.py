# ---------------------------------------------------------------------------
# test_late_reach.py : the bench's cases against the range of stage 11's sum
# ---------------------------------------------------------------------------
# Stage 11 forms z - (b_now - b_then) in W+2 bits and saturates it to W. The
# sign of the saturated y must come from the sum's top bit; bit W gives the
# same sign unless the sum lies beyond twice the sample range. The test reads
# the model's stage 11 while test=limits is generated, and asserts that the
# case drives the sum past both ends, so that the bench can show a saturation
# that takes its sign from the wrong bit.

import importlib.util
import pathlib

from model import nlc_model

ROOT = pathlib.Path(__file__).resolve().parents[2]


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_cases", ROOT / "tests" / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def stage11_sums(monkeypatch, scenario):
    """Stage-11 sums of valid groups, by reader, while the scenario is generated."""
    sums = {}
    clock = nlc_model.Reader.clock

    def watched(reader, *args, **kwargs):
        b_now = reader.b
        result = clock(reader, *args, **kwargs)
        group = reader.pipe[11]
        if group.valid:
            sums.setdefault(id(reader), []).extend(z - (b_now - group.base) for z in group.z)
        return result

    monkeypatch.setattr(nlc_model.Reader, "clock", watched)
    generator = load_generator()
    case = generator.SCENARIOS[scenario](13, nlc_model.PART_VERSION)
    readers = case.m.reader_a, case.m.reader_b
    return [sums.get(id(reader), []) for reader in readers]


def test_limits_drives_late_sum_beyond_both_ends(monkeypatch):
    w = 13
    sums_a, sums_b = stage11_sums(monkeypatch, "limits")
    assert sums_a and sums_b
    # every sum fits the W+2 bits of the RTL's adder
    for value in sums_a + sums_b:
        assert -2 ** (w + 1) <= value < 2 ** (w + 1)
    # A passes +2^W and B passes -2^W - 1, where bits W+1 and W of the sum differ
    assert max(sums_a) >= 2 ** w
    assert min(sums_b) < -2 ** w
    assert sum(1 for value in sums_a if value >= 2 ** w) >= 4
    assert sum(1 for value in sums_b if value < -2 ** w) >= 4
