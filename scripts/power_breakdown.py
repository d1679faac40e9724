# ---------------------------------------------------------------------------
# power_breakdown.py : workload power by unit, clock gate and repair
# ---------------------------------------------------------------------------
import argparse
import collections
import csv
import json
import re
import sys

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")
REPAIR = ("hold", "rebuffer", "input", "output", "split", "wire", "max_cap", "max_length", "load_slew")
CLOCK_TREE = ("clkbuf_", "clkload")
UNITS = ("u_reader_a.u_asym", "u_reader_a.u_baseline", "u_reader_a.u_table", "u_reader_a.u_pattern",
         "u_reader_a.u_ta", "u_reader_a.u_delay", "u_reader_a",
         "u_reader_b.u_asym", "u_reader_b.u_baseline", "u_reader_b.u_table", "u_reader_b.u_pattern",
         "u_reader_b.u_ta", "u_reader_b.u_delay", "u_reader_b",
         "u_regs", "u_regport", "spare", "u_")


def fail(message):
    print(f"power_breakdown: FAILED {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_netlist(path):
    """Instances with master and pin-to-net map, from a flat Verilog netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\").strip() for pin, net in pins.items()})
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def read_activity(path):
    """Toggle rate (per second) and duty of each net."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        if line.startswith("foreach"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line: {line.strip()[:80]}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]) * 1e3)
    return power


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_") or name == unit:
            return unit
    return None


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def register_of(name):
    """RTL register of a flop instance: bit index and cell type removed."""
    base = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", re.sub(r"\[\d+\]$", "", base))


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--registers", help="write the per-register table here (TSV)")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    power = read_power(args.instances)
    activity = read_activity(args.activity)
    figures = json.load(open(args.report))["figures"]
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")

    clock_rate = activity.get(args.clock, (0, 0))[0]
    if clock_rate <= 0:
        fail(f"no activity on clock {args.clock}")

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "QA", "QB") or pin.startswith("QO") or pin.startswith("r_data"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Clock source of each flop: walk the clock pin back through buffers and inverters
    def clock_source(net):
        levels = 0
        while net in driver:
            name, pin = driver[net]
            master = instances[name][0]
            if master.startswith("ICG"):
                return name, levels
            if master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = instances[name][1].get("A")
                levels += 1
                continue
            return name, levels
        return net, levels

    print("Power groups of the sign-off's power check (mW)")
    print()
    total = figures["power_mw"]
    cells = total - figures["macro_power_mw"]
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "power_mw"):
        print(f"  {key:26s} {figures[key]:8.3f}")
    print(f"  {'standard cells':26s} {cells:8.3f}   (power_mw less macro_power_mw)")
    print()

    # Unit of every instance: named flops and macros by their name, logic by
    # the first named register or macro that its output reaches.
    unit = {}
    for name in instances:
        found = unit_of(name)
        if found:
            unit[name] = found
    pending = [name for name in instances if name not in unit]
    for _ in range(60):
        changed = False
        still = []
        for name in pending:
            master, pins = instances[name]
            owner = None
            for pin, net in pins.items():
                if driver.get(net, (None,))[0] != name:
                    continue
                for load, _pin in loads.get(net, []):
                    if load in unit:
                        owner = unit[load]
                        break
                if owner:
                    break
            if owner:
                unit[name] = owner
                changed = True
            else:
                still.append(name)
        pending = still
        if not changed:
            break

    # Kinds
    def kind(name, master):
        if name.startswith(CLOCK_TREE) or master.startswith("ICG"):
            return "clock tree"
        if name.startswith("spare") or master.startswith(("TIE", "FILLER", "TAP", "DECAP")):
            return "spare, tie, fill"
        if name.startswith(REPAIR):
            return "repair " + next(prefix for prefix in REPAIR if name.startswith(prefix))
        if master.startswith("fakeregfile"):
            return "register file"
        if is_sequential(master):
            return "register"
        return "logic"

    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, pins) in instances.items():
        cell, milliwatts = power[name]
        k = kind(name, master)
        by_kind[k][0] += 1
        by_kind[k][1] += milliwatts
        if k in ("clock tree", "spare, tie, fill") or k.startswith("repair"):
            continue
        owner = unit.get(name, "unassigned")
        by_unit[owner][k] += milliwatts
        by_unit[owner]["cells"] += 1

    print("Power by kind of cell (mW, the register files at their Liberty power, not the 3 mW figure)")
    print()
    print(f"  {'kind':22s} {'cells':>7s} {'mW':>8s}")
    for k, (count, milliwatts) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"  {k:22s} {count:7d} {milliwatts:8.3f}")
    print()

    print("Power by unit, repair and clock tree left out (mW)")
    print()
    print(f"  {'unit':24s} {'cells':>6s} {'registers':>9s} {'logic':>8s} {'reg. file':>9s}")
    for owner, counter in sorted(by_unit.items(), key=lambda item: -(item[1]["register"] + item[1]["logic"])):
        print(f"  {owner:24s} {counter['cells']:6d} {counter['register']:9.3f} {counter['logic']:8.3f} {counter['register file']:9.3f}")
    print()

    # Clock gates and the registers that they drive
    sinks = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if is_sequential(master) and not master.startswith("ICG") and "CLK" in pins:
            source, levels = clock_source(pins["CLK"])
            sinks[source].append(name)
    print("Clock gates on the workload: enable duty is the gated clock's toggle rate over the clock's")
    print()
    print(f"  {'gate':40s} {'duty':>6s} {'registers':>9s} {'reg. mW':>8s} {'gate mW':>8s}")
    for name, (master, pins) in sorted(instances.items()):
        if not master.startswith("ICG"):
            continue
        rate = activity.get(name + ".GCLK", (None, 0))[0]
        if rate is None:
            fail(f"no activity for gated clock of {name}")
        reference = activity.get(name + ".CLK", (clock_rate,))[0] or clock_rate
        registers = sinks.get(name, [])
        milliwatts = sum(power[register][1] for register in registers)
        print(f"  {name:40s} {rate / reference:6.3f} {len(registers):9d} {milliwatts:8.3f} {power[name][1]:8.4f}")
    print()
    print("Registers on ungated clocks")
    print()
    for source in sorted(sinks):
        if source in instances and instances[source][0].startswith("ICG"):
            continue
        registers = sinks[source]
        milliwatts = sum(power[register][1] for register in registers)
        print(f"  {source:40s} {len(registers):6d} registers {milliwatts:8.3f} mW")
    print()

    # Clock tree buffers by level
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, pins) in instances.items():
        if name.startswith(CLOCK_TREE):
            match = re.match(r"clkbuf_(\d+)_", name)
            level = "leaf" if "leaf" in name else f"level {match.group(1)}" if match else "other"
            key = (level, re.sub(r"_ASAP7_75t_\w+", "", master))
            tree[key][0] += 1
            tree[key][1] += power[name][1]
    print("Clock tree buffers")
    print()
    for (level, master), (count, milliwatts) in sorted(tree.items()):
        print(f"  {level:8s} {master:10s} {count:5d} {milliwatts:8.3f} mW")
    print()

    # Per register: bits, clock, data activity and power
    if args.registers:
        table = collections.defaultdict(lambda: {"bits": 0, "mw": 0.0, "toggles": 0.0, "clock": set(), "types": set()})
        for name, (master, pins) in instances.items():
            if not is_sequential(master) or master.startswith("ICG") or name.startswith("spare"):
                continue
            register = register_of(name)
            entry = table[register]
            entry["bits"] += 1
            entry["mw"] += power[name][1]
            output = name + (".QN" if "QN" in pins else ".Q")
            if output not in activity:
                fail(f"no activity for {output}")
            entry["toggles"] += activity[output][0] / (clock_rate / 2)
            source, _levels = clock_source(pins["CLK"])
            entry["clock"].add(source if source in instances and instances[source][0].startswith("ICG") else "free:" + source)
            match = re.search(r"\$(_\w+_)$", name)
            entry["types"].add(match.group(1) if match else "-")
        with open(args.registers, "w") as out:
            out.write("register\tbits\tmw\ttoggles_per_bit_per_cycle\tclock\ttypes\n")
            for register, entry in sorted(table.items(), key=lambda item: -item[1]["mw"]):
                out.write(f"{register}\t{entry['bits']}\t{entry['mw']:.4f}\t{entry['toggles'] / entry['bits']:.4f}\t"
                          f"{','.join(sorted(entry['clock']))}\t{','.join(sorted(entry['types']))}\n")


if __name__ == "__main__":
    main()
