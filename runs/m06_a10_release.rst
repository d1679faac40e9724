.. ---------------------------------------------------------------------------
.. m06_a10_release.rst : release 1.6 from a fresh clone
.. ---------------------------------------------------------------------------

========================================================
Runs m06 to a10: release 1.6 built and signed off afresh
========================================================

1 The run
=========

Release 1.6 is commit 3962f12, which delivers the four layouts mended by
ECO 3 and the pair built from revision C with ECO 3 (run record m01). A
fresh clone of it stood beside the locked limits on a newly set up machine,
with an empty build folder and an empty HOME. One uninterrupted ``make
signoff`` ran there from 21:18 to 22:43 UTC (1 h 25 min) and exited 0
(``signoff: every job passed``). It built the eleven layouts in 15 minutes,
then ran the lock check (``pass files: 0 of 5 locked files are missing or
changed``) and its jobs side by side (``project.mk``). The jobs and their
wall times are given below, from the run's ``build/release/jobs.txt``.

.. list-table:: Jobs of make signoff
   :header-rows: 1

   * - Job
     - From, to (UTC)
     - Minutes
     - Exit
   * - Own checks of the part, the grade and revision B, each with ECO 3
     - 21:33, 21:52
     - 19, 19, 18
     - 0 each
   * - Own checks of revision C with ECO 3
     - 21:33, 22:00
     - 27
     - 0
   * - Sign-offs, one at a time (m06, m07, m08, m09, a09)
     - 21:33, 22:21
     - 9, 9, 11, 13, 7
     - 0 each
   * - Corner power of the four mended layouts
     - each after its own sign-off
     - 2 each
     - 0 each
   * - Own checks of the pair
     - 22:21, 22:43
     - 22
     - 0
   * - The pair's hand-off and pictures
     - 22:21
     - 0
     - 0

2 Verdicts
==========

::

    SIGNOFF PASS laredo_nlc_eco3_part: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS laredo_nlc_eco3_grade: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS laredo_nlc_eco3_revb: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS laredo_nlc_eco3_revc: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF OPEN laredo_nlc_pair (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, antenna, faults

Every figure equals the design runs' (m03, m04, m05, m02 and a08): setup
+43.9, +35.5, +29.1 and +23.1 ps, hold +11.3, +10.5, +11.9 and +4.0 ps,
and 48.71, 55.33, 48.73 and 45.28 mW; the pair +94.0 ps setup, +13.6 ps
hold and 90.56 mW. The pair's two open items are the two rows of
``signoff/pending``, both faults of the command, tried again here with
signoff 1.6d and failing as before (``OPEN parasitics 0 of 5 items passed``,
``OPEN electrical 10 of 11 items passed``). Each has its own check passing
in the same run. A copy of the pair's final DEF with a wire on each of the
512 port nets, over its pin, was written by a script outside the tree and
given to the parasitics check alone, into a folder of its own; the
extractor stopped on it as in run a04:

::

    ERROR parasitics   0 of 1 items passed, 1 s
            error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

The pair's mutation run leaves the three survivors of run a08
(``survivor 26``, ``survivor 30``, ``survivor 92``, *Laredo-NLC layouts and
releases*, section 4).

The own checks gave 0 failures in 31, 35, 33, 45 and 17 checks (the part,
the grade, revision B and revision C, each with ECO 3, and the pair). The
pair's flat timing, pin match, scan shift, X check, grid drop (VDD 0.735%,
VSS 0.518%), drop sum (VDD 1.932%, VSS 1.606%), port buffers and seam DRC
(``SEAM PASS 13 of 13 seam windows judged``) passed, each with its
negative case refused. The corner power passed on all four, within 0.36%
of the sign-off at TT, with leakage at SS of 0.137, 0.218, 0.133 and
0.106 mW.

3 Final layouts
===============

All eleven final DEFs and GDS came out as before: the six earlier layouts
as in release 1.5, the four mended ones and the pair as in run record m01.

.. list-table:: Final layouts of release 1.6 (SHA-256, first 16)
   :header-rows: 1

   * - Layout
     - Final DEF
     - GDS
   * - Release 1.0
     - ``c96e4369495e711f``
     - ``3d4db118b9351969``
   * - ECO 1
     - ``8fa4fa1c2d69abd3``
     - ``7d38ac5910ad7361``
   * - 1.2 GHz grade
     - ``1d63f7fe1991427a``
     - ``3f49dae298252162``
   * - Revision B
     - ``af70918a456920ef``
     - ``55f13293c6de05ef``
   * - ECO 2
     - ``c76968cab5f81aa4``
     - ``27c96bc790b52ef2``
   * - Revision C
     - ``1b4254af4124534d``
     - ``0a8f7c73af25301e``
   * - Part with ECO 1 and ECO 3
     - ``f316bc3a151e2cac``
     - ``29f3c5c398e740c8``
   * - Grade with ECO 3
     - ``fd925f7fb716afe4``
     - ``7ae859c8015ea663``
   * - Revision B with ECO 2 and ECO 3
     - ``11fe31b86e1ffae3``
     - ``fa6f7decb990c819``
   * - Revision C with ECO 3
     - ``1a6094c75797af95``
     - ``04052921d75376d7``
   * - The pair
     - ``7b96f31ce6725a25``
     - ``d8ee7a49ac8dfcf6``

4 Release runs
==============

After ``make signoff``, each configuration ran once more with
``--release``, one at a time, in the same clone and into a folder of its
own:

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Configuration
     - From, to (UTC)
     - Verdict
   * - m10
     - revision C with ECO 3
     - 22:26, 22:37
     - SIGNOFF PASS, 31 passed
   * - m11
     - part with ECO 1 and ECO 3
     - 22:37, 22:46
     - SIGNOFF PASS, 31 passed
   * - m12
     - grade with ECO 3
     - 22:46, 22:54
     - SIGNOFF PASS, 31 passed
   * - m13
     - revision B with ECO 2 and ECO 3
     - 22:54, 23:02
     - SIGNOFF PASS, 31 passed
   * - a10
     - the pair
     - 23:02, 23:10
     - SIGNOFF FAIL, 29 passed, exit 1

A release allows no open item, so the pair's two open items fail there:

::

    FAIL  parasitics   0 of 5 items passed, 13 s
    FAIL  electrical   10 of 11 items passed, 14 s
    SIGNOFF FAIL laredo_nlc_pair (not signed off): 29 passed; failed: parasitics, electrical; not applicable: frozen, antenna, faults

Every other check of the pair passed, its recorded figures of run a08 among
them. The four mended layouts are signed off for release, and the pair is
handed over with its two items open, each with the own check that stands in
for it.

5 Earlier attempts
==================

A first ``make signoff`` from a fresh clone of 7a13f8e was stopped. The
part's sign-off found no register-file models under ``build/flow/macros``,
which only the base's own flow had written, and the part's own checks
remade the base's synthesis from the mended RTL list. ``make signoff`` now
builds the models, and a list from the environment is dropped (commit
3962f12; run record m01, section 5). A second run from a fresh clone of
3962f12 on the earlier machine passed every job with the figures above,
but the machine was shut down while the pair's own checks ran, so that run
has no end; this run replaces it.

6 CI
====

``.ci/run`` ran on a fresh clone of b5bd801, the commit that records this
release, with an empty HOME and an empty build folder, after the release
runs had ended, and passed in 9 min 58 s wall time:

::

    eco3-revc-function-checks  PASS        214  revc
    ...
    pair-early                 PASS         46  pair

    wall time 596 s
    ci: 53 passed, 0 failed
