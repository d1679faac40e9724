.. ---------------------------------------------------------------------------
.. i01_ci_times.rst : landing checks in four groups side by side
.. ---------------------------------------------------------------------------

===================================================================
Run i01: the landing checks in four groups side by side
===================================================================

1 Change
========

``make ci`` ran its 44 steps one after another, so a landing waited for the
sum of all of them. The part with ECO 1, the 1.2 GHz grade, revision B with
ECO 2 and revision C build in folders of their own, and no step of one level
reads or writes a file of another. The steps now run as four groups at once,
each group in the order of ``CI_STEPS``, with its own thread count and
sign-off jobs (``ci.mk``, ``scripts/ci_groups.sh``). The inputs that the
levels share or that any command line can make are made once before the
groups start (``ci-inputs``): the RTL copies of the grade, revision B, ECO 2
and revision C, their cases and bench copies, and each level's register-file
Liberty copies. Each step's output goes to ``build/ci/steps/STEP.log`` and
each group's to ``build/ci/GROUP.log``. The group logs are printed when all
groups have ended, then one verdict line per step in the order of
``CI_STEPS`` with its wall time, group and, for a failed step, its log, the
tail of each failed step's log and the total. ``.ci/run`` calls ``make ci``
without counts.

The groups and their counts are given in the table below. Revisions B and C
pin four threads in their own settings, so that their layouts repeat.

.. list-table:: Groups
   :header-rows: 1

   * - Group
     - Steps
     - Threads
     - Sign-off jobs
     - Run i01-3 threads, jobs
   * - ``part``
     - 22
     - 4
     - 4
     - 3, 3
   * - ``grade`` (``g1200-*``)
     - 8
     - 3
     - 3
     - 2, 2
   * - ``revb`` (``revb-*``, ``eco2-*``)
     - 8
     - 4
     - 4
     - 4, 2
   * - ``revc`` (``revc-*``)
     - 6
     - 4
     - 4
     - 4, 2

2 Runs
======

Each run started from a fresh clone with an empty build folder and an empty
``HOME``. The machine was shared with other layout and sign-off runs in
runs i01-1 to i01-4. Run i01-5 had the machine to itself.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - i01-1
     - 3f4a1d4
     - ``.ci/run`` (``make ci THREADS=6 SIGNOFF_JOBS=8``, one step at a time)
     - 44 passed, 0 failed
   * - i01-2
     - 3f4a1d4 with this change
     - ``.ci/run``, counts as committed
     - stopped after 7 minutes
   * - i01-3
     - 3f4a1d4 with this change
     - ``make tools-present``, then ``make ci`` with the counts of the last
       column above
     - 44 passed, 0 failed
   * - i01-4
     - 3f4a1d4 with this change
     - ``make ci CI_STEPS="model-test latency test-latency
       g1200-core-reset-race" SAMPLE_LIMIT=11``
     - 3 passed, 1 failed, exit 2
   * - i01-5
     - 802d9d9
     - ``.ci/run``, counts as committed, nothing else running
     - 44 passed, 0 failed

Run i01-2 was stopped because a whole sign-off had started beside it and the
load average reached 23 on the 15 cores. Its four function checks had taken
329 to 417 s. Run i01-3 was therefore run at fewer threads and jobs, about
ten together, and its times are those of that setting. In run i01-4 the
latency step failed against a sample limit of 11 cycles, and the run ended
with these lines:

::

    latency                    FAIL          1  part   build/ci/steps/latency.log
    ...
    failed steps: latency
    ci: 3 passed, 1 failed

3 Step times
============

The wall time of each step in runs i01-1 and i01-3 is given in the table
below, in seconds. Those of run i01-1 are the differences between the time
stamps of its step headers. The sign-off steps (function checks and early
sign-off) are slower in run i01-3 because they had 2 or 3 jobs instead of 8
and ran beside each other.

.. list-table:: Step times
   :header-rows: 1

   * - Step
     - Group
     - i01-1, s
     - i01-3, s
     - i01-5, s
   * - ``model-test``
     - part
     - 24
     - 33
     - 26
   * - ``function-checks``
     - part
     - 143
     - 313
     - 254
   * - ``eco1-rtl-proof``
     - part
     - 48
     - 56
     - 57
   * - ``test-eco1-rtl-proof``
     - part
     - 83
     - 99
     - 97
   * - ``chain-bench``
     - part
     - 1
     - 1
     - 1
   * - ``latency``
     - part
     - 0
     - 0
     - 0
   * - ``test-latency``
     - part
     - 0
     - 1
     - 1
   * - ``xcheck``
     - part
     - 2
     - 2
     - 1
   * - ``test-xcheck``
     - part
     - 0
     - 0
     - 1
   * - ``resets``
     - part
     - 4
     - 6
     - 5
   * - ``test-resets``
     - part
     - 8
     - 10
     - 11
   * - ``window-checks``
     - part
     - 33
     - 34
     - 32
   * - ``test-window-checks``
     - part
     - 1
     - 1
     - 0
   * - ``test-reset-guard``
     - part
     - 1
     - 0
     - 1
   * - ``g1200-function-checks``
     - grade
     - 137
     - 440
     - 308
   * - ``g1200-core-reset-race``
     - grade
     - 7
     - 7
     - 7
   * - ``place``
     - part
     - 28
     - 35
     - 29
   * - ``timing``
     - part
     - 6
     - 8
     - 6
   * - ``equivalence``
     - part
     - 16
     - 23
     - 18
   * - ``early``
     - part
     - 108
     - 231
     - 131
   * - ``check-floorplan``
     - part
     - 2
     - 3
     - 3
   * - ``test-check-floorplan``
     - part
     - 0
     - 0
     - 1
   * - ``placed-checks``
     - part
     - 7
     - 8
     - 9
   * - ``test-pin-match``
     - part
     - 0
     - 1
     - 1
   * - ``g1200-place``
     - grade
     - 39
     - 47
     - 47
   * - ``g1200-timing``
     - grade
     - 6
     - 8
     - 7
   * - ``g1200-equivalence``
     - grade
     - 17
     - 22
     - 19
   * - ``g1200-early``
     - grade
     - 108
     - 265
     - 187
   * - ``g1200-check-floorplan``
     - grade
     - 3
     - 3
     - 2
   * - ``g1200-placed-checks``
     - grade
     - 8
     - 8
     - 8
   * - ``revb-function-checks``
     - revb
     - 157
     - 447
     - 260
   * - ``eco2-function-checks``
     - revb
     - 144
     - 486
     - 285
   * - ``revb-test-eco2-bench``
     - revb
     - 35
     - 33
     - 31
   * - ``revb-place``
     - revb
     - 44
     - 46
     - 46
   * - ``revb-equivalence``
     - revb
     - 17
     - 19
     - 18
   * - ``revb-early``
     - revb
     - 104
     - 245
     - 159
   * - ``revb-check-floorplan``
     - revb
     - 3
     - 3
     - 3
   * - ``revb-placed-checks``
     - revb
     - 7
     - 9
     - 7
   * - ``revc-function-checks``
     - revc
     - 196
     - 518
     - 315
   * - ``revc-place``
     - revc
     - 78
     - 85
     - 107
   * - ``revc-equivalence``
     - revc
     - 18
     - 22
     - 20
   * - ``revc-early``
     - revc
     - 100
     - 270
     - 141
   * - ``revc-check-floorplan``
     - revc
     - 3
     - 3
     - 3
   * - ``revc-placed-checks``
     - revc
     - 7
     - 8
     - 7

4 Totals
========

The totals of the runs are given in the table below. A group's time in runs
i01-3 and i01-5 runs from the end of ``ci-inputs`` to the end of its last
step. ``.ci/run`` took 13 min 58 s in run i01-5, against the 20 minutes
aimed at.

.. list-table:: Totals
   :header-rows: 1

   * - Figure
     - i01-1
     - i01-3
     - i01-5
   * - ``part``, s
     - 513
     - 865
     - 685
   * - ``grade``, s
     - 324
     - 800
     - 586
   * - ``revb``, s
     - 511
     - 1288
     - 809
   * - ``revc``, s
     - 402
     - 906
     - 593
   * - ``ci-inputs``, s
     - (in the steps)
     - 32
     - 27
   * - ``make ci`` wall time
     - 29 min 10 s
     - 22 min 0 s
     - 13 min 56 s
   * - Verdict
     - 44 passed, 0 failed
     - 44 passed, 0 failed
     - 44 passed, 0 failed

Revision B's group is the longest, because it holds two function checks and
an early sign-off, which take most of their time in the sign-off's jobs.

5 Not measured
==============

- Run i01-1 ran on a machine shared with other runs, so the time saved
  against it on a machine of its own is not known. Run i01-5 ran at a
  commit whose steps equal those of run i01-1 but for revision C's netlist
  step (about 15 s more in ``revc-place``).
- Run i01-3 did not run ``.ci/run`` itself. Its package step had nothing to
  install on this machine, and the run called the same two make commands.
- The lock check was not applicable in these clones, which had no locked
  limits beside them.
