.. ---------------------------------------------------------------------------
.. e02_eco2.rst : ECO 2, STATUS asperity bits in metal on revision B
.. ---------------------------------------------------------------------------

===============================================================
Run e02: ECO 2 in metal on revision B, and its sign-off
===============================================================

1 The change
============

ECO 2 adds ``STATUS`` bit 5 (reader A) and bit 6 (reader B), which record
that a flag of the reader's asperity detector was 1 since the last read of
``STATUS``, and sets the version field to 0x04 (interface section 3.4).
``eco/eco2_status.patch`` is the RTL change on revision B's RTL,
``eco/eco2_tests.patch`` the model's and the benches' (``test=status`` and
the chain bench's checks of both instances). The layout change is
``flow/eco2.tcl`` on revision B's released DEF, which ``make`` first
compares with ``revb/released.sha256``.

2 Mapping onto the spares
=========================

No tool computes a metal-only patch, so the logic was mapped by hand onto
the spare gates of five clusters near the nets that it needs. The nets were
found by their function in revision B's netlist (``scripts/eco_find_nets.py``,
random simulation with the rare states weighted), and only nets whose
wiring lies in M1 to M4 were taken, since every touched net is routed anew
in M2 to M4 and M5 and up must stay as released. Where a wanted net had
wiring above M4, another polarity or a net from one gate earlier served:
the inverted flag of reader A's lane 3 (``_00384_``, M5 and M6) was
replaced by its true copy (``_07488_``), and the STATUS address by the
offset and page terms (``_05710_``, ``_05717_``) in place of their
combination (``_05713_``, M5 and M6).

.. list-table:: Spare cells used by ECO 2
   :header-rows: 1

   * - Cluster, place
     - Cells
     - Function
   * - spare14 (15 um, 52 um), beside reader A's flags
     - 2 NAND2, 1 NOR2
     - set A = OR of the four flags
   * - spare05 (15 um, 40 um), beside reader B's flags
     - 2 NAND2, 1 NOR2
     - set B
   * - spare15 (40 um, 52 um), beside the access sequence
     - 2 NOR2, 2 NAND2, 1 INV
     - STATUS read performed: DECODE, page 0, offset 0x01, a read, out of reset
   * - spare13 (52 um, 46 um), beside ``read_value_q[5]``
     - 1 flop, 2 NOR2, 1 INV, 1 AO22, 1 XOR2
     - bit A (D = set and not reset, or bit and neither read nor reset), its term in the response
   * - spare16 (64 um, 52 um)
     - 1 flop, 1 NOR2, 1 INV, 1 AO22, 1 XOR2
     - bit B and its term in the response
   * - version bits 0 to 2
     - the bit cells' two ties swap nets
     - 0x03 to 0x04

The response register of bit 5 or 6 loads 0 for a ``STATUS`` read before
the ECO, so the bit enters its next value through an XOR2 while a ``STATUS``
read is performed. The spare flops keep their names and stay where they
were in chains 4 and 5: their QN, which is the inverted bit, already drives
the next flop's SI, and an inverter on it gives the bit.

3 The router held every other net
=================================

A first route on the database moved three nets beside the edit in M2 to M4
(``_07155_``, ``net2231`` and the clock leaf ``clknet_leaf_2__05632_``) to
make way, and dont_touch on every other net did not stop it. With every
net's wiring FIXED in the start DEF (``scripts/eco_fixed_wires.py hold``)
none moved. After routing, ``eco_fixed_wires.py release`` gives each held
net its released text back and stops unless that wiring is the released
one; 30,115 nets kept their wires, and 51 are new or changed::

    eco2: 51 nets touched, 20 of them new
    eco2: 0 router violations
    eco2: 0 antenna violations
    eco_fixed_wires: 30115 nets kept their wires, 51 changed or new, in build/eco2/pnr/final.def

4 Equivalence found one fault
=============================

The first mapping left the core reset out of the XOR term, and sign-off's
equivalence check refused it::

    fail registers: 2 of 5020 registers' next states differ from the synthesised netlist:
      u_regs.read_value_q[5], u_regs.read_value_q[6]

The response register resets synchronously, so in a reset cycle that is
also a DECODE cycle of a ``STATUS`` read the XOR set it to the bit. The
read term now takes the inverted reset (``net1006``) at its NAND2, which
costs one more tapped net and one more new one (51 in all), and the check
passed with 5,020 of 5,020 registers.

5 Sign-off and checks
=====================

Run e02 (``signoff run signoff/laredo_nlc_eco2.toml -j 10 --record`` on
commit 948d653's layout) gave ``SIGNOFF PASS laredo_nlc_eco2: 30 passed``.
The frozen-layout check held base layers, placement, ports, pins, pin
order, outline, the clock tree and M5, M6, M7, V4, V5, V6 and V7 with no
change and no exception; the goals gave 0 cells added, removed, moved and
resized and 48 nets rerouted against 51 planned (the three version nets
without wires are not counted). Equivalence proved 5,020 registers, 169
outputs and 1,456 macro inputs against the synthesis of the patched RTL,
and the bench passed all 11 runs on the RTL and from four start states on
the synthesized and the final netlists. Both faults failed the bench:

::

    eco2_clear_beats_set: caught by bench:run/test=status,cases=cases: ... STATUS read with reader A's
      set on clk edge 3 after the edge that takes it: reader B's set at 38333047 ps returned ...
    eco2_reset_keeps_bit: caught by bench:run/test=core_reset,cases=cases: ... register read 001:
      expected err 0 rdata 00000001, got err 0 rdata 00000021

The table compares ECO 2 with revision B (run b02).

.. list-table:: Before and after ECO 2
   :header-rows: 1

   * - Figure
     - Revision B, b02
     - ECO 2, e02
   * - Setup, func SS
     - +29.1 ps
     - +29.1 ps
   * - Hold, FF
     - +11.9 ps
     - +11.9 ps
   * - Worst path through the edit (flow, func SS)
     -
     - +100.6 ps into ``read_value_q[5]``; hold +47.2 ps
   * - Static drop
     - 0.846% (VSS)
     - 0.846% (VSS)
   * - Power at the workload, TT
     - 48.73 mW
     - 48.73 mW
   * - Cells
     - 28,037
     - 28,037, none added, removed, moved or resized
   * - Nets rerouted
     -
     - 48 (31 of revision B's and 20 new are touched)
   * - Layers changed
     -
     - M1 to M4 and V1 to V3 of the touched nets only
   * - Coverage, mutants
     - 839 of 839 lines, 286 of 286 branches; 29 of 30, 20 of 20
     - 846 of 846 lines, 288 of 288 branches; 29 of 30, 20 of 20

The own checks of the part ran on ECO 2's layout (``make
eco2-own-checks``). All passed but the proof of the final netlist with the
project's equivalence checker (``make eco2-layout-proof``), which ended
without a verdict (exit 2), with 84 registers of the reference left without a partner, while it
proves the synthesis of the same RTL and revision B's own layout. Sign-off's
equivalence check, which matches the renamed spare flops, proves it. The
miss stays in the list of own checks (run e05 later found the cause in
the proof's hints and mended it). ``make test-eco2-base-check`` moves
one spare cell by a site in a copy of the base and is refused, and ``make
eco2-layout`` with that copy as its base stops before the ECO::

    final.def: FAILED
    final.gds: OK
    eco2: revision B's rebuilt layout is not the released base, so the metal-only ECO stops here

6 Pictures
==========

Revision B's layout in the window of the edit, with the spare cells marked
(``make eco2-picture``):

.. image:: e02_before.png

ECO 2's, with the edit's new nets drawn:

.. image:: e02_after.png

7 Not checked
=============

The corner power was not run on ECO 2's layout. The edit's nets were not
given a wider spacing. The timing of the long set nets (about 50 um from the
detectors to the register bank) rests on the sign-off's extraction, like
every other net.
