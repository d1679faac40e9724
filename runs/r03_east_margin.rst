.. ---------------------------------------------------------------------------
.. r03_east_margin.rst : east pins spread beside a wider margin
.. ---------------------------------------------------------------------------

===========================================
Run r03: east margin and spread east pins
===========================================

1 Purpose
=========

In r02 the macro rows began at the west pin band and ended 9.0 um short of
the east core edge, and the pin planner put all 98 east pins into the gap
between the two rows. They stood at a pitch of 0.192 um and took 9.4 um on
each side of the centre line, beside the densest part of the centre band.
Run r03 checked a floorplan in which the pins spread over the east edge
beside each reader's half, judged at placement.

2 Change
========

The delay buffer's gap was cut from 10 um to 6 um, since its registers are
those of one macro, half of what a pair channel holds. The row then leaves
13.0 um east of the delay buffers. Each reader's 49 east pins go at the full
pitch of 0.672 um from the centre line outward and take 33 um of the 45 um
half edge. The planner now fails when the rows leave less than 12 um, rather
than packing the pins. Outline, utilisation, macro order and orientations are
unchanged. The margin is derived in the floorplan settings.

3 Results
=========

The table compares the placed layouts. Timing is the placement estimate at
SS (setup) and FF (hold, unrepaired), before any clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - East margin
     - 9.0 um
     - 13.0 um
   * - East pin pitch, span a reader
     - 0.192 um, 9.4 um
     - 0.672 um, 32.9 um
   * - func setup WNS / TNS at SS
     - -6.0 / -6.0 ps
     - -2.3 / -2.3 ps
   * - Hold WNS / TNS at FF
     - -20.9 / -341 ps
     - -21.0 / -317 ps
   * - SLVT share
     - 5.3%
     - 7.3%
   * - Floorplan check
     - pass
     - pass

The RUDY map of the placed design (OpenROAD's estimated congestion) is
warmest along the centre band between the macro rows and over the macros'
own blockages. The east margin and the channels show no hot spot.

4 Decision
==========

The spread pins and the 6 um delay gap are kept. The delay gap is as full
as the pair channels in the placement picture, and the output registers
stand in the margin beside their pins.

5 Not checked
=============

No routing was run in r03, so congestion rests on the RUDY estimate alone.
