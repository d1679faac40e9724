.. ---------------------------------------------------------------------------
.. s08_closure.rst : whole sign-off and own checks after closure work
.. ---------------------------------------------------------------------------

=====================================================
Run s08: sign-off and own checks after closure work
=====================================================

1 Runs
======

The layout was rebuilt by ``make gds`` at commit 860f6ad, after the table's
window assertions were armed by reset. Synthesis drops the arming flag, and
the final DEF is identical to that of run r07. The whole sign-off ran at
commit dafc4f1 with ``signoff run signoff/laredo_nlc.toml --record -j 10``
in 11 minutes 48 seconds, and ``make own-checks THREADS=4`` at commit
6fe8e36 in 18 minutes 34 seconds. Nothing in the design, constraints or
layout changed between them.

2 Sign-off
==========

The run passed every check, with the outline goal and the 50,000-cell
ceiling of the locked limits in place.

.. code-block:: text

    PASS  size         2 of 2 items passed, 62 s
            note: the design has 24648 of the 50000 cells planned
    PASS  slack        48 of 48 items passed, 183 s
    PASS  ir           2 of 2 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 685 s
            note: survivor 17 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_reader_b.u_ta.window_2
    PASS  goals        2 of 2 items passed, 0 s
    figures: synth_cells=24659 die_area_um2=11902 power_mw=48.709 setup_slack_ns=0.043875 hold_slack_ns=0.011262
    SIGNOFF PASS laredo_nlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record option wrote the same figures as run s06, so ``runs/signoff.csv``
did not change.

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Figure
     - s06 (af755ef)
     - s08 (dafc4f1)
   * - Setup slack, worst mode and corner
     - +43.9 ps
     - +43.9 ps
   * - Hold slack, worst mode and corner
     - +11.3 ps
     - +11.3 ps
   * - Static IR drop, worst rail
     - 0.92% (VSS)
     - 0.92% (VSS, 6.43 mV)
   * - Power
     - 48.7 mW
     - 48.7 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Die area against the goal
     - not a goal
     - 11,902 um2, at most 11,902.5

3 Own checks
============

21 of the 22 own checks passed. The new ones are the LEF pin check and its
failure test, the proof of the surviving mutant (4 lanes proved, run record
p01) with its failing variants, and the table window checks from random
start values (80 runs, no assertion) with their planted fault (8 of 8 runs
stopped).

.. code-block:: text

    liberty-check      FAIL     liberty_check: FAIL
    check-lef          PASS     check_lef: PASS 345 signal pins touch their planned edges (west M4, east M4, north M3, south M3) ...
    mutant-proof       PASS     mutant-proof: PASS, 4 lanes proved equal to the detector
    window-checks      PASS     window-checks: 80 bench runs from random start values, 0 failed, 0 with a window assertion
    1 of 22 checks failed or could not run

4 Failures by class
===================

One class failed, the accuracy of the Liberty models against the routed
timing. Its cause and the attempts at a fix are in run record v02: the model
writer leaves out about 5.5 ps of minimum data delay on the paths of
``rn_ack`` when the shift mode holds the register port's scan enables at 1,
while the timer, which the sign-off and the reference share, times them the
same in both modes. No fix was found, and the row stays in
``signoff/pending``.

.. list-table:: Largest Liberty difference per corner and mode (s08 own checks)
   :header-rows: 1

   * - Case
     - Arcs
     - Largest difference
     - At
     - Verdict
   * - SS func
     - 1,364
     - +1.30 ps
     - hold ``rn_wdata[4]`` fall
     - pass
   * - SS shift
     - 1,364
     - +6.09 ps
     - hold ``rn_ack`` rise
     - 2 arcs over 5 ps
   * - TT func
     - 1,364
     - +1.50 ps
     - hold ``rn_wdata[3]`` fall
     - pass
   * - TT shift
     - 1,364
     - +4.16 ps
     - hold ``rn_ack`` rise
     - pass
   * - FF func
     - 1,364
     - +0.67 ps
     - late ``rs_rdata[2]`` rise
     - pass
   * - FF shift
     - 1,364
     - +3.07 ps
     - hold ``rn_ack`` rise
     - pass

5 Not run or estimated
======================

* The reset check (``make resets``) runs on the RTL only. It was not run on
  the final netlist, because its probes read signals inside the RTL's
  modules.
* Register-file timing and power rest on the kit's typical-only view and on
  the specified 3 mW each, so slacks through them, power and drop are
  estimates.
* DRC ran on 36 of the 130 windows, and 17,564 markers in 14 rules that stock
  blocks also break were not judged. The kit has no antenna rules and no
  device-level LVS.
* The RTL comparison ran with ``scan_en`` at 0, and 558 of its 16,589 compare
  points rest on 20,000 random cycles.
