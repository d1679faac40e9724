.. ---------------------------------------------------------------------------
.. s15_g05_release.rst : release 1.2 from a clean checkout
.. ---------------------------------------------------------------------------

==============================================
Runs s15 to s17 and g04, g05: release 1.2
==============================================

1 Runs
======

The runs used a fresh clone of commit a380c8f with an empty build folder,
with the locked limits beside it so that the lock check compared them.
``make signoff`` rebuilt release 1.0's layout, proved ECO 1's RTL patch,
built ECO 1 on that layout and built the 1.2 GHz grade, ran the clock
reports and the own checks on both final layouts, the whole sign-off of
each configuration, and the corner power of both final layouts.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Result
   * - s15, s16, g04
     - ``make signoff`` (defaults: 6 threads, 8 sign-off jobs)
     - 69 min 43 s
     - exit 2; own checks 26 of 26 on the part, 29 of 30 on the grade
   * - s15
     - its ``signoff run signoff/laredo_nlc.toml`` (release 1.0)
     - about 8 min
     - SIGNOFF PASS, 29 passed, record 19 of 19
   * - s16
     - its ``signoff run signoff/laredo_nlc_eco1.toml`` (ECO 1)
     - about 8 min
     - SIGNOFF PASS, 30 passed, record 19 of 19
   * - g04
     - its ``signoff run signoff/laredo_nlc_1200.toml`` (the grade)
     - about 7 min
     - SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim
   * - g05
     - ``signoff run signoff/laredo_nlc_1200.toml --release -j 10``
     - 7 min 53 s
     - SIGNOFF FAIL, 25 passed; failed: bench, coverage, mutants, gatesim (the open rows, which a release run does not allow)
   * - s17
     - ``signoff run signoff/laredo_nlc_eco1.toml --release -j 10``
     - 7 min 41 s
     - SIGNOFF PASS, 30 passed

``make signoff`` exits with an error because the grade's table window check
fails, as listed in the pending file: 8 of its 80 runs are ``test=core_reset``
with the released bench's two errors at 833 ps. Every other check of both
final layouts passed, the grade's ``core-reset-race`` and its failure test
among them.

2 Rebuilt layouts
=================

The three final DEFs of the clean checkout equal those of the runs before:

.. list-table:: Final DEFs, SHA-256 (first 16)
   :header-rows: 1

   * - Layout
     - Release run
     - Earlier run
   * - release 1.0 (``build/flow``)
     - c96e4369495e711f
     - r07, s08, s11
   * - ECO 1 (``build/eco1``)
     - 8fa4fa1c2d69abd3
     - e01, s12
   * - 1.2 GHz grade (``build/g1200``)
     - 1d63f7fe1991427a
     - g01, g03

Every sign-off figure of s15 and s16 equals run s11 and s12, and g04 equals
g03: setup +43.9 ps and hold +11.3 ps for both of the part's layouts at
48.7 mW, setup +35.5 ps and hold +10.6 ps for the grade at 55.3 mW. The
corner power of both final layouts passed again against these runs.

3 Hand-off
==========

``make handoff HANDOFF_RUN="s17 (ECO 1, release 1.2)"`` and
``make g1200-handoff HANDOFF_RUN="g05 (1.2 GHz grade, release 1.2)"`` each
wrote 17 files and the manifest, 18 in all, from a clean tree. Run record
s11 to s13 counted the manifest among its 18 files; the folder is the same.
Both Liberty checks (0 of 8,184 arcs over) and both LEF checks passed. The
manifests name their grade and run:

::

    Grade          1.2 GHz grade, clk 833 ps
    Run            g05 (1.2 GHz grade, release 1.2), written 2026-12-20 22:27 UTC by make g1200-handoff
    Commit         a380c8f8d7e6d451f51321e107f2eadd48d72ed6 (a380c8f)
    Tree           clean
    Liberty check  liberty_check: PASS, 0 arcs over the limit
    LEF check      check_lef: PASS

The grade's LEF abstract is byte for byte the part's (SHA-256
0eb862e3d5540903 in both folders), and ``make g1200-lef-pin-compare`` in the
own checks found its pins equal. The GDS files differ from earlier builds by their time stamps
only, since the DEFs are equal.

4 Verdict
=========

Release 1.2 is commit a380c8f. The 1.0625 GHz part, release 1.0's layout
with ECO 1, is signed off again (s16, s17). The 1.2 GHz grade is not signed
off: its sign-off stands open on the released bench's core reset race at
833 ps (run record g02), and every other check of it passed.
