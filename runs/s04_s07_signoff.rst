.. ---------------------------------------------------------------------------
.. s04_s07_signoff.rst : whole sign-off of the second-review fixes
.. ---------------------------------------------------------------------------

==========================================
Runs s04 to s07: whole sign-off
==========================================

1 Runs
======

Each run took the whole sign-off command with ``--record`` at 10 cores, in
12 to 15 minutes, on the layouts of run record r07. The table gives the main
figures. Run s02 of the frozen RTL is given for comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout, commit
     - Verdict
     - Setup, SS
     - Hold, FF
     - IR drop
     - Power
   * - s02
     - r06, f276743
     - SIGNOFF PASS
     - +33.3 ps
     - +13.3 ps
     - 0.74%
     - 48.5 mW
   * - s04
     - r07a (derived outline), 3046ef0
     - SIGNOFF PASS
     - +25.7 ps
     - +8.2 ps
     - 0.93%
     - 48.8 mW
   * - s05
     - r07c (roots at the pins), de40cdd
     - SIGNOFF PASS
     - +36.7 ps
     - +10.1 ps
     - 0.74%
     - 48.9 mW
   * - s06
     - r07 (pin buffers), af755ef
     - SIGNOFF PASS
     - +43.9 ps
     - +11.3 ps
     - 0.92% (VSS)
     - 48.7 mW

Run s06 is the one that stands. Its summary, in short:

.. code-block:: text

    PASS  slack        48 of 48 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     4 of 4 items passed   (lines 834 of 834, branches 282 of 282)
    PASS  bench        14 of 14 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed   (all 29 of 30, control 20 of 20)
    PASS  ir           2 of 2 items passed   (VDD 0.880%, VSS 0.919%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: synth_cells=24659 die_area_um2=11902 core_area_um2=11429
    cell_area_um2=4119.5 power_mw=48.709 setup_slack_ns=0.043875
    hold_slack_ns=0.011262
    SIGNOFF PASS laredo_nlc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record; the
figures of s06 are in ``runs/signoff.csv``.

2 Own checks on run r07
=======================

``make own-checks`` on the final layout passed 15 of its 16 steps: scan
shift through 9 chains (8 of 602 or 603 flops on ``clk``, 159 on
``reg_clk``), pin match 89 of 89, SLVT 4.98% of 28,083 cells, utilisation
54.10% at the start and 59.80% at the end, the clock report (SS insertion
211.4 ps, skew 32.9 ps over every sink, port registers within 9.3 ps of the
mean, TT clock-pin slew 36.1 ps), the x-check of the netlist, both
latencies, the reset check and every failure test.

The Liberty check failed on 2 of its 8,184 arcs:

.. code-block:: text

    ss_shift: 1364 arcs compared, 2 over the limit, 0 unmatched, FAIL
      over: hold rn_ack fall reg_clk model 4.30 routed -1.77 difference +6.07 limit 5.00
      over: hold rn_ack rise reg_clk model -16.34 routed -22.43 difference +6.09 limit 5.00

The routed timing of ``rn_ack`` is the same in both modes, and the func
models agree with it within 1.5 ps. Every shift model gives ``rn_ack`` 4.7 to
5.2 ps more hold than the func models. A shift model written with
``scan_en`` at 0 in place of 1 gave exactly the func model's arc, so the
difference comes from the way the model writer applies the scan enable's
case analysis. It was not resolved, and the item stands in
``signoff/pending``. The model is the stricter of the two, so a chip that
uses it errs on the safe side.

Run s07 was ``make signoff`` in a fresh clone at commit ff7ef8b with an
empty build folder. It rebuilt a final DEF identical to that of run r07, gave
the same 15 of 16 own checks, and then SIGNOFF PASS with the record in place
(``PASS record 19 of 19 items passed``), in 30 minutes. The clone had no lock
folder beside it, so its lock check was not applicable; run s06 compared the
lock.

3 Surviving mutant
==================

One mutant of the all-logic draw survives in every run: the reset write of
lane 1 of reader B's second moving-sum stage goes to lane 3, so lane 1 keeps
its value through a core reset. The bench now drives chosen samples through a
reset and the clear and reads the flag state back through ``STATUS``; that
catches a lost reset of the first window stage or of the previous samples,
but not this one. The stale value enters at most two moving sums after the
release, each of at most 4 stale and 4 new samples, so their magnitude stays
at or under 1,024 and never passes ``TA_ON`` (reset 0x400), which no register
write can change before the clear has ended. A formal equivalence run of the
detector against a copy with one lane unreset (each lane in turn, registers
rewritable from 4 cycles after release where the design allows 128 at the
least) found no difference; it ran in a scratch folder and was not part of
the repository then. The proof is now ``make mutant-proof`` (run record p01),
with its assumptions and a failing variant. The earlier record's argument for this survivor looked only
at the first edge after release; the bound above covers the second.

4 Not checked or estimated
==========================

* Register-file timing and power rest on the kit's typical-only view and on
  the specified 3 mW each, so slacks through them, power and drop are
  estimates.
* DRC ran on 36 of the 130 windows, and 17,564 markers in 14 rules that
  stock blocks also break were not judged. The kit has no antenna rules and
  no device-level LVS.
* The RTL comparison ran with ``scan_en`` at 0; 560 of its 16,589 compare
  points rest on 20,000 random cycles.
* The drop analysis fed each supply over its 12 M7 pin shapes as ideal
  sources.
