#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_pair_cases.py : case files of the abutted pair from the reference model
# ---------------------------------------------------------------------------

import argparse
import importlib
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Pair:
    """One case file for each copy. A J line in both is a barrier: each copy
    waits at its k-th J until the other has reached its own."""

    def __init__(self, single, name, width, version, seeds):
        self.single = single
        self.north = single.Case(f"pair_{name}_north", width, version, seeds[0])
        self.south = single.Case(f"pair_{name}_south", width, version, seeds[1])

    @property
    def both(self):
        return (self.north, self.south)

    def barrier(self):
        for case in self.both:
            case.before_access()
            case.emit("J")
            # the bench waits any number of cycles here, so decisions never span it
            case.history.clear()
            case.budget += 400

    def save(self, folder):
        for case in self.both:
            path, counts = case.save(folder)
            summary = " ".join(f"{k}={v}" for k, v in sorted(counts.items()) if k != "#")
            print(f"{os.path.relpath(path)}: {summary}, deadline {2 * case.budget + 5000} cycles")


def fix_header(folder, case):
    """The case writer names its own script as the generator; these files come from this one."""
    path = os.path.join(folder, case.name + ".txt")
    with open(path) as f:
        lines = f.read().split("\n")
    lines[0] = lines[0].replace("tests/gen_cases.py", "tests/gen_pair_cases.py")
    with open(path, "w") as f:
        f.write("\n".join(lines))


# ---------------------------------------------------------------------------
# Workload
# ---------------------------------------------------------------------------

def pair_workload(s, w, version):
    """Both copies adapting on their own channels, started together."""
    pair = Pair(s, "workload", w, version, (121, 131))
    settings = (
        (pair.north, 1000, 30, 120,
         [(6000, 95.0, 110.0), (30000, 105.0, 90.0)],
         [(9500, 100.0, 90.0), (14000, 80.0, 60.0), (41000, 90.0, 120.0)]),
        (pair.south, 1200, 26, -90,
         [(4500, 90.0, 100.0), (21000, 100.0, 80.0)],
         [(12000, 95.0, 110.0), (36000, 85.0, 70.0)]),
    )
    sources = []
    for case, seed, latency, coef, bursts_a, bursts_b in settings:
        case.idle(s.IDLE_AFTER_CONTROL)
        s.identify(case)
        for r in ("a", "b"):
            case.write(s.reg(r, s.GAINS), s.gains(6, 5, 3, 6))
        case.write(s.reg("a", s.COEF), coef & 0xFFF)
        case.write(s.DEC_LATENCY, latency)
        sources.append(s.channels(seed, a={"bursts": bursts_a}, b={"bursts": bursts_b}))
    pair.barrier()
    for case, (source_a, source_b) in zip(pair.both, sources):
        case.comment("sustained traffic on both copies, all loops adapting")
        case.traffic(16000, source_a, source_b)
    for case in pair.both:
        s.read_loops(case)
        s.read_table(case, "a", [0x3C, 0xC3, 0x5A, 0xFF])
        s.read_table(case, "b", [0x00, 0x96])
        case.figure()
    return pair


# ---------------------------------------------------------------------------
# Resets of the pair
# ---------------------------------------------------------------------------

ACCESS_TIMEOUT_NS = 64 * 4.0
CLK_PERIOD_NS = 0.941
# The reset outlasts the master's time-out, so an answer that waits for the
# core to be ready again comes too late.
LONG_RESET_CYCLES = 320


def long_reset_during_access(s, case, delay, write, addr, wdata):
    """Core reset held past the master's time-out, delay clk cycles after a request
    for this copy. The request is answered within the time-out, with rs_err or
    with its true result."""
    if LONG_RESET_CYCLES * CLK_PERIOD_NS <= ACCESS_TIMEOUT_NS:
        raise RuntimeError("the long core reset must outlast the master's time-out")
    case.before_access()
    before, err = case.m.reg_read(addr)
    if err:
        raise RuntimeError("a core reset across an access needs a readable register")
    case.m.core_reset()
    after, _ = case.m.reg_read(addr)
    case.emit(f"X {delay} {int(write)} {addr:03x} {wdata:08x} {before:08x} {after:08x} {LONG_RESET_CYCLES}")
    case.control_event(700 + LONG_RESET_CYCLES)


def pair_resets(s, w, version):
    """Each of the four resets alone in mid-traffic of both copies, with an access
    in the first cycle after it, and the STATUS read that a south register reset
    performs in north and loses."""
    pair = Pair(s, "resets", w, version, (1313, 1414))
    north, south = pair.both
    for case, kb in ((north, 5), (south, 6)):
        case.idle(s.IDLE_AFTER_CONTROL)
        s.identify(case)
        case.write(s.reg("a", s.GAINS), s.gains(kb, 5, 3, 6))
        case.write(s.reg("a", s.TABLE_INDEX), 0x21)
    channels = {north.name: s.channels(13000), south.name: s.channels(14000)}

    def traffic(case, n):
        case.traffic(n, *channels[case.name])

    # core reset of one copy, with chain traffic and the other copy's traffic during it
    for reset, other in ((north, south), (south, north)):
        pair.barrier()
        reset.comment("core reset of this copy alone in mid-traffic, the other copy in traffic")
        traffic(reset, 300)
        reset.core_reset(traffic=True)
        traffic(reset, 300)
        traffic(other, 1400)
        reset.comment("access in the first cycles after core ready")
        for offset in range(2):
            base = 0x02020200 + 0x100 * offset + (0x10000 if reset is south else 0)
            reset.access_after_ready(offset, s.reg("b", s.TARGET), base)
        reset.comment("core reset held past the master's time-out across a read and a write")
        reset.write(s.reg("a", s.GAINS), s.gains(7, 5, 3, 6))
        long_reset_during_access(s, reset, 0, False, s.reg("a", s.GAINS), 0)
        long_reset_during_access(s, reset, 2, True, s.reg("b", s.TARGET), 0x0C182430)
        s.read_loops(other)

    # register reset of one copy in mid-traffic, a write in flight and the first request after it
    for reset, other in ((north, south), (south, north)):
        pair.barrier()
        reset.comment("register reset of this copy alone in mid-traffic, the other copy in traffic")
        traffic(reset, 200)
        traffic(other, 2600)
        for step, (delay, edge) in enumerate(((0, 1), (9, 2), (18, 3), (27, 4))):
            reset.port_reset(delay, edge, 0x40 + step)
            traffic(reset, 330)
        reset.read(s.reg("a", s.TABLE_INDEX))
        s.read_loops(other)

    north.comment("north reg_rst_n: south still answers, then requests through north are lost")
    pair.barrier()
    traffic(south, 2400)
    for edge, hop in ((3, 1), (4, 1), (4, 0)):
        north.emit(f"L {edge} {hop}")
        north.budget += 600
        traffic(north, 700)
    s.read_loops(south)

    north.comment("both asperity bits set in north, one read returning them")
    for r in ("a", "b"):
        north.write(s.reg(r, s.TA_THRESH), s.EVENT_THRESH)
    events = {"a": [[0, 120, -120, 0]], "b": [[0, 0, 0, 120], [-120, 0, 0, 0]]}
    s.asperity(north, events)
    s.read_record(north, "ab")
    s.read_record(north, ())
    s.asperity(north, events)
    if north.m.status() & s.RECORD_BITS != s.RECORD_BITS:
        raise RuntimeError("both asperity bits must be set in north before the lost read")

    south.comment("south reg_rst_n in traffic: a STATUS read and a write of north performed, their answers lost")
    pair.barrier()
    index = 0x5C
    latency = south.m.reg_read(s.DEC_LATENCY)[0]
    south.emit(f"L {s.reg('a', s.TABLE_INDEX):03x} {index:08x} {s.DEC_LATENCY:03x} {latency:08x}")
    south.budget += 800
    traffic(south, 1200)
    pair.barrier()
    north.m.reg_read(s.STATUS)
    if north.m.reg_write(s.reg("a", s.TABLE_INDEX), index):
        raise RuntimeError("the lost write must be one that takes effect")
    north.comment("the lost read cleared both bits, and the lost write took effect")
    if s.read_record(north, ()) & s.RECORD_BITS:
        raise RuntimeError("bits 5 and 6 must read 0 after the lost read")
    north.read(s.reg("a", s.TABLE_INDEX))
    for r in ("a", "b"):
        north.write(s.reg(r, s.TA_THRESH), 0x03000400)
    traffic(north, 300)
    for case in pair.both:
        s.read_loops(case)
    return pair


# ---------------------------------------------------------------------------
# Chain of the pair
# ---------------------------------------------------------------------------

def pair_chain(s, w, version):
    """Hops past the pair, and answers that meet in the south copy's chain stage."""
    pair = Pair(s, "chain", w, version, (1515, 1616))
    north, south = pair.both
    for case in pair.both:
        case.idle(s.IDLE_AFTER_CONTROL)
        s.identify(case)
    channels = {north.name: s.channels(15000), south.name: s.channels(16000)}

    value = s.gains(5, 4, 3, 7, kl=2)
    north.write(s.reg("b", s.GAINS), value)
    if north.m.reg_read(s.reg("b", s.GAINS))[0] == north.m.reg_read(s.ID)[0]:
        raise RuntimeError("north's register must differ from ID")
    north.comment("answers that meet in south's stage: north's, and responses put on rn_ack")
    north.before_access()
    north.emit(f"N {s.reg('b', s.GAINS):03x} {value:08x}")
    north.control_event(40000)

    south.comment("traffic and accesses while north sweeps the answers that meet in south's stage")
    south.traffic(400, *channels[south.name])
    s.read_loops(south)
    south.traffic(400, *channels[south.name])

    north.comment("hop counts past the pair, and passing responses against north's own answer")
    north.traffic(400, *channels[north.name])
    for hop in (1, 2, 3):
        north.beyond_chain(hop, True, s.reg("b", s.TARGET), 0xDEADBEEF ^ hop)
        north.beyond_chain(hop, False, s.reg("b", s.TARGET), 0x5A5A5A5A)
    for start in (1, 4, 7):
        north.passing(True, True, s.reg("a", s.GAINS), 0x6420 + start, start, 1)
    north.passing(True, True, s.reg("a", s.COEF), 0x0F0, 1, 14)
    north.read(s.reg("a", s.COEF))
    for case in pair.both:
        case.traffic(300, *channels[case.name])
        s.read_loops(case)
    return pair


SCENARIOS = {
    "workload": pair_workload,
    "resets": pair_resets,
    "chain": pair_chain,
}


def main():
    parser = argparse.ArgumentParser(description="Write the pair's case files from the reference model.")
    parser.add_argument("names", nargs="*", help="scenarios (default: all)")
    parser.add_argument("--bench", required=True,
                        help="bench folder of the copy's revision, holding its model/ and tests/gen_cases.py")
    parser.add_argument("--rtl", required=True, help="RTL folder of the copy, whose SAMPLE_W and version the cases take")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    sys.path.insert(0, os.path.join(os.path.abspath(args.bench), "tests"))
    single = importlib.import_module("gen_cases")
    if not os.path.exists(os.path.join(args.rtl, "laredo_nlc.sv")):
        raise SystemExit(f"{args.rtl}: no laredo_nlc.sv")
    width = single.rtl_sample_width(args.rtl)
    if width is None:
        raise SystemExit(f"{args.rtl}: no SAMPLE_W default in laredo_nlc.sv")
    version = single.rtl_version(args.rtl)
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or list(SCENARIOS):
        pair = SCENARIOS[name](single, width, version)
        pair.save(args.out)
        for case in pair.both:
            fix_header(args.out, case)


if __name__ == "__main__":
    main()
