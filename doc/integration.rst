.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing the macro on the chip
.. ---------------------------------------------------------------------------

============================
Laredo-NLC integration notes
============================

1 Placement on the chip
=======================

The chip holds two copies of ``laredo_nlc``, one per actuator, stacked north
to south by abutment between the ADC front end on the west and the detector on
the east. The copies are placed in the same orientation (N). Every ``rs_`` pin
of the north copy lies exactly above its ``rn_`` twin of the south copy, at the
same x offset, layer (M3) and width, and so does each ``scan_out[k]`` above
``scan_in[k]``. The chain therefore joins by abutment with no routing between
the copies. The samples, outputs and decisions are on M4 on the west and east
edges.

The master of the register chain drives the ``rn_`` pins of the north copy
and takes responses from the ``rs_`` pins of the south copy. Hop count 0
addresses the north copy and hop count 1 the south copy.

2 Clocks and resets
===================

Both clock pins are on the west edge. The table gives what the chip must
supply.

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 941 ps in functional mode, 10 ns in scan shift, driven by a cell no
       stronger than ``BUFx4_ASAP7_75t_R``
   * - ``reg_clk``
     - 4 ns in functional mode, 10 ns in scan shift, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 4 ``clk`` cycles with ``clk`` running
   * - ``reg_rst_n``
     - low for at least 4 ``reg_clk`` cycles with ``reg_clk`` running

Each clock pin drives the input of one buffer beside it, which drives the
wire to the root of the macro's tree, so the chip's clock driver sees a
single cell input. The insertion delay of ``clk`` inside the macro is
designed to at most 350 ps,
so that the front-end and detector clocks can be balanced to it at the ports.
The figure for the delivered layout is in the clock report named in the
README.

3 Port timing
=============

Port budgets are the share of the period used outside the macro, counted from
the mean clock arrival at the macro's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the macro
   * - ``adc_*``
     - input delay up to 380 ps
   * - ``dec_*``
     - input delay up to 470 ps
   * - ``out_*``
     - output delay up to 420 ps
   * - ``rn_*``, ``rs_*``
     - 1.8 ns of the 4 ns ``reg_clk`` period
   * - every other port, and every port in scan shift
     - 45% of the period

4 Power
=======

The macro's supply pins are its M7 straps for VDD and VSS. M8 and M9 are left
free for the chip's grid, which joins the straps from above. Signals use M1 to
M7. The static drop inside the macro is held to its share of the chip's drop
limit, with 3 mW assumed for each of the ten register files.

5 Views
=======

The hand-off holds the GDS, the LEF abstract, the gate netlist, SPEF, the SDC
for both modes and Liberty timing models at SS, TT and FF for both modes. The
Liberty arcs are compared with the macro's own routed timing, and each must
agree within 5 ps or 2%. The models leave the 5% on-chip variation out of
the clock-to-output arcs and keep it in setup and hold, so the chip's timing
must apply its 5% derate to the block's arcs. Two arcs miss that agreement
in the SS shift model: the hold of ``rn_ack`` there is 6.1 ps stricter than
the routed timing, as listed in ``signoff/pending``. The error lies on the
safe side for the chip. The LEF abstract obstructs every used layer over the
outline apart from the pins.
