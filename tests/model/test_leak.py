# ---------------------------------------------------------------------------
# test_leak.py : table leak count, sign, saturation and settings
# ---------------------------------------------------------------------------

import pytest

from channel import pack_adc
from model.nlc_model import LaredoModel

WIDTH = 10
LATENCY = 24
ENTRY = 0xFF
LANES = (1000, -1000, 0, 1)

# x = 96 on every sample indexes entry 0xFF, and decisions of +1 make ideal = 96 ADC codes, so the
# error of each lane is its own offset rnd(o, 4). With KT = 15 the normal step rnd(e * 16, 15) is 0
# for every error below 1024 codes, so only the leak moves the entry.
WORD = pack_adc([96] * 4)
DECISIONS = 0xF
KT = 15


class LeakBench:
    """Reader A updating one entry on every decision cycle, with the settings of each edge kept
    for a reference that applies the leak rule from the pins alone."""

    def __init__(self, kl=0, leak_en=1, lanes=LANES):
        self.model = LaredoModel(WIDTH)
        self.reader = self.model.reader_a
        self.setup(kl, leak_en, lanes)

    def setup(self, kl, leak_en, lanes):
        self.settings = {"table_en": 0, "leak_en": leak_en, "kl": kl, "ta_en": 0}
        self.latency = LATENCY
        assert self.model.reg_write(0x002, LATENCY) is False
        self.apply()
        self.write_entry(ENTRY, lanes)
        self.change(table_en=1)
        self.records = []
        self.lane_before = []
        self.lane_after = []
        self.restart = False

    def apply(self):
        s = self.settings
        assert self.model.reg_write(0x100, s["table_en"] << 2 | s["ta_en"] << 3 | s["leak_en"] << 4) is False
        assert self.model.reg_write(0x101, 0x0646 | KT << 12 | s["kl"] << 16) is False

    def change(self, **settings):
        self.settings.update(settings)
        self.apply()

    def write_entry(self, index, lanes):
        assert self.model.reg_write(0x108, index) is False
        assert self.model.reg_write(0x109, (lanes[0] & 0xFFFF) | (lanes[1] & 0xFFFF) << 16) is False
        assert self.model.reg_write(0x10A, (lanes[2] & 0xFFFF) | (lanes[3] & 0xFFFF) << 16) is False

    def read_entry(self, index):
        assert self.model.reg_write(0x108, index) is False
        low, err_low = self.model.reg_read(0x109)
        high, err_high = self.model.reg_read(0x10A)
        assert not err_low and not err_high
        lanes = [low & 0xFFFF, low >> 16, high & 0xFFFF, high >> 16]
        return [v - 0x10000 if v & 0x8000 else v for v in lanes]

    def set_latency(self, latency):
        assert self.model.reg_write(0x002, latency) is False
        self.latency = latency
        self.restart = True

    def step(self, cycles, dec_valid=1):
        for _ in range(cycles):
            self.lane_before.append(self.reader.table[ENTRY])
            _, erase, _, _, valid = self.model.step(WORD, 0, DECISIONS, 0, dec_valid)
            self.lane_after.append(self.reader.table[ENTRY])
            self.records.append(dict(self.settings, dec_valid=dec_valid, erase=erase, valid=valid,
                                     latency=self.latency, restart=self.restart))
            self.restart = False

    def expected(self):
        """Edges of the expected leak writes and of the table updates, from the pins and the settings,
        with the count of table updates."""
        leaks = []
        updates = []
        written = 0
        count = 0
        for edge, record in enumerate(self.records):
            if record["restart"]:
                written = 0
            latency = record["latency"]
            update = (record["dec_valid"] and edge > 0 and self.records[edge - 1]["dec_valid"]
                      and written >= latency + 1)
            flagged = edge >= latency and self.records[edge - latency]["erase"] != 0
            written += record["valid"]
            if update and record["table_en"] and not flagged:
                updates.append(edge)
                if record["leak_en"] and count % 2 ** record["kl"] == 0:
                    leaks.append(edge + 5)
                count += 1
        end = len(self.records)
        return [edge for edge in leaks if edge < end], [edge for edge in updates if edge + 5 < end], count

    def observed(self):
        """Edges at which the entry moved, with the step of each lane."""
        moves = {}
        for edge, (before, after) in enumerate(zip(self.lane_before, self.lane_after)):
            if before != after:
                moves[edge] = tuple(a - b for a, b in zip(after, before))
        return moves


def leak_edges(bench):
    return sorted(bench.observed())


# ---------------------------------------------------------------------------
# Count and mask
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("kl", [0, 1, 4])
def test_every_2_to_kl_th_update_leaks(kl):
    bench = LeakBench(kl=kl)
    bench.step(400)
    leaks, updates, _ = bench.expected()
    assert len(updates) > 300
    assert leak_edges(bench) == leaks
    assert leaks == [edge + 5 for edge in updates[::2 ** kl]]

    # the first update after reset leaks
    assert leaks[0] == updates[0] + 5


def test_kl_15_leaks_once_in_32768_updates():
    bench = LeakBench(kl=15)
    bench.step(32768 + 60)
    leaks, updates, _ = bench.expected()
    assert len(updates) > 32768
    assert leak_edges(bench) == leaks
    assert leaks == [updates[0] + 5, updates[32768] + 5]


def test_leak_moves_each_lane_one_step_toward_zero():
    bench = LeakBench(kl=0, lanes=(1000, -1000, 0, 1))
    bench.step(200)
    moves = bench.observed()
    leaks, _, _ = bench.expected()
    assert sorted(moves) == leaks and len(leaks) > 100

    # positive lane down, negative lane up, zero lane never, the lane at 1 once to zero
    first = leaks[0]
    assert moves[first] == (-1, 1, 0, -1)
    assert all(moves[edge] == (-1, 1, 0, 0) for edge in leaks[1:])
    count = len(leaks)
    assert bench.reader.table[ENTRY] == (1000 - count, -1000 + count, 0, 0)


def test_leak_off_leaves_the_entry():
    bench = LeakBench(kl=0, leak_en=0)
    bench.step(200)
    leaks, updates, _ = bench.expected()
    assert leaks == [] and len(updates) > 100
    assert bench.observed() == {}
    assert bench.reader.table[ENTRY] == LANES


# ---------------------------------------------------------------------------
# Saturation
# ---------------------------------------------------------------------------

# At W = 13 an offset on a rail adds 2048 codes, which brings x = 32 exactly onto the ideal 3072, so
# only the leak moves the lane, one step off the rail. With x = 1 and KT = 10 the normal step is 15 LSB
# outward, and the leak is taken before saturation, so the lane returns to the rail and stays there.
@pytest.mark.parametrize("side", [1, -1], ids=["high", "low"])
def test_leak_at_both_rails(side):
    rail = 32767 if side > 0 else -32768
    index = 0xFF if side > 0 else 0x00
    decisions = 0xF if side > 0 else 0x0
    model = LaredoModel(13)
    assert model.reg_write(0x100, 0x0) is False
    assert model.reg_write(0x108, index) is False
    assert model.reg_write(0x109, (rail & 0xFFFF) * 0x10001) is False
    assert model.reg_write(0x10A, (rail & 0xFFFF) * 0x10001) is False
    assert model.reg_write(0x100, 0x14) is False

    def run(sample, kt, cycles):
        assert model.reg_write(0x101, 0x0646 | kt << 12) is False
        values = []
        for _ in range(cycles):
            model.step(pack_adc([side * sample] * 4), 0, decisions, 0, 1)
            values.append(model.reader_a.table[index])
        return values

    values = [(rail,) * 4] + run(32, 15, 100)
    moves = [after[0] - before[0] for before, after in zip(values, values[1:]) if after != before]
    assert len(moves) > 50 and set(moves) == {-side}
    assert values[-1] == (rail - side * len(moves),) * 4

    values = run(1, 10, 100)
    assert values[-40:] == [(rail,) * 4] * 40
    assert all(abs(v[0]) <= abs(rail) for v in values)


# ---------------------------------------------------------------------------
# What is counted
# ---------------------------------------------------------------------------

def test_core_reset_restarts_the_count():
    bench = LeakBench(kl=2)
    bench.step(LATENCY + 20)
    leaks, updates, count = bench.expected()
    assert count % 4 != 0
    assert leak_edges(bench) == leaks

    bench.model.core_reset()
    bench.setup(kl=2, leak_en=1, lanes=LANES)
    bench.step(LATENCY + 60)
    leaks, updates, _ = bench.expected()
    assert leak_edges(bench) == leaks
    assert leaks[0] == updates[0] + 5


def test_latency_write_keeps_the_count():
    bench = LeakBench(kl=2)
    bench.step(LATENCY + 21)
    _, _, count = bench.expected()
    assert count % 4 != 0
    write = len(bench.records)
    bench.set_latency(9)
    bench.step(120)
    leaks, updates, _ = bench.expected()
    assert leak_edges(bench) == leaks

    # the updates after the pause carry on from the count
    later = [edge for edge in updates if edge >= write]
    assert [edge for edge in leaks if edge - 5 >= write] == [edge + 5 for edge in later[-count % 4::4]]
    assert later[0] + 5 not in leaks


def test_table_en_off_and_flagged_cycles_are_not_counted():
    bench = LeakBench(kl=2)
    bench.step(LATENCY + 20)
    bench.change(table_en=0)
    bench.step(6)
    bench.change(table_en=1)
    bench.step(30)
    bench.change(ta_en=1)
    bench.step(3)
    bench.change(ta_en=0)
    bench.step(80)
    leaks, updates, count = bench.expected()
    assert leak_edges(bench) == leaks

    # 6 cycles with the table off and 3 flagged, both away from a multiple of 4
    skipped = [edge for edge in range(updates[0], updates[-1]) if edge not in updates]
    assert len(skipped) == 9
    assert sum(bench.records[edge]["erase"] != 0 for edge in range(len(bench.records))) == 3


def test_window_writes_are_neither_counted_nor_leaked():
    bench = LeakBench(kl=2)
    bench.step(LATENCY + 21)
    bench.change(table_en=0)
    bench.step(6)
    assert bench.model.reg_read(0x001)[0] >> 3 & 1

    # three whole entries, one of them the updated entry
    written = {ENTRY: (500, -500, 7, 0), 0x10: (3, -3, 0, 1), 0x20: (-1, 1, 2, -2)}
    for index, lanes in written.items():
        bench.write_entry(index, lanes)
    for index, lanes in written.items():
        assert bench.read_entry(index) == list(lanes)

    resume = len(bench.records)
    bench.change(table_en=1)
    bench.step(60)
    leaks, _, _ = bench.expected()
    assert leak_edges(bench) == leaks
    assert bench.reader.table[0x10] == (3, -3, 0, 1) and bench.reader.table[0x20] == (-1, 1, 2, -2)
    n = len([edge for edge in leaks if edge >= resume])
    assert n > 5 and bench.reader.table[ENTRY] == (500 - n, -500 + n, max(7 - n, 0), 0)


def test_updates_with_the_leak_off_are_counted():
    bench = LeakBench(kl=2, leak_en=0)
    bench.step(LATENCY + 21)
    _, _, count = bench.expected()
    assert count % 4 != 0
    turn = len(bench.records)
    bench.change(leak_en=1)
    bench.step(40)
    leaks, updates, _ = bench.expected()
    assert leak_edges(bench) == leaks
    later = [edge for edge in updates if edge >= turn]
    assert leaks == [edge + 5 for edge in later[-count % 4::4]]


# ---------------------------------------------------------------------------
# Settings at D0
# ---------------------------------------------------------------------------

def test_leak_settings_are_taken_at_d0():
    bench = LeakBench(kl=0)
    bench.step(LATENCY + 30)

    # five updates in flight keep the setting of their own D0
    changes = []
    for settings in ({"leak_en": 0}, {"leak_en": 1}, {"kl": 15}, {"kl": 0}):
        changes.append(len(bench.records))
        bench.change(**settings)
        bench.step(20)
    leaks, _, _ = bench.expected()
    assert leak_edges(bench) == leaks

    off, on, slow, fast = changes
    assert [edge for edge in leaks if off <= edge < on] == list(range(off, off + 5))
    assert [edge for edge in leaks if on <= edge < slow] == list(range(on + 5, slow))
    assert [edge for edge in leaks if slow <= edge < fast] == list(range(slow, slow + 5))
    assert [edge for edge in leaks if edge >= fast] == list(range(fast + 5, len(bench.records)))
