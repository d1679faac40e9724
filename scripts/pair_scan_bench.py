#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pair_scan_bench.py : shift bench for the pair's chains across the seam
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import netlist_instances  # noqa: E402
from scan_bench import cell_file, kit_models, read_chains, top_ports  # noqa: E402

CLOCKS = ("n_clk", "s_clk", "n_reg_clk", "s_reg_clk")
SCAN_ENABLES = ("n_scan_en", "s_scan_en")
SCAN_PORTS = {*CLOCKS, *SCAN_ENABLES, "scan_in", "scan_out"}


def copy_instances(netlist, top, copy):
    """Instances of the copy's module inside the pair's top."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        raise SystemExit(f"pair_scan_bench: no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    return re.findall(rf"^\s*{re.escape(copy)}\s+(\S+)\s*\(", body, re.M)


def bench_file(top, ports, north, south, bits):
    chains = len(north)
    declarations = []
    connections = []
    randomised = []
    for direction, msb, lsb, name in ports:
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "wire " if direction == "output" else "logic"
        if name in CLOCKS:
            connections.append(f".{name}(tester_clk)")
            continue
        if name in SCAN_ENABLES:
            connections.append(f".{name}(1'b1)")
            continue
        if name not in SCAN_PORTS:
            declarations.append(f"  {kind} {vector}{name};")
            if direction == "input":
                randomised.append(name)
        connections.append(f".{name}({name})")
    lengths = [a + b for a, b in zip(north, south)]
    north_list = ", ".join(str(n) for n in north)
    south_list = ", ".join(str(n) for n in south)
    drive = "\n".join(f"    {name} = $urandom;" for name in randomised)
    return f"""`timescale 1ns/1ps

module pair_scan_tb;

  // -------------------------------------------------------------------------
  // Chains: north chain k, then south chain k
  // -------------------------------------------------------------------------
  localparam int CHAINS = {chains};
  localparam int BITS   = {bits};
  localparam int NORTH [CHAINS] = '{{{north_list}}};
  localparam int SOUTH [CHAINS] = '{{{south_list}}};
  localparam int LONGEST = {max(lengths)};

  // -------------------------------------------------------------------------
  // Shift mode: one tester clock at 10 ns on all four clock pins
  // -------------------------------------------------------------------------
  logic tester_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
{chr(10).join(declarations)}

  always #5 tester_clk = ~tester_clk;

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Functional inputs change every cycle, so that only the scan path can carry the pattern.
  always @(negedge tester_clk) begin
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
  // Flush and compare on the falling edge
  // -------------------------------------------------------------------------
  // Every scan flop gives QN, so a chain inverts when its length is odd.
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int cycle = 0;

  always @(negedge tester_clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      length = NORTH[k] + SOUTH[k];
      if (cycle >= length && cycle < length + BITS) begin
        compared[k]++;
        if (scan_out[k] !== (stream[k][cycle - length] ^ length[0])) begin
          if (mismatches[k] == 0)
            first_bad[k] = cycle - length;
          mismatches[k]++;
        end
      end
      scan_in[k] <= cycle < BITS ? stream[k][cycle] : 1'b0;
    end
    cycle++;
  end

  // -------------------------------------------------------------------------
  // Report
  // -------------------------------------------------------------------------
  initial begin
    int failed;
    failed = 0;
    wait (cycle == LONGEST + BITS);
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d + %0d flops (north, south), %s, %0d bits compared, %0d mismatches%s",
               k, NORTH[k], SOUTH[k], (NORTH[k] + SOUTH[k]) % 2 ? "inverting" : "not inverting",
               compared[k], mismatches[k],
               mismatches[k] ? $sformatf(", first at bit %0d", first_bad[k]) : "");
      if (mismatches[k] != 0 || compared[k] != BITS)
        failed++;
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
    parser.add_argument("--pair-netlist", required=True)
    parser.add_argument("--copy-netlist", required=True, help="netlist of the copy's module")
    parser.add_argument("--chains", required=True, help="the copy's stitch record: chain, position, instance, clock")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's cell model files")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--top", default="laredo_nlc_pair")
    parser.add_argument("--copy", default="laredo_nlc")
    parser.add_argument("--out", required=True, help="folder for the bench, wrappers and file list")
    parser.add_argument("--extra-bits", type=int, default=64, help="pattern bits beyond the longest pair chain")
    args = parser.parse_args()

    copies = copy_instances(args.pair_netlist, args.top, args.copy)
    if len(copies) != 2:
        raise SystemExit(f"pair_scan_bench: {args.top} holds {len(copies)} instances of {args.copy}, not 2")

    instances = netlist_instances(args.copy_netlist)
    scan_flops = {name for master, name in instances if master.startswith("SDF")}
    chains, _ = read_chains(args.chains, scan_flops)
    lengths = [len(chain) for chain in chains]

    # Both copies are one netlist, so each pair chain is the copy's chain twice.
    bits = 2 * max(lengths) + args.extra_bits

    models = kit_models(args.cell_models)
    masters = {master for master, _ in instances}
    macros = {pathlib.Path(path).stem for path in args.macro_models}
    cells, missing = cell_file(masters - macros, models)
    if missing:
        raise SystemExit(f"pair_scan_bench: no model for {sorted(missing)[:8]}")

    ports = top_ports(args.pair_netlist, args.top)
    absent = [name for name in (*CLOCKS, *SCAN_ENABLES, "scan_in", "scan_out")
              if name not in {port[3] for port in ports}]
    if absent:
        raise SystemExit(f"pair_scan_bench: {args.top} lacks the ports {absent}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.sv").write_text(cells)
    (out / "pair_scan_tb.sv").write_text(bench_file(args.top, ports, lengths, lengths, bits))
    files = [*args.cell_models, str(out / "cells.sv"), *args.macro_models, args.copy_netlist, args.pair_netlist,
             str(out / "pair_scan_tb.sv")]
    (out / "files.f").write_text("\n".join(str(pathlib.Path(f).resolve()) for f in files) + "\n")
    pair_lengths = [2 * length for length in lengths]
    print(f"pair_scan_bench: {len(chains)} chains of {pair_lengths} flops ({' and '.join(copies)}),"
          f" {bits} pattern bits, bench in {out}")


if __name__ == "__main__":
    main()
