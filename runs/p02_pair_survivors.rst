.. ---------------------------------------------------------------------------
.. p02_pair_survivors.rst : proofs of the pair's three surviving mutants
.. ---------------------------------------------------------------------------

=====================================================
Run p02: proofs of the pair's three surviving mutants
=====================================================

1 Mutants
=========

The pair's mutation runs a08 and a09 draw their mutants in the south copy,
revision C with ECO 3, and the bench kills all but three. Run a09 reported
them as follows.

.. code-block:: text

    survivor 26 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic
      of u_south.u_reader_a.index_carry (Yosys's $memwr_v2, pin ADDR, bit 3 of 4)
    survivor 30 (all): .../eco3/revc/rtl/nlc_baseline.sv:419: bit 0 of a constant
      inverted in 'if (rst) begin', in the logic of u_south.u_reader_b.u_baseline.table_2
    survivor 92 (control): .../eco3/revc/rtl/nlc_asym.sv:186: 'partial_lo[i] <=
      partial_lo_next[i]' stuck at 1, in the logic of u_south.u_reader_b.u_asym.partial_lo

Each is a change of what a core reset does, and each is written as a one-line
edit of its module in the RTL copy of revision C with ECO 3, which the proof
compares with the unchanged module:

.. list-table:: Mutants as proved
   :header-rows: 1

   * - Job
     - Survivor
     - Edit
     - Unit
   * - ``table_reset``
     - 30
     - ``table_2 <= 1'b1;`` in the reset branch
     - ``nlc_baseline``
   * - ``index_reset``
     - 26
     - ``if (s != 10) index_carry[s] <= '0;``
     - ``nlc_reader``, with cut units
   * - ``partial_reset``
     - 92
     - ``partial_lo[i] <= i == 0 ? partial_lo_next[i] : '0;`` in the reset branch
     - ``nlc_asym``

Survivor 26 sends the reset write of entry 10 of the index pipeline, whose
entries run from 8 to 10, to address 2, where it is lost in simulation. The
proof writes it as a lost write, since Yosys's memory model does not drop a
write outside the array: the same address edit on the flag pipeline, which
``out_erase`` shows, was not refuted in that form.

2 Proofs
========

``make survivor-proofs`` (``survivors.mk``, harnesses in ``formal/``) runs
each unit and its mutant side by side from independent arbitrary states,
with scan off, the same inputs and a core reset of four cycles, the
specified minimum. Clock gates are taken as enables of the one clock. The
reader's detector, asymmetry corrector, pattern unit and four table register
files are cut out of the mutant copy and driven from the reference copy's,
whose inputs must agree in every cycle; the delay line's register file is
modelled, since its words hold the mutant's difference. Window reads and
writes come only while the window is open, never both in one cycle.

* ``table_reset`` and ``index_reset`` are bounded checks (ABC's ``bmc3``) of
  a window from the start of the reset: the outputs agree from the first
  reset edge on, and every register agrees one cycle after the reset ends
  (the baseline unit) or 68 cycles after it (the reader, its 64 delay words
  included). The job fails if the harness leaves a register of the unit
  uncompared. The SMT engine took over a minute a cycle beyond cycle 20 of
  the reader's 74, and k-induction on the baseline unit found no answer in
  30 minutes.
* ``steady-table_reset`` and ``steady-index_reset`` prove the unit equal to
  its mutant, register by register, with the reset tied low (Yosys's
  equivalence check), so that equal state stays equal until the next reset.
  A later reset starts from a state that the arbitrary start already covers.
* ``partial_reset`` is a k-induction at depth 2 over any sequence of resets
  of at least four cycles, whose invariants state that every register agrees
  except the partial sums right after a reset's first edge, when their
  source is already 0.

``table_2`` set in reset loads ``upd_delta`` once more in the first cycle
after the reset, from ``error_2`` and ``kt_2``, which the reset has cleared,
so the value loaded is 0, the value it already holds.

.. list-table:: make survivor-proofs at commit 159195f
   :header-rows: 1

   * - Job
     - Verdict
     - Seconds
   * - ``table_reset``
     - PASS
     - 5
   * - ``index_reset``
     - PASS
     - 163
   * - ``partial_reset``
     - PASS
     - 27
   * - ``steady-table_reset``
     - PASS, 2124 of 2124 proven
     - 25
   * - ``steady-index_reset``
     - PASS, 3582 of 3582 proven
     - 29

::

    survivor-proofs: PASS, 3 mutants proved unseen at their units' ports

3 Refused variants
==================

``make -j2 test-survivor-proofs`` runs the same jobs on variants that a pin
shows, each of which must fail:

.. list-table:: make -j2 test-survivor-proofs at commit 159195f
   :header-rows: 1

   * - Job
     - Variant
     - Result
   * - ``delta_closed``
     - ``upd_delta``'s gate without ``table_2``
     - FAIL (exit 2, 4 s)
   * - ``flags_reset``
     - entry 10 of the flag pipeline kept through the reset
     - FAIL (exit 2, 111 s)
   * - ``partial_short``
     - the drawn partial-sum mutant after a reset of one cycle
     - FAIL (exit 2, 4 s)
   * - ``index_early``
     - the drawn index mutant with every register compared 10 cycles after the reset
     - FAIL (exit 2, 111 s)
   * - ``steady-index_shift``
     - ``index11`` loaded from entry 9
     - FAIL, 48 unproven (exit 1, 30 s)
   * - ``steady-delta_closed``
     - as ``delta_closed``, reset low
     - FAIL, 2 unproven (exit 1, 32 s)

::

    test-survivor-proofs: all 6 variants were refuted, as they must

4 What is not shown
===================

* The index mutant is unseen at the reader's ports and at the table register
  files' pins only where each address or data pin is counted while its
  enable is high. The adaptation copy's read address differs while its read
  enable is low (a run comparing it regardless of the enable failed at cycle
  7), and the kept entry is written into the delay line's register file with
  its write enable high, where the window check follows it until it is
  written over.
* For ``table_reset`` and ``index_reset`` the unbounded claim joins the
  window check, the reset-low equivalence and the argument of section 2 on
  later resets. That argument is not machine-checked as one proof.
* The cut of the reader holds only because every register of the cut units
  has a reset, which was read from the RTL and is not checked.
* The clock gates' latches are not modelled.
* A refused window job names no cycle, since ABC's counterexample is not
  turned back into a trace on the cut points.
* The proof jobs take 249 s in all, one at a time, and the refused
  variants 392 s of job time; neither target was in CI at 159195f. Both
  run in CI from 1ed0efa (run record p03).
