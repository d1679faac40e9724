#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_bench.py : shift bench for every scan chain of a netlist
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import PHYSICAL_PREFIXES, netlist_instances  # noqa: E402

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SCAN_PORTS = {"clk", "reg_clk", "scan_en", "scan_in", "scan_out"}


def kit_models(paths):
    """Port order and directions of every cell model in the kit's files."""
    models = {}
    for path in paths:
        for match in MODULE.finditer(pathlib.Path(path).read_text()):
            name, ports, body = match.groups()
            directions = []
            for direction, names in DIRECTION.findall(body):
                directions.append((direction, [n.strip() for n in names.split(",")]))
            models.setdefault(name, ([p.strip() for p in ports.split(",")], directions))
    return models


def top_ports(netlist, top):
    """(direction, msb, lsb, name) of the top module's ports."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        raise SystemExit(f"scan_bench: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = []
    for direction, msb, lsb, name in PORT.findall(text[start.end():end]):
        ports.append((direction, int(msb) if msb else None, int(lsb) if lsb else None, name))
    return ports


def read_chains(path, scan_flops):
    """Members of each chain from the stitch record, checked against the netlist."""
    chains = {}
    clocks = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines()):
        if number == 0 or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"scan_bench: {path} line {number + 1} is not chain, position, instance, clock")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2].replace("\\", ""), fields[3]
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise SystemExit(f"scan_bench: chain {chain} position {position} out of order")
        if instance not in scan_flops:
            raise SystemExit(f"scan_bench: {instance} of chain {chain} is no scan flop of the netlist")
        members.append(instance)
        clocks.setdefault(chain, clock)
        if clocks[chain] != clock:
            raise SystemExit(f"scan_bench: chain {chain} mixes {clocks[chain]} and {clock}")
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise SystemExit(f"scan_bench: chains {sorted(chains)} in {path} are not numbered from 0")
    return [chains[k] for k in range(len(chains))], [clocks[k] for k in range(len(chains))]


def cell_file(masters, models):
    """Wrappers for the cells that the kit does not model, and empty physical cells."""
    # The kit models only its RVT cells. LVT and SLVT cells have the same logic,
    # so each is a wrapper around its RVT twin.
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        if master in models:
            continue
        match = FLAVOUR.match(master)
        twin = match.group(1) + "R" if match else None
        if twin in models:
            ports, directions = models[twin]
            lines.append(f"module {master} ({', '.join(ports)});")
            for direction, names in directions:
                lines.append(f"  {direction} {', '.join(names)};")
            lines.append(f"  {twin} u_model ({', '.join(ports)});")
            lines.append("endmodule")
            lines.append("")
        elif master.startswith(PHYSICAL_PREFIXES):
            lines.append(f"module {master};")
            lines.append("endmodule")
            lines.append("")
        else:
            missing.append(master)
    return "\n".join(lines), missing


def bench_file(top, ports, lengths, clocks, bits, inverting):
    width = len(lengths)
    declarations = []
    connections = []
    randomised = []
    for direction, msb, lsb, name in ports:
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "wire " if direction == "output" else "logic"
        if name not in SCAN_PORTS:
            declarations.append(f"  {kind} {vector}{name};")
            if direction == "input":
                randomised.append(name)
        connections.append(f".{name}({name})")
    length_list = ", ".join(str(n) for n in lengths)
    invert_list = ", ".join("1'b1" if flag else "1'b0" for flag in inverting)
    on_register = ", ".join("1'b1" if clock == "reg_clk" else "1'b0" for clock in clocks)
    drive = "\n".join(f"    {name} = $urandom;" for name in randomised)
    return f"""`timescale 1ns/1ps

module scan_tb;

  // -------------------------------------------------------------------------
  // Chains
  // -------------------------------------------------------------------------
  localparam int CHAINS = {width};
  localparam int BITS   = {bits};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERT [CHAINS] = '{{{invert_list}}};
  localparam bit ON_REG [CHAINS] = '{{{on_register}}};
  localparam int LONGEST = {max(lengths)};

  // -------------------------------------------------------------------------
  // Shift mode: both clocks at 10 ns, scan_en held high
  // -------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
{chr(10).join(declarations)}

  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 reg_clk = ~reg_clk;
  end

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Functional inputs change every cycle, so that only the scan path can carry the pattern.
  always @(negedge clk) begin
{drive}
  end

  // -------------------------------------------------------------------------
  // Pattern: 0011, then a 16-bit LFSR seeded by the chain number
  // -------------------------------------------------------------------------
  bit stream [CHAINS][BITS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(k * 16'h1F35);
      stream[k][0] = 1'b0;
      stream[k][1] = 1'b0;
      stream[k][2] = 1'b1;
      stream[k][3] = 1'b1;
      for (int i = 4; i < BITS; i++) begin
        lfsr = {{lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}};
        stream[k][i] = lfsr[0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Flush and compare, each chain on the falling edge of its own clock
  // -------------------------------------------------------------------------
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  bit done       [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire chain_clk = ON_REG[k] ? reg_clk : clk;
    int cycle = 0;

    always @(negedge chain_clk) begin
      if (cycle >= LENGTH[k] && cycle < LENGTH[k] + BITS) begin
        compared[k]++;
        if (scan_out[k] !== (stream[k][cycle - LENGTH[k]] ^ INVERT[k])) begin
          if (mismatches[k] == 0) begin
            first_bad[k] = cycle - LENGTH[k];
          end
          mismatches[k]++;
        end
      end
      scan_in[k] <= cycle < BITS ? stream[k][cycle] : 1'b0;
      cycle++;
      if (cycle == LENGTH[k] + BITS) begin
        done[k] = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Report
  // -------------------------------------------------------------------------
  initial begin
    int failed;
    failed = 0;
    wait (done.and());
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops on %s, %s, %0d bits compared, %0d mismatches%s",
               k, LENGTH[k], ON_REG[k] ? "reg_clk" : "clk", INVERT[k] ? "inverting" : "not inverting",
               compared[k], mismatches[k],
               mismatches[k] ? $sformatf(", first at bit %0d", first_bad[k]) : "");
      if (mismatches[k] != 0 || compared[k] != BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

  initial begin
    #((LONGEST + BITS + 16) * 10.0);
    $display("SCAN FAIL time-out");
    $error("scan shift timed out");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitch record: chain, position, instance, clock")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's cell model files")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--top", default="laredo_nlc")
    parser.add_argument("--out", required=True, help="folder for the bench, wrappers and file list")
    parser.add_argument("--extra-bits", type=int, default=64, help="pattern bits beyond the longest chain")
    args = parser.parse_args()

    instances = netlist_instances(args.netlist)
    scan_flops = {name for master, name in instances if master.startswith("SDF")}
    chains, clocks = read_chains(args.chains, scan_flops)
    lengths = [len(chain) for chain in chains]

    # Every scan flop gives QN, so a chain inverts when it is odd in length.
    inverting = [length % 2 == 1 for length in lengths]
    bits = max(lengths) + args.extra_bits

    models = kit_models(args.cell_models)
    masters = {master for master, _ in instances}
    macros = {pathlib.Path(path).stem for path in args.macro_models}
    cells, missing = cell_file(masters - macros, models)
    if missing:
        raise SystemExit(f"scan_bench: no model for {sorted(missing)[:8]}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.sv").write_text(cells)
    (out / "scan_tb.sv").write_text(bench_file(args.top, top_ports(args.netlist, args.top), lengths, clocks,
                                               bits, inverting))
    files = [*args.cell_models, str(out / "cells.sv"), *args.macro_models, args.netlist, str(out / "scan_tb.sv")]
    (out / "files.f").write_text("\n".join(str(pathlib.Path(f).resolve()) for f in files) + "\n")
    print(f"scan_bench: {len(chains)} chains of {lengths} flops, {bits} pattern bits, bench in {out}")


if __name__ == "__main__":
    main()
