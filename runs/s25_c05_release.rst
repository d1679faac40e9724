.. ---------------------------------------------------------------------------
.. s25_c05_release.rst : release 1.4 from a fresh clone
.. ---------------------------------------------------------------------------

==========================================================
Runs s25 to c05: release 1.4 built and signed off afresh
==========================================================

1 The run
=========

Release 1.4 is commit a54ac67. A fresh clone of it, with an empty build
folder and an empty HOME, ran ``make signoff``, which built the six layouts
from the RTL in 20 minutes (11:24 to 11:44 UTC) and began the own checks of
the part's final layout. To save time, ``make signoff`` was stopped
there, at 11:47, and its remaining steps were run in the same clone side by
side, each as its own make command of the same targets: the own checks of
the five final layouts (``make own-checks`` with no setting, ``GRADE=1200``,
``REVISION=B``, ``REVISION=B LAYOUT=eco2`` and ``REVISION=C``), and
``make signoff-run``, which signs off the six configurations one at a time
(11:47 to 13:18 UTC), followed by the corner power of the part and the
grade (to 13:36). Only one whole sign-off ran at a time: run c05 began
when c04 had ended, beside the corner power. ``signoff run signoff/laredo_nlc_revc.toml
--release`` (run c05) ran on the same build after ``make signoff-run``.
The commits after a54ac67 change the documents, the run records and
``signoff/pending`` only.

The clone lay in a folder without the locked limits beside it, so the lock
check of the first two sign-off runs (s25, s26) was not applicable. A copy
was linked beside the clone from then on, and the later runs compared it.
``signoff run --only lock`` on ``laredo_nlc.toml`` and
``laredo_nlc_eco1.toml`` then passed in folders of their own, so every
configuration's limits were compared with the lock.

2 Layouts
=========

Every final DEF equals the one of the runs before the release, and
revision B's DEF and GDS equal the released checksums, which make checked
before ECO 2:

.. list-table:: Final layouts of the fresh clone (SHA-256, first 16 digits)
   :header-rows: 1

   * - Layout
     - Final DEF
     - As before
   * - Release 1.0
     - c96e4369495e711f
     - release 1.3
   * - ECO 1
     - 8fa4fa1c2d69abd3
     - release 1.3
   * - 1.2 GHz grade
     - 1d63f7fe1991427a
     - release 1.3
   * - Revision B
     - af70918a456920ef (GDS 55f13293c6de05ef)
     - ``revb/released.sha256``
   * - ECO 2
     - c76968cab5f81aa4
     - release 1.3
   * - Revision C
     - edb5af66cb561bb6 (GDS 096d9daf521d26c9)
     - run c03

3 Checks and sign-off
=====================

Each whole sign-off passed, one at a time from 11:47 to 13:18 UTC:

.. list-table:: Sign-off runs of release 1.4
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup, hold
     - Drop, power
   * - s25
     - release 1.0 (``laredo_nlc.toml``)
     - SIGNOFF PASS, 28 checks
     - +43.9 ps, +11.3 ps
     - 0.92%, 48.7 mW
   * - s26
     - ECO 1
     - SIGNOFF PASS, 30 checks
     - +43.9 ps, +11.3 ps
     - 0.92%, 48.7 mW
   * - g10
     - 1.2 GHz grade
     - SIGNOFF PASS, 30 checks
     - +35.5 ps, +10.6 ps
     - 0.97%, 55.3 mW
   * - b05
     - revision B
     - SIGNOFF PASS, 30 checks
     - +29.1 ps, +11.9 ps
     - 0.85%, 48.7 mW
   * - e06
     - ECO 2
     - SIGNOFF PASS, 31 checks
     - +29.1 ps, +11.9 ps
     - 0.85%, 48.7 mW
   * - c04
     - revision C
     - SIGNOFF PASS, 30 checks, goal ``cell_power_mw`` 15.087 mW
     - +26.1 ps, +4.8 ps
     - 0.75%, 45.2 mW
   * - c05
     - revision C, ``--release``
     - SIGNOFF PASS, 30 checks, 17 min 5 s
     - +26.1 ps, +4.8 ps
     - 0.75%, 45.2 mW

Every record check passed against ``runs/signoff.csv``. ECO 2's frozen
check found no change on the base layers, the placement, the ports, the
pins and their order, the outline, the clock tree and M5 to M7 with V4 to
V7, and its two faults were caught. Revision C's eight faults were caught.

The own checks passed 29 of 29 on the part's final layout (ECO 1's), 33 of
33 on the grade's, 33 of 33 on revision B's, 33 of 33 on ECO 2's, ECO 2's
own equivalence proof among them, and 40 of 41 on revision C's. The one
miss is revision C's Liberty check, whose report equals run c03's byte for
byte: 88 of 8,184 arcs over the limit on 12 register-port inputs, with the
models pessimistic (run record c03, ``signoff/pending``). Revision C's pin
comparison with the part's LEF, which could not run in the working tree of
run c03, passed here (347 pins, 369 shapes).

The corner power passed on the part and the grade, each TT total within
0.36% of its sign-off, and its failure test refused the raised figures on
both. ``make eco2-power-corners``, run in the same clone on run e06's
activity, gave ECO 2's leakage at SS as 0.133 mW (TT total within 0.36% of
the sign-off), against revision C's 0.105 mW (run c03).

4 Hand-off
==========

``make revc-handoff HANDOFF_RUN="c04 (revision C, release 1.4)"`` in the
clean tree of a54ac67 wrote the 17 views, ``spare_cells.tsv`` and the
manifest into ``build/revc/views/handoff``, and exited 2 on the Liberty
check, after writing the whole folder. The LEF check passed. Every spare
gate and flip-flop of the table reads free (263 rows), and the clusters'
tie-high cells read open, as in revision B's. The manifest's lines:

::

    Grade          1.0625 GHz part revision C, clk 941 ps
    Run            c04 (revision C, release 1.4), written 2026-12-21 12:39 UTC by make revc-handoff
    Commit         a54ac67c955be02fa76b55e58cae5fb815b9e0c3 (a54ac67)
    Liberty check  liberty_check: FAIL, 88 arcs over the limit
    LEF check      check_lef: PASS
    laredo_nlc.gds             make revc-gds       flow/stream_gds.py                096d9daf521d26c9
    laredo_nlc.lef             make revc-views     flow/abstract.tcl                 0eb862e3d5540903

5 Not run
=========

The corner power was not run on revision B or ECO 2, and the hand-offs of
the part, the grade, revision B and ECO 2 were not rebuilt in this run
(their layouts and views are release 1.3's).
