.. ---------------------------------------------------------------------------
.. h01_handoff.rst : hand-off folder, LEF pin check and integration figures
.. ---------------------------------------------------------------------------

==================================================
Run h01: hand-off folder and integration figures
==================================================

1 Runs
======

The integration figures of ``doc/integration.rst`` were measured on the
final layout of commit 4193e9b (the layout of run r07), each corner in a
session of its own with ``scripts/clock_report.tcl``. The hand-off folder
below was then built by ``make handoff HANDOFF_RUN=s08`` at commit 8bfe573
from the layout rebuilt for run s08, which has the same final DEF. The
folder is not committed.

2 LEF abstract
==============

The abstract as the writer gives it obstructs each used layer over the whole
outline, pins included. The new pin check refused it on all 345 signal pins
and both supplies. The abstract step now cuts each pin shape, grown by its
layer's spacing for that width (M3 0.018 um, M4 0.024 um, M7 0.072 um), out
of that layer's obstruction. The 369 openings were compared with the GDS,
and none holds metal that does not touch its pin.

.. code-block:: text

    check_lef: PASS 345 signal pins touch their planned edges (west M4, east M4, north M3, south M3)
      with no obstruction between pin and edge, 24 supply shapes on M7 free of M7 obstructions, none on M8, M9

``make test-check-lef`` plants an obstruction over the outer half of one M4
pin, moves one north pin 1 um off its edge, covers a VDD strap and adds an
M8 shape. The check refuses exactly those four.

3 Hand-off folder
=================

The folder holds the files below, each listed in its manifest with the make
target and source that produced it and a checksum.

.. code-block:: text

      159255  func_resolved.sdc        157618  shift_resolved.sdc
        7473  func.sdc                   7479  shift.sdc
    42001278  laredo_nlc.gds            76069  laredo_nlc.lef
     3384868  laredo_nlc.v           12749862  laredo_nlc_lvs.v
    26434788  laredo_nlc.spef
      868321  laredo_nlc_ss_func.lib   868299  laredo_nlc_ss_shift.lib
      879596  laredo_nlc_tt_func.lib   879557  laredo_nlc_tt_shift.lib
      895106  laredo_nlc_ff_func.lib   895097  laredo_nlc_ff_shift.lib
        6237  liberty_check.txt           202  lef_check.txt
        2445  MANIFEST.txt

The timing netlist leaves out taps and fillers and keeps the 651 tie cells
(28,093 instances). The LVS netlist holds all 162,198 instances with their
supply pins. ``func.sdc`` and ``shift.sdc`` are the project's mode
constraints with the shared file inline. They still source the sign-off
command's helper that places port budgets at the mean clock arrival, so the
timer also writes resolved copies, with that register named, which read
alone. The resolved func copy gave the same worst setup (33.8 ps) and hold
(31.7 ps) at SS in the timer as the project's constraints.

The Liberty report now gives, for each case, the arcs compared by kind, the
largest difference, the least margin, and the model arcs that have no port
path (pulse width, minimum period and the clock-tree path arcs of both
clocks, 8 a case), counted from the model. Its verdict is that of run s08:
2 arcs over the limit in SS shift (run record v02).

4 Clock figures
===============

.. list-table:: Clock insertion delay over every sink (run h01)
   :header-rows: 1

   * - Clock
     - SS latest, mean, skew (ps)
     - TT latest, mean, skew (ps)
     - FF latest, mean, skew (ps)
   * - ``clk``
     - 211.4, 171.7, 32.9
     - 157.1, 127.6, 24.8
     - 126.7, 103.3, 21.0
   * - ``reg_clk``
     - 88.9, 81.0, 1.3
     - 66.1, 60.3, 1.3
     - 53.6, 49.0, 1.3

5 Not checked
=============

* Chip-level access to the pins by a router and flat timing of the abutted
  pair were not tried. The hop figures in the integration notes come from
  one copy's routed timing at its own port conditions.
* The resolved constraints name the mean-arrival register chosen at SS on
  the routed parasitics. The helper, run at other corners, may choose
  another register.
