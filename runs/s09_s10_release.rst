.. ---------------------------------------------------------------------------
.. s09_s10_release.rst : release 1.0 from a clean checkout
.. ---------------------------------------------------------------------------

==============================================
Runs s09 and s10: release 1.0
==============================================

1 Runs
======

Both runs used a fresh clone of commit de25e03 with an empty build folder,
with the locked limits beside it so that the lock check compared them.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Result
   * - s09
     - ``make signoff THREADS=8 SIGNOFF_JOBS=10``
     - 29 min 39 s
     - SIGNOFF PASS, 29 passed, record 19 of 19; own checks 21 of 22
   * - s10
     - ``signoff run signoff/laredo_nlc.toml --release -j 10``
     - 10 min 53 s
     - SIGNOFF PASS, 29 passed

Run s09 built the GDS in 3 min 14 s of stage time (detailed routing 65 s),
ran the clock report and the own checks, and then the whole sign-off. Its
make exit code is 2, because one own check fails.

2 Results
=========

.. code-block:: text

    s09  PASS  lock         2 of 2 items passed, 0 s
    s09  PASS  record       19 of 19 items passed, 0 s
    s09  SIGNOFF PASS laredo_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    s09  liberty-check      FAIL     liberty_check: FAIL
    s09  1 of 22 checks failed or could not run
    s10  SIGNOFF PASS laredo_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=24659 die_area_um2=11902 power_mw=48.709 setup_slack_ns=0.043875 hold_slack_ns=0.011262

The release run judged coverage and mutants by the design's own bench alone:
lines and branches 100%, mutants 96.7% (29 of 30) and 100% (20 of 20), the
survivor being mutant 17 of run record p01. Its checks and verdicts equal
those of run s09, in another order.

3 Against run s08
=================

The final DEF is identical to those of runs r07 and s08. Every sign-off
figure equals that of s08, so the record check passed and
``runs/signoff.csv`` stayed as it was. The own checks gave the same results,
the Liberty check included (2 arcs over, +6.09 ps). The hand-off folder built
from this clone (``make handoff HANDOFF_RUN=s09``, tree clean) holds the same
18 files, with checksums equal to those of the s08 folder except the GDS,
whose header carries the time of writing. The README's targets table was
compared line by line with these runs, and every figure in it equals theirs.

4 Open
======

The block is released with one pending row, ``liberty_models`` (run record
v02), so it is not signed off. The repository keeps no tags, so none was
added.
