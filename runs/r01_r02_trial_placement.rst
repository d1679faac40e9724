.. ---------------------------------------------------------------------------
.. r01_r02_trial_placement.rst : first synthesis and placement runs
.. ---------------------------------------------------------------------------

=================================
Runs r01 and r02: trial placement
=================================

1 Purpose
=========

The first two runs took the whole RTL through synthesis, floorplan, power
grid, scan swap, global placement, scan stitching and detailed placement at
941 ps, to count cells for the choice of the sample width and to find long
paths while the RTL could still change. Timing is the layout tool's estimate
from placement wires at SS (setup) and FF (hold), with the 28 ps setup and
8 ps hold uncertainty and 5% derates, before any clock tree.

2 Results
=========

The table compares the two sample widths.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01, W = 12 (commit cac42f1)
     - r02, W = 13 (commit 42832da)
   * - Synthesized cells
     - 22,208
     - 23,448
   * - Standard-cell area
     - 3,155.5 um2
     - 3,341.6 um2
   * - Outline
     - 127.2 x 90.7 um
     - 128.9 x 92.3 um
   * - Utilisation at floorplan
     - 53.0%
     - 53.0%
   * - func setup WNS / TNS at SS
     - +4.0 / 0 ps
     - -6.0 / -6.0 ps
   * - shift setup WNS at SS
     - +660 ps
     - +649 ps
   * - Hold WNS / TNS at FF, before repair
     - -21.1 / -356 ps
     - -20.9 / -341 ps
   * - SLVT share of placed cells
     - 7.3%
     - 5.3%

3 Diagnosis and decision
========================

Both widths fall far short of the planned 47,000 cells. The plan's unit
estimates were made before any synthesis, and the squarers and products of
the asymmetry corrector came out at about a quarter of the planned size. The
sample width is the only sizing parameter that the specification allows, and
13 bits comes nearest, so it is the default from r02 on. No logic is added to
reach a size. The outline follows the measured area at 53% utilisation.

At 13 bits the worst setup path misses by 6 ps on one endpoint, well within
the 47 ps that placement may leave before the clock tree and repair. Hold
is unrepaired at this stage.

4 Not checked
=============

No clock tree, routing or extraction was run, so every slack here is an
estimate. The register-file timing rests on the kit's typical-only view.
