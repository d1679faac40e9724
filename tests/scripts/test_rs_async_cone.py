# ---------------------------------------------------------------------------
# test_rs_async_cone.py : the asynchronous-cone check on small netlists
# ---------------------------------------------------------------------------
"""Each case is a small flat netlist over a Liberty written here, with one
output port, and says whether the check must pass, fail (exit 1) with a given
fault, or refuse to read it (exit 2)."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "rs_async_cone.py"

LIBERTY = """
library (cone_test) {
  /* Cells of the cases, named as no kit names them */
  cell (BUF) { pin (A) { direction : input; }
               pin (Y) { direction : output; function : "A"; } }
  cell (INV) { pin (A) { direction : input; }
               pin (Y) { direction : output; function : "(!A)"; } }
  cell (AND2) { pin (A) { direction : input; } pin (B) { direction : input; }
                pin (Y) { direction : output; function : "(A * B)"; } }
  cell (TIEHI) { pin (H) { direction : output; function : "1"; } }
  cell (DFF) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; } }
  cell (DFFN) {
    ff (IQ, IQN) { clocked_on : "!CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; } }
  cell (DFFR) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; clear : "!RN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RN) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; } }
  cell (LATCH) {
    latch (IQ, IQN) { enable : "G"; data_in : "D"; }
    pin (G) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; } }
  cell (ICG) {
    clock_gating_integrated_cell : latch_posedge;
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (EN) { direction : input; clock_gate_enable_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; } }
}
"""

HEAD = """module top (ck, other, rst_n, d, o);
 input ck;
 input other;
 input rst_n;
 input d;
 output o;
 wire n1;
 wire n2;
 wire n3;
 wire c1;
"""


def run(tmp_path, body):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "top.v").write_text(HEAD + body + "endmodule\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "top.v"),
                             "--liberty", str(tmp_path / "cells.lib"), "--outputs", "o", "--clock", "ck",
                             "--report", str(tmp_path / "report.txt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


CASES = [
    # A register behind buffers, an even number of inverters and a clock gate
    ("clean", 0, None, """
 INV i1 (.A(ck), .Y(c1));
 INV i2 (.A(c1), .Y(n3));
 ICG g1 (.CLK(n3), .EN(other), .GCLK(n2));
 DFF r1 (.CLK(n2), .D(d), .Q(n1));
 AND2 a1 (.A(n1), .B(n1), .Y(o));
"""),
    # A register cleared from a register of the same clock
    ("clear from a register", 0, None, """
 DFF r0 (.CLK(ck), .D(rst_n), .Q(n2));
 DFFR r1 (.CLK(ck), .D(d), .RN(n2), .Q(n1));
 BUF b1 (.A(n1), .Y(o));
"""),
    # The fault of the base layouts: a gate on an input port's clear
    ("clear from a port", 1, "input port rst_n, with no register between", """
 DFFR r0 (.CLK(ck), .D(d), .RN(rst_n), .Q(n2));
 DFF r1 (.CLK(ck), .D(d), .Q(n1));
 AND2 a1 (.A(n1), .B(n2), .Y(o));
"""),
    ("port through a gate", 1, "input port other, with no register between", """
 DFF r1 (.CLK(ck), .D(d), .Q(n1));
 AND2 a1 (.A(n1), .B(other), .Y(o));
"""),
    ("port through an assign", 1, "input port d, with no register between", """
 assign o = d;
"""),
    ("falling edge flop", 1, "takes the falling edge of ck", """
 DFFN r1 (.CLK(ck), .D(d), .Q(o));
"""),
    ("odd inverters", 1, "takes the falling edge of ck", """
 INV i1 (.A(ck), .Y(c1));
 DFF r1 (.CLK(c1), .D(d), .Q(o));
"""),
    ("another clock", 1, "is clocked by port other", """
 DFF r1 (.CLK(other), .D(d), .Q(o));
"""),
    ("gate on the clock", 1, "on the clock path", """
 AND2 a1 (.A(ck), .B(other), .Y(c1));
 DFF r1 (.CLK(c1), .D(d), .Q(o));
"""),
    ("latch", 1, "latch l1 (LATCH) drives o", """
 DFF r1 (.CLK(ck), .D(d), .Q(n1));
 LATCH l1 (.G(n1), .D(d), .Q(o));
"""),
    ("undriven", 1, "net n1 has no driver", """
 BUF b1 (.A(n1), .Y(o));
"""),
    ("tied high", 0, None, """
 TIEHI t1 (.H(n2));
 DFFR r1 (.CLK(ck), .D(d), .RN(n2), .Q(o));
"""),
    ("cell without Liberty", 2, "cells without Liberty: NAND9", """
 NAND9 x1 (.A(d), .Y(o));
"""),
    ("two drivers", 2, "net o has two drivers", """
 BUF b1 (.A(d), .Y(o));
 BUF b2 (.A(d), .Y(o));
"""),
    ("unread text", 2, "unread text", """
 BUF b1 (.A(d), .Y(o)) @;
"""),
]


@pytest.mark.parametrize("name, status, text, body", CASES, ids=[case[0] for case in CASES])
def test_case(tmp_path, name, status, text, body):
    code, output = run(tmp_path, body)
    assert code == status, output
    if text:
        assert text in output, output
    if status == 0:
        assert "rs_async_cone: PASS" in output
