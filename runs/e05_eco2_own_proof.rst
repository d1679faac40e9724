.. ---------------------------------------------------------------------------
.. e05_eco2_own_proof.rst : cause and fix of ECO 2's own proof
.. ---------------------------------------------------------------------------

===================================================================
Run e05: the project's own equivalence proof of ECO 2's netlist
===================================================================

1 The miss
==========

Since run e02, ``make eco2-layout-proof`` had ended without a verdict
(exit 2), listing 84 registers without a partner, while the sign-off's own
check proved the same netlist, 5,020 of 5,020 registers. The proof compares
ECO 2's final netlist with the patched RTL, and took revision B's synthesis
stages as hints.

2 Cause
=======

The 84 registers are the checker's fallback report, not the cause. 32 of
them are reference registers that synthesis removes because nothing reads
them (bits 3 to 0 of the four ``u_asym.partial_lo`` lanes of each reader),
and 52 are the unused spare flops of the netlist. Revision B's own netlist,
which proves, gives the same kind of list (32 and 54) after a run without
hints.

The checker relates this design's registers through the register ladder of
the hints, which names the flop that holds each RTL register. Revision B's
stages have no rows for the two ``STATUS`` bits and hold the old version;
the patched copy's stages name flops that do not exist in the layout,
because ECO 2 holds the bits in two spare flops of revision B. Runs with each
set of hints, same netlist and reference, four threads:

.. list-table::
   :header-rows: 1

   * - Hints
     - Result
   * - none
     - exit 2
   * - revision B's stages
     - exit 2, five compare points of ``read_value_q`` undecided (bits 5, 6, 8, 9, 10)
   * - the patched copy's stages
     - exit 2, bits 5 and 6 undecided
   * - those, with bit A's register on ``spare13_flop_0``
     - exit 2, bit 6 undecided
   * - those, with both bits on the wrong spare (A and B swapped)
     - exit 2, four points undecided
   * - those, with both bits on their spare flops
     - exit 0, equivalent

3 Fix
=====

``scripts/eco_register_map.py`` finds in the final netlist the one flop
whose D pin is on each bit's next-state net, which ``flow/eco2.tcl``
creates (``eco2_next_a`` on ``spare13_flop_0``, ``eco2_next_b`` on
``spare16_flop_0``), and the proof's hints are the patched copy's stages
with those two rows pointed at them. The checker trusts none of this, and a
wrong row only leaves its register undecided, as the swapped run shows. The
design and the layout are unchanged.

``make eco2-layout-proof`` now ends ``Verdict: EQUIVALENT (exit 0)``, mode
settled with registers free, 1,661 of 1,661 compare points, in 13 s. Its
failure test ``make test-eco2-layout-proof`` turns the spare NOR2 that holds
both bits (``spare13_nor2_1``) into an OR2 and is refused (exit 1, first
difference at ``rs_rdata[6]``). Both ran on ECO 2's layout c76968cab5f81aa4
at commit e4d0567. The pending row is removed.
