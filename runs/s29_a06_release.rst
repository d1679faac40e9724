.. ---------------------------------------------------------------------------
.. s29_a06_release.rst : release 1.5 from a fresh clone
.. ---------------------------------------------------------------------------

========================================================
Runs s29 to a06: release 1.5 built and signed off afresh
========================================================

1 The run
=========

Release 1.5 is commit 700e6f7. A fresh clone of it stood beside the locked
limits, with an empty build folder and an empty HOME. One uninterrupted
``make signoff`` ran there from 22:53 to 00:14 UTC (1 h 21 min) and exited
0 (``signoff: every job passed``). It built the seven layouts in 11 minutes,
then ran the lock check and its jobs side by side (``project.mk``). The pair
was signed off after revision C, with the copies' clock arrival written from
revision C's run in between, and its own checks, hand-off and pictures
followed its run. The jobs and their wall times are given below, from the
run's ``build/release/jobs.txt``.

.. list-table:: Jobs of make signoff
   :header-rows: 1

   * - Job
     - From, to (UTC)
     - Minutes
     - Exit
   * - Own checks of the part, the grade, revision B and ECO 2
     - 23:04, 23:22
     - 18, 18, 17, 17
     - 0 each
   * - Own checks of revision C
     - 23:04, 23:28
     - 24
     - 0
   * - Sign-offs, one at a time (s29, s30, g12, b07, e08, c09, a05)
     - 23:04, 23:57
     - 7, 8, 8, 7, 8, 9, 6
     - 0 each
   * - Corner power of the part, the grade, ECO 2 and revision C
     - each after its own sign-off
     - 2 each
     - 0 each
   * - Own checks of the pair
     - 23:57, 00:14
     - 18
     - 0
   * - The pair's hand-off and pictures
     - 23:57
     - 0
     - 0

2 Verdicts
==========

::

    SIGNOFF PASS laredo_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS laredo_nlc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS laredo_nlc_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS laredo_nlc_revb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS laredo_nlc_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS laredo_nlc_revc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF OPEN laredo_nlc_pair (not signed off): 27 passed; open: power, ir, parasitics, electrical; not applicable: frozen, antenna, faults

The own checks gave 0 failures in 29, 33, 33, 33, 43 and 17 checks (the
part, the grade, revision B, ECO 2, revision C and the pair). The pair's
four open items are the rows of ``signoff/pending``, each with its own
check passing in the same run: ``pair-port-buffers``, ``pair-pin-match``,
``pair-grid-drop`` (VDD 0.735%, VSS 0.518%) and ``pair-drop-sum`` (VDD
1.932%, VSS 1.606%). The seam's 13 DRC windows were all judged
(``SEAM PASS 13 of 13 seam windows judged``).

The six earlier final DEFs came out unchanged, and the pair's as in run
a04:

.. list-table:: Final layouts of release 1.5 (SHA-256, first 16)
   :header-rows: 1

   * - Layout
     - Final DEF
     - GDS
   * - Release 1.0
     - ``c96e4369495e711f``
     -
   * - ECO 1
     - ``8fa4fa1c2d69abd3``
     -
   * - 1.2 GHz grade
     - ``1d63f7fe1991427a``
     -
   * - Revision B
     - ``af70918a456920ef``
     - ``55f13293c6de05ef``, as in ``revb/released.sha256``
   * - ECO 2
     - ``c76968cab5f81aa4``
     -
   * - Revision C
     - ``1b4254af4124534d``
     - ``0a8f7c73af25301e``
   * - The pair
     - ``7b96f31ce6725a25``
     - ``7eb6ee4fddbc10d7``

3 The pair's release run
========================

After ``make signoff``, ``signoff run signoff/laredo_nlc_pair.toml
--release`` (run a06) ran in the same clone, into a folder of its own:

::

    FAIL  parasitics   0 of 5 items passed, 10 s
    FAIL  electrical   10 of 11 items passed, 11 s
    ERROR power        0 of 1 items passed, 154 s
    ERROR ir           0 of 1 items passed, 154 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL laredo_nlc_pair (not signed off): 27 passed; failed: power, ir, parasitics, electrical; not applicable: frozen, antenna, faults

It exited 1. A release allows no open item, so the four open items fail
there, and every other check passed, the recorded figures of run a04
among them. The pair is handed over with those four items open, each
with the own check that stands in for it.

4 A first attempt
=================

A first ``make signoff`` from a fresh clone of commit b9e270a, the same
layouts and flows, ran from 21:42 to 23:01 UTC and passed every job but the
pair's sign-off, whose ``record`` check failed:

::

    error run: runs/signoff.csv has no row for laredo_nlc_pair: run once with --record, and commit it

The pair's recorded figures of run a04 were committed after that commit.
The release was then run again from 700e6f7, which holds them.

5 CI
====

``.ci/run`` ran on a fresh clone of 700e6f7 with an empty HOME, while the
pair's own checks of the release ran beside it, and passed in 6 min 37 s
wall time:

::

    pair-early                 PASS         48  pair
    ci: 46 passed, 0 failed

The pair's group ran its bench (nine runs) and the early sign-off of its
synthesised netlist beside the other four groups.
