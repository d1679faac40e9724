.. ---------------------------------------------------------------------------
.. r04_first_route.rst : first pass to a routed layout and GDS
.. ---------------------------------------------------------------------------

=====================================
Run r04: first routed layout and GDS
=====================================

1 Purpose
=========

Run r04 took the r03 floorplan through the new stages: clock trees with the
register files on the register tree, repair in both modes, global and
detailed routing, fill, the final database and the GDS. Timing was then
measured by the sign-off command (slack, electrical and clocks only).

2 Router markers at the register-file pins
==========================================

The first detailed route (r04a) ended with 1,241 markers after six rounds,
and the router reported that the count no longer fell. Nearly all lay on M4
at the pin faces of the register files, most at the lookup macros.

.. code-block:: text

    563 Metal Spacing M4      252 Lef58SpacingEndOfLine M4
    123 Lef58EolKeepOut M4    104 Corner Spacing M4
     66 Lef58EolKeepOut M5     40 Short M4
    487 at reader A look_lo east face, 449 at reader B look_lo east face
    0 at either delay buffer

The kit's register files have their signal pins on M4, 0.024 um square, with
their own M4 supply rails starting 0.024 um behind them. Where an M5 track
crosses a pin, the router drops a via into it, and the via's M4 pad reaches
the rail's end. The lookup macros' pins had an M5 track 4 nm from their
centre, the delay buffers' pins lay midway between two tracks, and the
adaptation macros lay between the two. The count of markers followed this
distance exactly.

The floorplan planner now reads each macro's pin boxes from its LEF and moves
the macro by up to four sites to the place whose pins lie farthest from an
M5 track (at least 0.020 um from the centre, 0.022 reached), and by up to one
M4 pitch so that the pins lie on M4 tracks. The east margin came to 12.5 um.
The next route (r04b) left 3 markers, all on one net at a write-data pin of
reader B's adaptation macro, and the ECO stage routed that net again to 0.

3 Results
=========

The table gives the figures of r04b. Flow figures are the router's own
extraction; sign-off figures are the command's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 0 (13.4% of capacity used, tightest gcell 119%)
   * - Router markers after detailed route, after ECO
     - 3, 0
   * - Antenna violations
     - 0
   * - Cells (without fill and taps), cell area, SLVT
     - 26,550, 3,978.6 um2, 7.2%
   * - Flow setup WNS at SS, hold WNS at FF
     - +33.3 ps, +4.0 ps
   * - Sign-off setup at SS, hold at FF
     - +38.6 ps, +3.5 ps (slack: pass)
   * - Sign-off clocks
     - pass: mean arrival 160.6 ps at SS, register skew 16.4 ps, port skew 9.2 ps
   * - Sign-off electrical
     - fail: port_buffers, 235 ports meet logic with no buffer
   * - Register-file clock pins at SS (own script)
     - 174.5 to 225.7 ps, against a register mean of 159.8 ps
   * - Skew over every sink at SS (own script)
     - 72.5 ps, limit 80 ps
   * - Worst register-file clock-pin slew at SS
     - 121.3 ps

4 Diagnosis and decision
========================

The flow put no buffer on the ports, which the sign-off check wants at every
port that switches. Detailed placement now runs buffer_ports ahead of its
repair.

The register files were hung on the tree through a buffer of the size of
their nearest leaf, down to BUFx4. Their two clock pins load about 50 fF,
so the small buffers were slow and their pins came up to 66 ps after the
registers. The hung buffer is now BUFx12f, the size that the tree builder
gives its largest leaves.

5 Not checked
=============

Routing, DRC, LVS, power and drop were not run by the sign-off command in
r04; the register-file timing rests on the kit's typical-only view.
