# ---------------------------------------------------------------------------
# test_table_order.py : table updates in decision order, lookup bypass
# ---------------------------------------------------------------------------

import random

import pytest

from channel import DEFAULT_TARGET, ideal, pack_adc, unpack_out
from model.nlc_model import LaredoModel

WIDTH = 10


def clamp(v, bits):
    return max(-2 ** (bits - 1), min(2 ** (bits - 1) - 1, v))


def round_half_up(v, k):
    return v if k == 0 else (v + 2 ** (k - 1)) // 2 ** k


def periodic_stimulus(rng, periods, repeats, length):
    """Sample groups whose sign patterns repeat with each period in turn."""
    groups = []
    for _ in range(repeats):
        for period in periods:
            patterns = rng.sample(range(16), period)
            for n in range(length):
                signs = patterns[n % period]
                groups.append([rng.randint(5, 120) * (1 if signs >> i & 1 else -1) for i in range(4)])
    return groups


def pattern_index(groups, n):
    def bit(g, i):
        return int(groups[g][i] >= 0) if 0 <= g < len(groups) else 0
    index = bit(n - 1, 2) << 7 | bit(n - 1, 3) << 6 | bit(n + 1, 0) << 1 | bit(n + 1, 1)
    for i in range(4):
        index |= bit(n, i) << (5 - i)
    return index


def sign(v):
    return (v > 0) - (v < 0)


def reference(groups, decision_bits, decision_valid, written_before, latency, kt, forward=True, leak=None,
              stale_distance=None):
    """Outputs and table from updates applied one at a time in decision order.

    leak is (LEAK_EN, KL), or None with the leak off. With forward=False an update reads its entry as written
    up to edge d+1, as an update pipeline without forwarding would. With stale_distance=k a leak update that
    follows another update of its entry at distance k takes its sign from the value before that update. Both
    are there so that the checks are seen to fail.
    """
    table = [[0, 0, 0, 0] for _ in range(256)]
    writes = {index: [] for index in range(256)}
    outputs = {}
    update_indexes = []
    count = 0
    sign_changes = {1: 0, 2: 0, 3: 0, 4: 0}
    for edge in range(len(groups)):
        # table write of decision cycle edge-5
        d = edge - 5
        n = d - 12 - latency
        if n >= 0 and decision_valid[d] and decision_valid[d - 1] and written_before[d] >= latency + 1:
            index = pattern_index(groups, n)
            history = decision_bits[n - 1] + decision_bits[n]
            errors = []
            for i in range(4):
                a = [2 * history[4 + i - k] - 1 for k in range(5)]
                level = clamp(4 * sum(h * a[k] for k, h in enumerate(DEFAULT_TARGET)), WIDTH)
                errors.append(outputs[n][i] - level)
            leaking = leak is not None and leak[0] == 1 and count % 2 ** leak[1] == 0
            count += 1

            if forward:
                old = table[index]
            else:
                older = [after for when, _, after in writes[index] if when <= d + 1]
                old = older[-1] if older else [0, 0, 0, 0]
            source = old

            # leak updates that follow, at distance 1 to 4, an update that changed the sign of a lane
            if leaking and writes[index]:
                when, before, after = writes[index][-1]
                distance = edge - when
                if distance in sign_changes and any(sign(u) != sign(v) for u, v in zip(before, after)):
                    sign_changes[distance] += 1
                if distance == stale_distance:
                    source = before

            steps = [sign(v) if leaking else 0 for v in source]
            new = [clamp(old[i] - round_half_up(errors[i] * 16, kt) - steps[i], 16) for i in range(4)]

            writes[index].append((edge, old, new))
            table[index] = new
            update_indexes.append(index)

        # lookup of group edge-8 sees this edge's write
        g = edge - 8
        if g >= 0:
            offsets = table[pattern_index(groups, g)]
            outputs[g] = [clamp(4 * x + round_half_up(o, 4), WIDTH) for x, o in zip(groups[g], offsets)]
    return outputs, table, update_indexes, sign_changes


def distances(indexes):
    """Count repeats of one entry at each decision distance with other entries between."""
    counts = {1: 0, 2: 0, 3: 0, 4: 0}
    for j in range(len(indexes)):
        for distance in counts:
            k = j + distance
            if k < len(indexes) and indexes[k] == indexes[j] and indexes[j] not in indexes[j + 1:k]:
                counts[distance] += 1
    return counts


# With the leak on, a slow table keeps the offsets near zero, so that their signs often change.
@pytest.mark.parametrize("kt, leak", [(4, None), (12, (1, 0)), (13, (1, 1))], ids=["leak_off", "kl0", "kl1"])
@pytest.mark.parametrize("latency", [1, 24, 63])
def test_updates_at_every_distance_take_effect(latency, kt, leak):
    rng = random.Random(latency)
    groups = periodic_stimulus(rng, (1, 2, 3, 4, 5), repeats=2, length=40)
    groups += [[0, 0, 0, 0]] * (12 + latency + 8)
    decision_bits = [[rng.randint(0, 1) for _ in range(4)] for _ in groups]
    cycles = len(groups)

    leak_en, kl = leak or (0, 0)
    model = LaredoModel(WIDTH)
    assert model.reg_write(0x100, 0x4 | leak_en << 4) is False
    assert model.reg_write(0x101, 0x0626 | kt << 12 | kl << 16) is False
    assert model.reg_write(0x002, latency) is False
    observed = []
    # decisions exist only for the stimulus groups
    decision_valid = []
    written_before = []
    written = 0
    for cycle in range(cycles):
        word = pack_adc(groups[cycle])
        n = cycle - 12 - latency
        dec = sum(b << i for i, b in enumerate(decision_bits[n])) if n >= 0 else 0
        decision_valid.append(int(n >= 0))
        written_before.append(written)
        out_a, _, _, _, valid = model.step(word, 0, dec, 0, decision_valid[-1])
        written += valid
        observed.append(out_a)

    inputs = (groups, decision_bits, decision_valid, written_before, latency, kt)
    expected, table, update_indexes, sign_changes = reference(*inputs, leak=leak)
    checked = 0
    for g, lanes in expected.items():
        if g + 12 < cycles:
            assert unpack_out(observed[g + 12]) == lanes, g
            checked += 1
    assert checked == cycles - 12
    assert [list(entry) for entry in model.reader_a.table] == table

    # every distance occurs many times, with at least a few nonzero deltas
    counts = distances(update_indexes)
    assert min(counts.values()) >= 20, counts
    assert sum(any(entry) for entry in table) >= 10

    # a pipeline that loses forwarded updates gives other results
    _, broken_table, _, _ = reference(*inputs, leak=leak, forward=False)
    assert broken_table != table

    # so does a leak that takes its sign from the entry before an update at distance 1 to 4
    if leak is not None:
        assert min(sign_changes.values()) >= 5, f"leak updates after a sign change, by distance: {sign_changes}"
        for distance in sign_changes:
            _, stale_table, _, _ = reference(*inputs, leak=leak, stale_distance=distance)
            assert stale_table != table, distance
