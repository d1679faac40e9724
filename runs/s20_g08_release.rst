.. ---------------------------------------------------------------------------
.. s20_g08_release.rst : release 1.2.1 from a clean checkout
.. ---------------------------------------------------------------------------

==============================================
Runs s20 to s22 and g07, g08: release 1.2.1
==============================================

1 Runs
======

The runs used a fresh clone of commit 498fe1b with an empty build folder,
with the locked limits beside it so that the lock check compared them, and
an empty HOME. ``make signoff`` rebuilt release 1.0's layout, proved ECO 1's
RTL patch, built ECO 1 on that layout and built the 1.2 GHz grade, ran the
clock reports and the own checks on both final layouts, the whole sign-off
of each configuration, and the corner power of both final layouts. Its first
ten minutes ran beside CI on another clone.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Result
   * - s20, s21, g07
     - ``make signoff`` (defaults: 6 threads, 8 sign-off jobs)
     - 80 min 37 s
     - exit 0; own checks 29 of 29 on the part, 33 of 33 on the grade
   * - s20
     - its ``signoff run signoff/laredo_nlc.toml`` (release 1.0)
     - not timed alone; ended 00:50 UTC
     - SIGNOFF PASS, 29 passed, record 19 of 19
   * - s21
     - its ``signoff run signoff/laredo_nlc_eco1.toml`` (ECO 1)
     - 10 min 0 s, between the report times
     - SIGNOFF PASS, 31 passed, record 19 of 19
   * - g07
     - its ``signoff run signoff/laredo_nlc_1200.toml`` (the grade)
     - 9 min 26 s, between the report times
     - SIGNOFF PASS, 30 passed, record 19 of 19
   * - s22
     - ``signoff run signoff/laredo_nlc_eco1.toml --release -j 10``
     - 7 min 39 s
     - SIGNOFF PASS, 31 passed
   * - g08
     - ``signoff run signoff/laredo_nlc_1200.toml --release -j 10``
     - 7 min 51 s
     - SIGNOFF PASS, 30 passed

The own checks on each final layout include the reset sweep on its final
netlist (``resets-netlist``, RESETS PASS on ECO 1's at 941 ps and on the
grade's at 833 ps), its failure test, the reset edge guard's failure test,
and on the grade the core reset evidence of run record t01. The corner power
of both layouts passed against these runs, TT within 1%.

CI (``.ci/run`` on a fresh clone of 498fe1b, empty HOME) passed 30 of 30
steps in 10 min 13 s.

2 Rebuilt layouts and figures
=============================

The three final DEFs equal release 1.2's:

.. list-table:: Final DEFs, SHA-256 (first 16)
   :header-rows: 1

   * - Layout
     - Release run
     - Earlier runs
   * - release 1.0 (``build/flow``)
     - c96e4369495e711f
     - r07, s08, s11, s15
   * - ECO 1 (``build/eco1``)
     - 8fa4fa1c2d69abd3
     - e01, s12, s16
   * - 1.2 GHz grade (``build/g1200``)
     - 1d63f7fe1991427a
     - g01, g03, g04

Every sign-off figure equals runs s18, s19 and g06 of run record t01 and the
README: setup +43.9 ps and hold +11.3 ps for both of the part's layouts at
48.7 mW with 0.92% drop, setup +35.5 ps and hold +10.6 ps for the grade at
55.3 mW with 0.97% drop; coverage 100% of lines and branches and mutants 29
of 30 and 20 of 20 in all three, the grade's at 833 ps.

3 Hand-off
==========

``make handoff HANDOFF_RUN="s22 (ECO 1, release 1.2.1)"`` and
``make g1200-handoff HANDOFF_RUN="g08 (1.2 GHz grade, release 1.2.1)"`` each
wrote 17 files and the manifest from a clean tree, and both Liberty checks
(0 of 8,184 arcs over) and both LEF checks passed. The manifests name the
release, the run and the commit:

::

    Grade          1.2 GHz grade, clk 833 ps
    Run            g08 (1.2 GHz grade, release 1.2.1), written 2026-12-21 01:17 UTC by make g1200-handoff
    Commit         498fe1ba91a35d79eaf5dcaac4ee802bdc67e79f (498fe1b)
    Tree           clean

For the comparison with release 1.2, both hand-off folders were built
again from a worktree of commit a380c8f on copies of this machine's final
layouts, which have the same DEFs (``HANDOFF_RUN="release 1.2
reference"``). Against them, 16 of the 17 views in each folder are byte for
byte equal: the LEF (0eb862e3d5540903 in both grades), the timing and LVS
netlists, the SPEF, the four SDC files and the six Liberty models, and both
check reports. The GDS files differ, 1,308 bytes in the part's and 1,386 in
the grade's. A record-by-record comparison finds them only in the dates of
the library's begin record and of 217 and 230 cell begin records (BGNLIB,
BGNSTR), which each stream writes at its own time; KLayout's layout
comparison finds their cells and geometry equal. The manifests differ by the run, the commit, the dates and
the GDS checksum.

4 Verdict
=========

Release 1.2.1 is commit 498fe1b. Both grades are signed off: the
1.0625 GHz part, release 1.0's layout with ECO 1 (s21, and s22 with
``--release``), and the 1.2 GHz grade (g07, and g08 with ``--release``).
Release 1.0's own configuration passed too (s20). Nothing is open in the
pending file.
