.. ---------------------------------------------------------------------------
.. s11_s13_release.rst : release 1.1 from a clean checkout
.. ---------------------------------------------------------------------------

==============================================
Runs s11 to s13: release 1.1
==============================================

1 Runs
======

The runs used a fresh clone of commit c7c274a with an empty build folder,
with the locked limits beside it so that the lock check compared them.
``make signoff`` rebuilt release 1.0's layout, proved ECO 1's RTL patch,
built ECO 1 on that layout, ran the clock report and the 26 own checks on
the final layout, and then the whole sign-off of each configuration.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Result
   * - s11, s12
     - ``make signoff`` (defaults: 6 threads, 8 sign-off jobs)
     - 50 min 47 s
     - exit 0; own checks 26 of 26
   * - s11
     - its ``signoff run signoff/laredo_nlc.toml`` (release 1.0)
     - about 12 min
     - SIGNOFF PASS, 29 passed, record 19 of 19
   * - s12
     - its ``signoff run signoff/laredo_nlc_eco1.toml`` (ECO 1)
     - about 12 min
     - SIGNOFF PASS, 30 passed, record 19 of 19
   * - s13
     - ``signoff run signoff/laredo_nlc_eco1.toml --release -j 10``
     - 9 min 42 s
     - SIGNOFF PASS, 30 passed

2 Results
=========

.. code-block:: text

    s11  PASS  lock         2 of 2 items passed, 0 s
    s11  PASS  record       19 of 19 items passed, 0 s
    s11  SIGNOFF PASS laredo_nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    s12  PASS  frozen       7 of 7 items passed, 138 s
    s12  PASS  goals        6 of 6 items passed, 0 s
    s12  PASS  record       19 of 19 items passed, 0 s
    s12  SIGNOFF PASS laredo_nlc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own  0 of 26 checks failed or could not run
    s13  SIGNOFF PASS laredo_nlc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=24707 die_area_um2=11902 power_mw=48.709 setup_slack_ns=0.043875 hold_slack_ns=0.011262

The release run judged coverage and mutants by the design's own bench alone,
on the patched RTL copy: lines and branches 100%, mutants 96.7% (29 of 30)
and 100% (20 of 20).

3 Against runs r07, e01 and s08
===============================

Release 1.0's final DEF came out identical to that of runs r07 and s08
(SHA-256 ``c96e4369495e711f``), and ECO 1's to that of run e01
(``8fa4fa1c2d69abd3``). Every sign-off figure of s11 equals s08's, and every
figure of s12 and s13 equals e01's, the simulation's own wall time aside, so
both record checks passed. The own
checks gave the figures of the README's targets table, the Liberty check
included (0 of 8,184 arcs over, largest difference 1.50 ps).

The hand-off folder built in the clone (``make handoff HANDOFF_RUN="s13 (ECO
1, release 1.1)"``, tree clean, 23 s) holds the 18 files and the manifest,
with both checks passing. Against release 1.0's folder, the LEF, the two
mode SDC files and ``shift_resolved.sdc`` are unchanged. The netlists, SPEF,
GDS and models follow the edit. ``func_resolved.sdc`` names another register
for the mean clock arrival, because the re-extracted parasitics moved the
arrivals by a fraction of a picosecond.

4 Open
======

* The manifest of this folder gives ``make gds`` and ``make final`` as the
  targets of the GDS and the SPEF, which are those of release 1.0's layout.
  Both come from ``make eco1``. The labels were corrected in the next commit;
  the files and checksums are as listed.
* The lock check's item that a configuration includes the locked limits
  applies only to a configuration named after the locked file. It ran for
  ``signoff/laredo_nlc.toml`` and not for ``signoff/laredo_nlc_eco1.toml``,
  which includes the same file on its first line.
* The repository keeps no tags, so none was added.
