.. ---------------------------------------------------------------------------
.. b01_b02_revb.rst : revision B, spare insertion and closure
.. ---------------------------------------------------------------------------

=============================================================
Runs b01 and b02: revision B with spare cells, and its closure
=============================================================

1 The build
===========

Revision B is release 1.1's RTL with ``revb/revision.patch`` (the version
field read from eight tie-cell bit cells, 0x03), laid out with the part's
floorplan, pins, clock, grid and flow settings (``make revb-gds``, four
pinned threads). ``flow/spares.tcl`` runs between global placement and scan
stitching. It finds the rows, the macros with their halos and channels, and
the cells of the register bank and port, the asperity detectors and the
adaptation control by query, and puts the clusters on a grid over the rows,
denser over that control logic:

::

    spares: 483 cells on paths with less than 50 ps at global placement
    spares: 26 clusters (2 at the register port), 314 cells, 41.3 um2
    spares: 16 revision bit cells, 0.7 um2
    spares: 42.0 um2 in all, 0.37 points of the core, limit 90 um2; 25205 logic cells before
    utilisation: PASS start 54.40% (target 53%), final 60.01%

The final layout, with the spare cells marked (``make revb-spare-picture``):

.. image:: b01_revb_final.png

The spare flip-flops took their place in the chains by location: chains 0
to 7 hold 608 or 609 flip-flops (602 or 603 in the part) and chain 8 holds
161, the two ``reg_clk`` spares among them. The 16 bit cells stand in
abutting pairs next to the gates that read them. All 276 spare gates, tie
cells and bit cells kept their masters and dont_touch through repair and
routing (``make revb-spare-cells``).

2 Where the spares cost slack
=============================

A first grid put a cluster inside reader B's baseline step logic, which
then held the worst final path (+23.4 ps). The stage now keeps each cluster
3 um clear of the cells on paths with less than 50 ps of slack at global
placement. At placement the spares then cost nothing (12.4 ps with them,
12.3 without). At global route they cost about 8 ps against a build without
them (17.8 against 25.7 ps), which is within the spread between builds;
tighter bounds of 80 and 100 ps left 3 and 6 router markers after the ECO
stage and were not kept. The worst final paths are the part's path
classes, reader A's coefficient step and the asymmetry product.

The table compares revision B with the part's release 1.0 layout at each
stage (worst setup at SS and hold at FF, in ps, from the flow's reports).

.. list-table:: Revision B against the part
   :header-rows: 1

   * - Stage
     - Revision B
     - Part
   * - Placement, ideal clocks
     - +12.4 / -13.4
     - -26.4 / -13.7
   * - After the tree and repair
     - +26.9 / +15.0
     - +34.6 / +15.0
   * - Global route, first routes
     - +17.8 / -2.7
     - +26.7 / -0.5
   * - Global route, after repair
     - +17.7 / +10.1
     - +26.7 / +10.6
   * - Final
     - +22.0 / +11.3
     - +33.8 / +11.3

Global route ended with no overflow (1,242 short edges after the first
routes). The router left no marker and no antenna violation.

3 Repeatability
===============

Revision B's final DEF and GDS are ECO 2's fixed base, so the thread count
is pinned and the GDS is written with zero dates. A rebuild from RTL in a
scratch folder repeated the synthesis, the spare table, the chains and the
final DEF, netlist and GDS byte for byte. ``revb/released.sha256`` holds
af70918a456920ef (DEF) and 55f13293c6de05ef (GDS).

That check stopped a real fault once. The first run of ``make
eco2-own-checks`` gave ECO 2's RTL copy to the rule that synthesizes
revision B, so make rebuilt revision B from ECO 2's RTL. The base check
then refused it, and every check of ECO 2's layout stopped with::

    eco2: revision B's rebuilt layout is not the released base, so the metal-only ECO stops here

The synthesis rule now keeps the RTL of its own level (``flow/flow.mk``), and
revision B rebuilt from a deleted synthesis folder gave af70918a456920ef and
55f13293c6de05ef again. Whole sign-off run b01 had read the layout while it
was being rebuilt, so its figures were discarded and run b02 was made on the
restored one.

4 Sign-off
==========

Run b01 (``signoff run signoff/laredo_nlc_revb.toml -j 10 --record``,
commit 1c23293) passed 28 checks and failed ``faults``: the fault of ECO 1
and the grade caught the planted bug, but the run is named
``run/test=core_reset,cases=cases`` in this configuration, because the
bench reads revision B's cases from ``+cases``::

    fail out_valid_clocked_reset: no item of bench:run/test=core_reset went from pass to fail
      (fail run/test=core_reset,cases=cases: BENCH FAIL, after: ERROR 884000 ps, ...)

The entry now names that run. Run b02 is in section 5.

5 Results
=========

Run b02 (the same command on the restored layout, commit 948d653 with
the fault's run name) gave ``SIGNOFF PASS laredo_nlc_revb: 29 passed`` and
wrote its figures to ``runs/signoff.csv``. The own checks of the part ran
on revision B's layout (``make revb-own-checks``, 33 of 33, among them the
spare check and its failure test, and the proof of the final netlist
against revision B's RTL). The table gives the main figures.

.. list-table:: Revision B, run b02
   :header-rows: 1

   * - Figure
     - Revision B
     - Part (run e01)
   * - Setup, func SS
     - +29.1 ps
     - +43.9 ps
   * - Hold, FF
     - +11.9 ps
     - +11.3 ps
   * - Power at the workload, TT
     - 48.7 mW
     - 48.7 mW
   * - Static drop
     - 0.85% (VSS), 0.84% (VDD)
     - 0.92% (VSS)
   * - Cells, routed
     - 28,037 (24,328 synthesized)
     - 28,088 (24,707)
   * - Starting utilisation
     - 54.40% with the spare and bit cells
     - 54.1%
   * - SLVT share
     - 4.63%
     - 4.98%
   * - Insertion delay and skew of ``clk`` at SS
     - 209.9 ps, 33.3 ps
     - 211.4 ps, 32.9 ps
   * - Coverage, mutants
     - lines 839 of 839, branches 286 of 286; 29 of 30 and 20 of 20
     - 100%, 100%; 29 of 30 and 20 of 20
   * - Pins against the part's LEF
     - 347 pins, 369 shapes, equal
     -

Revision B's setup margin is 14.8 ps below the part's, on the part's own
path classes; section 2 gives what is known of the spares' share in it.

6 Not checked
=============

The corner power (``make power-corners``) was not run on revision B. The
hop timing across an abutted pair was measured on the part only. The
timing benefit of keeping clusters off near-critical cells rests on one
comparison at global route and is not separated from the spread between
builds.
