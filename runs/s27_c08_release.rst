.. ---------------------------------------------------------------------------
.. s27_c08_release.rst : release 1.4.1 from a fresh clone
.. ---------------------------------------------------------------------------

==========================================================
Runs s27 to c08: release 1.4.1 built and signed off afresh
==========================================================

1 The run
=========

Release 1.4.1 is commit 9a92d8d. A fresh clone of it stood beside the locked
limits, as the working checkout does, with an empty build folder and an
empty HOME. One uninterrupted ``make signoff`` ran there from 16:11 to
18:15 UTC (2 h 4 min) and exited 0, with every verdict in its one log. It
built the six layouts in 24 minutes, one after another, then ran the lock
check and its jobs side by side (``project.mk``). The jobs and their wall
times are given below, from the run's ``build/release/jobs.txt``.

.. list-table:: Jobs of make signoff
   :header-rows: 1

   * - Job
     - Threads
     - From, to (UTC)
     - Minutes
     - Exit
   * - Own checks of the part's final layout (ECO 1's)
     - 2
     - 16:35, 17:14
     - 39
     - 0
   * - Own checks of the grade
     - 2
     - 16:35, 17:15
     - 39
     - 0
   * - Own checks of revision B
     - 4
     - 16:35, 17:13
     - 37
     - 0
   * - Own checks of ECO 2
     - 4
     - 16:35, 17:14
     - 38
     - 0
   * - Own checks of revision C
     - 4
     - 16:35, 17:27
     - 52
     - 0
   * - Sign-offs, one at a time (s27, s28, g11, b06, e07, c07)
     - 8 jobs
     - 16:35, 18:12
     - 15, 17, 17, 15, 15, 17
     - 0 each
   * - Corner power of the part, the grade, ECO 2 and revision C
     - 2
     - each after its own sign-off
     - 6, 4, 4, 3
     - 0 each

The sign-offs took 15 to 17 minutes each, beside the own checks as after
them, so the own checks did not slow them. The sign-off lane set the run's
length. Only one whole sign-off ran at a time, since each may need up to
36 GB of the machine's 47. The machine's memory in use peaked at 14 GB
during run c06's sign-off, sampled every 10 s, so two at once may fit in
memory, but that was not tried. ``signoff run signoff/laredo_nlc_revc.toml
--release`` (run c08) ran on the same build after ``make signoff``, into a
folder of its own.

2 Layouts
=========

Every final DEF equals the one of the runs before the release. Revision B's
DEF and GDS equal the released checksums, which make checked before ECO 2.

.. list-table:: Final layouts of the fresh clone (SHA-256, first 16 digits)
   :header-rows: 1

   * - Layout
     - Final DEF
     - As before
   * - Release 1.0
     - c96e4369495e711f
     - release 1.4
   * - ECO 1
     - 8fa4fa1c2d69abd3
     - release 1.4
   * - 1.2 GHz grade
     - 1d63f7fe1991427a
     - release 1.4
   * - Revision B
     - af70918a456920ef (GDS 55f13293c6de05ef)
     - ``revb/released.sha256``
   * - ECO 2
     - c76968cab5f81aa4
     - release 1.4
   * - Revision C
     - 1b4254af4124534d (GDS 0a8f7c73af25301e)
     - run c06

3 Checks and sign-off
=====================

The lock check passed before the jobs began (``LOCK PASS``), and the
``lock`` check of every configuration passed within its run, release 1.0's
and ECO 1's among them. Each whole sign-off passed:

.. list-table:: Sign-off runs of release 1.4.1
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup, hold
     - Drop, power
   * - s27
     - release 1.0 (``laredo_nlc.toml``)
     - SIGNOFF PASS, 29 checks
     - +43.9 ps, +11.3 ps
     - 0.92%, 48.7 mW
   * - s28
     - ECO 1
     - SIGNOFF PASS, 31 checks
     - +43.9 ps, +11.3 ps
     - 0.92%, 48.7 mW
   * - g11
     - 1.2 GHz grade
     - SIGNOFF PASS, 30 checks
     - +35.5 ps, +10.6 ps
     - 0.97%, 55.3 mW
   * - b06
     - revision B
     - SIGNOFF PASS, 30 checks
     - +29.1 ps, +11.9 ps
     - 0.85%, 48.7 mW
   * - e07
     - ECO 2
     - SIGNOFF PASS, 31 checks
     - +29.1 ps, +11.9 ps
     - 0.85%, 48.7 mW
   * - c07
     - revision C
     - SIGNOFF PASS, 30 checks, goal ``cell_power_mw`` 15.138 mW
     - +23.0 ps, +4.1 ps
     - 1.20%, 45.3 mW
   * - c08
     - revision C, ``--release``
     - SIGNOFF PASS, 30 checks, 16 min 17 s
     - +23.0 ps, +4.1 ps
     - 1.20%, 45.3 mW

Release 1.0's and ECO 1's runs count one check more than in release 1.4,
whose clone lay without the locked limits beside it, so that their lock
check was not applicable there. Every record check passed against
``runs/signoff.csv``.

The own checks passed 29 of 29 on the part's final layout, 33 of 33 on the
grade's, 33 of 33 on revision B's, 33 of 33 on ECO 2's and 43 of 43 on
revision C's. Revision C's Liberty check found no arc over the limit among
8,184, every one matched in both modes at all three corners, and its port
check found no input port's net on two pins of a cell. Its pin comparison
with the part's LEF passed (347 pins, 369 shapes).

The corner power passed on the four layouts, each TT total within 0.4% of
its sign-off, and each failure test refused the raised figures. Leakage at
SS is given below.

.. list-table:: Corner power at SS
   :header-rows: 1

   * - Layout
     - Leakage
     - Total
   * - Part (ECO 1)
     - 0.1366 mW
     - 45.228 mW
   * - Grade
     - 0.2181 mW
     - 51.600 mW
   * - ECO 2
     - 0.1333 mW
     - 45.234 mW
   * - Revision C
     - 0.1059 mW
     - 42.439 mW

4 Hand-off
==========

``make revc-handoff HANDOFF_RUN="c07 (revision C, release 1.4.1)"`` in the
clean tree of 9a92d8d wrote the 17 views, ``spare_cells.tsv`` and the
manifest into ``build/revc/views/handoff`` and exited 0. Both checks pass,
and every spare cell of the table reads free (329 cells, none in use). The
manifest's lines:

::

    Grade          1.0625 GHz part revision C, clk 941 ps
    Run            c07 (revision C, release 1.4.1), written 2026-12-21 18:20 UTC by make revc-handoff
    Commit         9a92d8dc529707e33aa06f337e2162cd7cb7a931 (9a92d8d)
    Tree           clean
    Liberty check  liberty_check: PASS, 0 arcs over the limit
    LEF check      check_lef: PASS
    laredo_nlc.gds             make revc-gds       flow/stream_gds.py                0a8f7c73af25301e
    laredo_nlc.lef             make revc-views     flow/abstract.tcl                 0eb862e3d5540903

5 Not run
=========

The hand-offs of the part, the grade, revision B and ECO 2 were not rebuilt
in this run, since their layouts are release 1.4's. The corner power was not
run on revision B, whose layout ECO 2 holds apart from its metal change.
