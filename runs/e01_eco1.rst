.. ---------------------------------------------------------------------------
.. e01_eco1.rst : ECO 1, one rn_ack path into err_stage
.. ---------------------------------------------------------------------------

===========================================
Run e01: ECO 1 on the release 1.0 layout
===========================================

1 Cause
=======

Release 1.0 missed the Liberty check on two arcs, the hold of ``rn_ack`` in
the SS shift model (+6.09 ps rise, +6.07 ps fall against 5 ps, run record
v02). The cone of ``u_regport.err_stage/D`` in the release netlist reads
``rn_ack`` three times:

* on ``A2`` of the ``AO32x1`` ``_46276_`` that drives ``D``, together with
  ``rn_err`` (the first branch of the response stage);
* on ``C`` of the ``AO221x1`` ``_46274_``, whose inverted output is the
  ``AO32x1``'s side input ``B2``. This is the branch priority: it blocks the
  held value whenever ``rn_ack`` is high;
* through the ``AND2x2`` ``_27330_`` of the term ``!(rn_ack &&
  refuse_placed)`` of ``finish_placed``, into the ``OR3x1`` ``_27334_`` and
  the ``AO21x1`` ``_46273_`` on ``B2`` of the ``AO221x1``. This is the term
  that is redundant in the last branch.

Run record v02 took the ``C`` input for the redundant term. Models written in
scratch sessions (SS, routed DEF of release 1.0 without parasitics, shift
minus func hold of ``rn_ack``) show that only the branch priority matters:

.. list-table:: Scratch models, hold of ``rn_ack``, shift minus func
   :header-rows: 1

   * - Netlist
     - Rise (ps)
     - Fall (ps)
   * - release 1.0
     - +3.27
     - +5.43
   * - ``AO221x1`` pairs ``A`` and ``B`` swapped
     - +3.27
     - +5.43
   * - redundant term taken out of ``err_stage`` (new ``OR2x2`` for the ``OR3x1``)
     - +3.27
     - +5.43
   * - redundant term taken out of ``err_stage``, ``rdata_stage`` and ``ack_stage``
     - +3.27
     - +5.43
   * - ``C`` cut from ``rn_ack`` (not neutral, a probe only)
     - 0.00
     - 0.00
   * - ECO 1 below
     - 0.00
     - 0.00

The difference therefore needs ``rn_ack`` to reach ``D`` both directly and
through the branch priority. No existing net carries the held value without
``rn_ack``, so a metal-only edit cannot remove the second path, and the ECO
adds cells.

2 Edit
======

``err_stage/D`` is ``aligned & (rn_ack ? rn_err : held)``. ECO 1 builds the
select from two XOR2 gates, ``held ^ (rn_ack & (rn_err ^ held))``, so that
``rn_ack`` enters the cone once, and forms ``held`` without ``rn_ack``.
``flow/eco1.tcl`` reads release 1.0's final database, checks each named cell
and pin against the release netlist, and makes these changes:

.. list-table:: Cells of ECO 1
   :header-rows: 1

   * - Cell
     - Change
     - Inputs, output
     - Place (um)
   * - ``_46276_`` ``AO32x1_ASAP7_75t_R``
     - removed
     - ``_04878_``, ``net1226``, ``net1237``, ``_26625_``; ``_26626_``
     - (27.216, 45.360)
   * - ``eco1_finish_blocked_or`` ``OR2x2_ASAP7_75t_R``
     - added
     - ``_06165_``, ``_06167_``; ``eco1_finish_blocked``
     - (28.674, 44.820)
   * - ``eco1_ack_low_tie`` ``TIELOx1_ASAP7_75t_R``
     - added
     - ``eco1_ack_low``
     - (27.864, 44.820)
   * - ``eco1_error_change_xor`` ``XOR2x1_ASAP7_75t_R``
     - added
     - ``net1237``, ``_26625_``; ``eco1_error_change``
     - (27.162, 44.820)
   * - ``eco1_error_taken_and`` ``AND2x2_ASAP7_75t_R``
     - added
     - ``net1226``, ``eco1_error_change``; ``eco1_error_taken``
     - (28.134, 44.280)
   * - ``eco1_error_next_xor`` ``XOR2x1_ASAP7_75t_R``
     - added
     - ``_26625_``, ``eco1_error_taken``; ``eco1_error_next``
     - (28.782, 44.280)
   * - ``eco1_error_reset_and`` ``AND2x2_ASAP7_75t_R``
     - added
     - ``_04878_``, ``eco1_error_next``; ``_26626_``
     - (27.540, 43.740)
   * - ``_46273_`` ``AO21x1_ASAP7_75t_R``
     - pin ``B`` moved
     - ``_06168_`` to ``eco1_finish_blocked``
     - unchanged
   * - ``_46274_`` ``AO221x1_ASAP7_75t_R``
     - pin ``C`` moved
     - ``net1226`` to ``eco1_ack_low``
     - unchanged

``net1226`` is ``rn_ack`` after its input buffer, ``net1237`` is ``rn_err``,
``_04878_`` is the register reset synchroniser's output, ``_06165_`` is
``own_pending``, ``_06167_`` is ``!(answered || abandon)``, and ``_26625_`` is
the held value. The 13 nets whose pins changed were routed again: the five
new ones, ``_26626_``, ``_26625_``, ``net1226``, ``net1237``, ``_04878_``,
``_06165_``, ``_06167_`` and ``_06168_``.

The close views below (``make eco1-picture``, a 9 x 7 um window) show the
release layout with the removed ``AO32x1`` marked, and the ECO layout with
the six new cells marked.

.. image:: e01_before.png
   :alt: Window round err_stage in release 1.0, the AO32 of err_stage/D marked

.. image:: e01_after.png
   :alt: The same window after ECO 1, the six new cells marked

The new cells were placed with every other cell locked, after the 108 fillers
in a window of 6.0 x 1.2 um round ``err_stage`` were taken out; 89 fillers
filled the window again. The router then ran incrementally on the touched
nets and ended with 0 violations, and the antenna check found none. The
stage takes 18 s on 4 threads (``make eco1``).

3 Proofs
========

The edit's RTL form is ``eco/eco1_regport.patch``: the response stage's last
branch tests ``finish_ready``, the same condition without the redundant
term. ``make eco1-rtl-proof`` proves the patched copy equal to the frozen RTL
before the layout is touched, both ways round:

.. code-block:: text

   eco1_patched_vs_frozen  Verdict: EQUIVALENT (exit 0)   patched synthesis against the frozen RTL
   eco1_frozen_vs_patched  Verdict: EQUIVALENT (exit 0)   frozen synthesis against the patched RTL
   eco1_layout_vs_patched  Verdict: EQUIVALENT (exit 0)   ECO layout netlist against the patched RTL
   eco1_bad_vs_frozen      Verdict: NOT-EQUIVALENT (exit 1)   busy flag on finish_ready, must be refused

Each proof runs in mode settled with registers free and ``scan_en`` held at
0, as the placed-netlist proof of the flow does, so the scan path is left to
the scan-shift check.

4 Sign-off
==========

``signoff/laredo_nlc_eco1.toml`` includes the same locked limits. Its
reference for the equivalence check is the patched copy's synthesis
(24,707 cells) and its RTL is the patched copy. The ``[frozen]`` table starts
from release 1.0's final DEF (SHA-256 ``c96e4369495e711f``) and keeps ports,
pins, pin order, outline, clock tree and placement, with ``_46276_`` excepted.
Its goals were set from the plan above before the run.

Run e01 (``signoff run signoff/laredo_nlc_eco1.toml --record -j 10``, commit
1840efc, about 12 min) gave **SIGNOFF PASS**, 29 checks passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   figures: cells_added=6 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=13
   SIGNOFF PASS laredo_nlc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.0 (run s08) against ECO 1 (run e01)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Worst setup slack (func, SS)
     - +43.9 ps
     - +43.9 ps
   * - Worst hold slack (FF)
     - +11.3 ps
     - +11.3 ps
   * - Placed cells, cell area
     - 28,083, 4,119.5 um2
     - 28,088, 4,120.0 um2
   * - Power, IR drop
     - 48.7 mW, 0.92%
     - 48.7 mW, 0.92%
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - RTL compare points on random cycles
     - 558 of 16,589
     - 565 of 16,589

The worst slacks are unchanged. These endpoints lost slack:

.. list-table:: Slack losses against release 1.0
   :header-rows: 1

   * - Check
     - Path
     - SS
     - FF
   * - bound of 941 ps (crossing)
     - ``u_regs.response_error`` to ``u_regport.err_stage/D``
     - 660.9 to 535.8 ps (-125.1)
     - 808.8 to 748.3 ps (-60.5)
   * - setup, ``reg_clk``
     - into ``u_regport.err_stage/D``
     - 1,731.6 to 1,682.9 ps (-48.7)
     - 1,957.3 to 1,934.2 ps (-23.1)
   * - hold, ``reg_clk``
     - into ``u_regport.own_pending/D``
     - 76.4 to 66.9 ps (-9.6)
     - 35.7 to 29.7 ps (-6.0)
   * - hold, ``reg_clk``
     - into ``u_regport.ack_stage/D``
     - 65.0 to 56.0 ps (-8.9)
     - 29.7 to 24.2 ps (-5.5)
   * - output setup, func
     - ``out_valid``
     - unchanged
     - 336.7 to 336.4 ps (-0.3)
   * - output hold
     - ``out_b_data[38]``
     - unchanged
     - 53.3 to 53.0 ps (-0.3)

The held value now passes two XOR2 gates and an AND2 before ``D``, which
costs the crossing path and the ``reg_clk`` setup into ``err_stage``. The
``rn_ack`` net lost two loads, so its paths into ``own_pending`` and
``ack_stage`` are faster. The last two rows are sub-picosecond changes of the
re-extracted parasitics on paths that the edit does not touch. The hold of
``err_stage/D`` itself gained 33.5 ps at SS (59.2 to 92.6 ps) and 12.6 ps at
FF (26.6 to 39.1 ps).

5 Liberty check
===============

The models written from the ECO layout, one corner and mode a session,
agree with its routed timing on all 8,184 arcs (``make liberty-check`` on
``build/eco1``):

.. list-table:: Largest difference per model, ECO 1
   :header-rows: 1

   * - Model
     - Over the limit
     - Largest difference
   * - SS func
     - 0
     - +1.30 ps, hold ``rn_wdata[4]``
   * - SS shift
     - 0
     - +1.30 ps, hold ``rn_wdata[4]``
   * - TT func
     - 0
     - +1.50 ps, hold ``rn_wdata[3]``
   * - TT shift
     - 0
     - +1.50 ps, hold ``rn_wdata[3]``
   * - FF func
     - 0
     - +0.67 ps, clock-to-output ``rs_rdata[2]``
   * - FF shift
     - 0
     - +0.67 ps, clock-to-output ``rs_rdata[2]``

The func and shift models now agree to 0.00 ps on ``rn_ack``, and the
``liberty_models`` row of ``signoff/pending`` is removed.

6 Not checked
=============

* Why the model writer shortens the minimum delay of a port that reaches a
  flop both directly and through a gate whose other inputs are scan flops
  held in shift could not be seen, since the writer reports only its result.
  Another such cone in a later change could bring the miss back; the Liberty
  check is the check that catches it.
* The ``rdata_stage`` and ``ack_stage`` cones still read ``rn_ack`` on more
  than one path and through the redundant term. They do not set the hold of
  ``rn_ack`` in either mode, so they were left as they are.
* The proofs hold ``scan_en`` at 0. The scan chains of the ECO layout are
  those of release 1.0, and ``make scan-shift`` shifts them.
