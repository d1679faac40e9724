.. ---------------------------------------------------------------------------
.. s23_e04_release.rst : release 1.3 from a fresh clone
.. ---------------------------------------------------------------------------

==========================================================
Runs s23 to e04: release 1.3 built and signed off afresh
==========================================================

1 The run
=========

Release 1.3 is commit 0dab17a. A fresh clone of it, with an empty build
folder and an empty HOME, ran ``make signoff``, which built the five
layouts from the RTL, ran the own checks on the four final layouts and the
whole sign-off of the five configurations, one at a time. ``signoff run
signoff/laredo_nlc_revb.toml --release`` (run b04) and ``signoff run
signoff/laredo_nlc_eco2.toml --release`` (run e04) ran on the same build
while ``make signoff`` was in its own checks, each into a folder of its
own. The commits after 0dab17a change the CI wiring of the function checks
(adcad25), ``tools/README.rst`` and the documents only.

2 Layouts
=========

Every final DEF equals the one of the runs before the release, and revision
B's DEF and GDS equal the released checksums, which make checked before ECO
2:

.. list-table:: Final layouts of the fresh clone (SHA-256, first 16 digits)
   :header-rows: 1

   * - Layout
     - Final DEF
     - As before
   * - Release 1.0
     - c96e4369495e711f
     - release 1.2.1
   * - ECO 1
     - 8fa4fa1c2d69abd3
     - release 1.2.1
   * - 1.2 GHz grade
     - 1d63f7fe1991427a
     - release 1.2.1
   * - Revision B
     - af70918a456920ef (GDS 55f13293c6de05ef)
     - ``revb/released.sha256``, run b02
   * - ECO 2
     - c76968cab5f81aa4
     - run e02

3 Checks and sign-off
=====================

``make signoff`` took 2 h 27 min (04:25 to 06:52 UTC, beside a CI run for
its first 17 minutes) and exited 2, on the one own check that is a listed
miss. Each whole sign-off passed:

.. list-table:: Sign-off runs of release 1.3
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup, hold
     - Drop, power
   * - s23
     - release 1.0 (``laredo_nlc.toml``)
     - SIGNOFF PASS, 29 checks
     - +43.9 ps, +11.3 ps
     - 0.92%, 48.7 mW
   * - s24
     - ECO 1
     - SIGNOFF PASS, 31 checks
     - +43.9 ps, +11.3 ps
     - 0.92%, 48.7 mW
   * - g09
     - 1.2 GHz grade
     - SIGNOFF PASS, 30 checks
     - +35.5 ps, +10.6 ps
     - 0.97%, 55.3 mW
   * - b03
     - revision B
     - SIGNOFF PASS, 30 checks
     - +29.1 ps, +11.9 ps
     - 0.85%, 48.7 mW
   * - e03
     - ECO 2
     - SIGNOFF PASS, 31 checks
     - +29.1 ps, +11.9 ps
     - 0.85%, 48.7 mW
   * - b04
     - revision B, ``--release``
     - SIGNOFF PASS, 30 checks, 9 min 30 s
     - +29.1 ps, +11.9 ps
     - 0.85%, 48.7 mW
   * - e04
     - ECO 2, ``--release``
     - SIGNOFF PASS, 31 checks, 10 min 49 s
     - +29.1 ps, +11.9 ps
     - 0.85%, 48.7 mW

Every record check passed against ``runs/signoff.csv``, which b02 and e02
had written for the two new levels. ECO 2's frozen check found no change on
the base layers, the placement, the pins, the outline, the clock tree and
M5 to M7 with V4 to V7, and 48 nets rerouted; its two faults were caught.

The own checks passed 29 of 29 on the part's final layout (ECO 1's), 33 of
33 on the grade's, 33 of 33 on revision B's and 31 of 32 on ECO 2's. The
one miss is ``eco2-layout-proof``: the project's equivalence checker gives
no verdict (exit 2) on ECO 2's netlist, as in run e02; it stands in
``signoff/pending``. The corner power passed on the part and the grade, and
its failure test refused the raised figures on both.

4 Hand-off
==========

``make revb-handoff`` (run "b03 (revision B, release 1.3)") and ``make
eco2-handoff`` (run "e03 (ECO 2 of revision B, release 1.3)") in the clean
tree of 0dab17a each wrote the 17 views, ``spare_cells.tsv`` and the
manifest, with the Liberty check (8,184 arcs, none over) and the LEF check
passing. All 18 files of each equal those written from the working tree
before the release, byte for byte. ECO 2's spare table marks 22 spare cells
as used, 20 gates and the two flops.

5 Not run
=========

The corner power was not run on revision B or ECO 2, and the hand-offs of
the part and the grade were not rebuilt in this run (their layouts and
views are release 1.2.1's).
