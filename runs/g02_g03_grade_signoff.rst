.. ---------------------------------------------------------------------------
.. g02_g03_grade_signoff.rst : sign-off of the 1.2 GHz grade
.. ---------------------------------------------------------------------------

==============================================
Runs g02 and g03: sign-off of the 1.2 GHz grade
==============================================

1 Constraints of both grades
============================

Before the grade was built, the mode files were split so that one shared
file serves both grades (commit 443a54b). Each mode file now sets the
functional core period of its grade, and the crossing bound is that period
in both modes. The part's resolved SDC of each mode was written by the timer
from ECO 1's layout, as the hand-off writes it, before and after the change:

::

    func identical
    shift identical

Release 1.0's flow, rebuilt from synthesis after the change and after the
synthesis script took its grade settings, gave the same final DEF
(c96e4369495e711f). ECO 1's sign-off configuration was run whole again on
this machine (run s14, ``--out build/signoff/laredo_nlc_eco1``): SIGNOFF
PASS, 30 checks, record 19 of 19, so every recorded figure of run e01 came
back.

2 First sign-off, run g02
=========================

``signoff run signoff/laredo_nlc_1200.toml`` on the grade's final layout
(DEF 1d63f7fe1991427a, commit e8c7da3) ended in SIGNOFF FAIL. Timing,
layout, power and drop passed. Setup is +35.5 ps and hold +10.6 ps. The
record check failed because the grade had no recorded figures yet. The
others failed on one bench run:

::

    FAIL  bench        13 of 14 items passed
            fail run/test=core_reset: BENCH FAIL, after: ERROR 40109000 ps,
            case line 2015, clk cycle 48150: out_valid high while rst_n is low
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      18 of 20 items passed

The same RTL passes this test at 941 ps (runs e01 and s13), so the cause lies
in the period. A probe copy of the bench printed the reset assertions and the
falling ``clk`` edges:

::

    PROBE at 40091000 rtick_ps 40091370 assert_at 40108950 (mod 833: 0)
    PROBE rst_n fell at 40109000
    PROBE negedge clk at 40109000 rst_n 0 out_valid 1

The bench moves each ``rst_n`` assertion off the rising edges of ``clk`` and
``reg_clk`` (``off_edges``), but not off the falling ``clk`` edges, where it
checks that ``out_valid`` is low while ``rst_n`` is low. At 833 ps two
assertions of the core reset sweep fall exactly on a falling edge, and the
bench reads ``out_valid`` in that time step, before the asynchronous reset of
the core synchroniser has forced it low. The design forces ``out_valid`` low
in the same time step in RTL, so no design change can pass this check.

.. list-table:: ``test=core_reset`` on release 1.1's RTL
   :header-rows: 1

   * - Bench
     - 832 ps
     - 833 ps
     - 834 ps
     - 941 ps
   * - as released
     - pass
     - 2 errors
     - pass
     - pass
   * - assertions also kept off the falling ``clk`` edges
     -
     - pass
     -
     - pass

The testbench is locked, so the four checks stand open in the pending file
with this cause. ``make g1200-core-reset-race`` repeats the evidence on every
build: the released bench must fail only on this message, and a build copy
with the one added condition must pass. Its failure test runs the released
bench in the copy's place and sees the check refuse it. The coverage and
mutant figures of this RTL come from ECO 1's sign-off at 941 ps (lines and
branches 100%, mutants 29 of 30 and 20 of 20); they were not measured at
833 ps.

3 Recorded sign-off, run g03
============================

With the pending rows in place, the same layout was signed off with
``--record`` (commit e4f71a8, 7 min 20 s on 10 jobs):

::

    SIGNOFF OPEN laredo_nlc_1200 (not signed off): 24 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table:: Sign-off figures of both grades
   :header-rows: 1

   * - Figure
     - Part (run s14, as e01)
     - Grade (run g03)
   * - Period
     - 941 ps
     - 833 ps
   * - Setup slack, worst mode and corner
     - +43.9 ps
     - +35.5 ps
   * - Hold slack, worst mode and corner
     - +11.3 ps
     - +10.6 ps
   * - Synthesized cells
     - 24,707
     - 24,910
   * - Cell area, final
     - 4,120.0 um2
     - 4,155.7 um2
   * - Wire length
     - 153,610 um
     - 152,935 um
   * - Power at TT
     - 48.7 mW
     - 55.3 mW
   * - Leakage at TT
     - 0.016 mW
     - 0.029 mW
   * - Drop, VDD and VSS
     - 0.88% and 0.92%
     - 0.97% and 0.91%
   * - ``clk`` arrival and skew at SS (sign-off's figures)
     - 172.6 ps, 17.1 ps
     - 169.0 ps, 13.6 ps

The project's own checks on the grade's final layout
(``make g1200-own-checks``) passed 27 of 28 before the core reset check was
added to the list. The one that failed is the table window check, whose 8
failing runs of 80 are all ``test=core_reset`` with the same two errors:

::

    window-checks      FAIL     window-checks: 80 bench runs from random start values, 8 failed, 0 with a window assertion
    grade-layout-proof PASS     Verdict: EQUIVALENT (exit 0) ...
    lef-pin-compare    PASS     compare_lef_pins: PASS 347 pins, 369 shapes
    liberty-check      PASS     liberty_check: PASS

4 Power at the corners
======================

``make power-corners`` reads each grade's final DEF and SPEF at SS, TT and
FF with the activity of its sign-off run. Its TT total lies 0.36% (part) and
0.34% (grade) above the sign-off's, from the flow's SPEF, and its leakage
equals the sign-off's.

.. list-table:: Workload power, mW
   :header-rows: 1

   * - Corner
     - Part, leakage
     - Part, total
     - Grade, leakage
     - Grade, total
   * - SS
     - 0.137
     - 45.2
     - 0.218
     - 51.6
   * - TT
     - 0.016
     - 48.9
     - 0.029
     - 55.5
   * - FF
     - 0.010
     - 54.4
     - 0.018
     - 61.9

The register files count 3.0 mW (part) and 3.4 mW (grade) each at every
corner. Leakage at SS is 8.3 (part) and 7.4 (grade) times that at TT. The
grade's SLVT cells raise leakage by 80% at TT and 60% at SS, which stays
below 0.5% of the total power.
