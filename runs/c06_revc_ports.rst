.. ---------------------------------------------------------------------------
.. c06_revc_ports.rst : revision C's port cells remapped, models checked
.. ---------------------------------------------------------------------------

=================================================================
Run c06: revision C with no input port on two pins of one cell
=================================================================

1 Cause
=======

Revision C's Liberty check of run c03 found 88 of 8,184 arcs over the limit,
all on 12 register-port inputs (``rn_wdata`` bits 1, 2, 4, 7, 12, 13, 17,
20, 23, 29 and 30 and ``rn_addr[2]``). Synthesis builds the load select of
``request_wdata`` and ``request_address`` of these bits as an AO32x1 with
the port on A2 and A3, because the kit's AO32x1 (0.117 um2) is smaller than
its AO22x1 (0.131 um2). The flow's input buffer then drives both pins.

``scripts/port_shared_pins.py`` lists every input port whose net, or whose
input buffer's net, enters one cell on two pins. On the final netlists of
release 1.4 it gave:

::

    port_shared_pins: PASS flow/pnr/final.v: no net of 167 input ports enters a cell on two pins
    port_shared_pins: PASS eco1/pnr/final.v: no net of 167 input ports enters a cell on two pins
    port_shared_pins: PASS g1200/pnr/final.v: no net of 167 input ports enters a cell on two pins
    port_shared_pins: PASS revb/pnr/final.v: no net of 167 input ports enters a cell on two pins
    port_shared_pins: PASS eco2/pnr/final.v: no net of 167 input ports enters a cell on two pins
    port_shared_pins: FAIL revc/pnr/final.v: 12 of 167 input ports enter a cell on two pins
      rn_addr[2]       net net1180                  AO32x1_ASAP7_75t_R _30274_ pins A2,A3
      rn_wdata[1]      net net1235                  AO32x1_ASAP7_75t_R _30917_ pins A2,A3
      ...

The other five layouts pass the Liberty check by form, not by margin: none
of their input ports enters a cell on two pins. Their netlists hold the same
form inside the logic, between 2,567 and 2,734 cells with one net of the
logic on two inputs each (AO32 with A2 and A3 joined, and the like), which no
model arc sees. They do not change.

2 Fix
=====

Revision C's make now remaps, after synthesis, every cell whose two inputs
share an input port's net onto the kit's cell of the reduced function with
the same flavour and drive (``scripts/reduce_shared_inputs.py --ports``).
Each remap is proved by truth table from the Liberty functions before it is
written. The RTL, the check, its limits and corners, and the model writer
are unchanged. The step's report on revision C's netlist:

::

    From                     Shared           To                        Count
    AO32x1_ASAP7_75t_R       A2=A3            AO22x1_ASAP7_75t_R           12
    remapped 12 cells, area +0.175 um2
    kept 0 cells
    left 3053 cells whose shared nets are internal

Layout starts from the remapped netlist, which the sign-off configuration
names as the synthesised one. ``make revc-port-pins`` runs the port check on
the final netlist, and its failure test must see synthesis's own netlist
refused for exactly the 12 ports. Both joined revision C's own checks.

The internal cells were left as synthesis made them. Remapping all of them
would have added about 22 um2 and changed cells on every critical path,
while no check points at them.

3 The 12 inputs' arcs
=====================

``scripts/liberty_port_arcs.py`` sets each arc's model figure beside the
routed one, as the Liberty check reads them. The table gives the two arcs
that were over the limit at SS in the ``func`` model, as the model's figure
less the routed one, before (run c03) and after (run c06). The limit is
5.00 ps on each.

.. list-table:: Model less routed figure of the 12 inputs at SS, in ps
   :header-rows: 1

   * - Input
     - Hold, fall, c03
     - Hold, fall, c06
     - Setup, rise, c03
     - Setup, rise, c06
   * - ``rn_wdata[1]``
     - +15.88
     - +0.42
     - +6.27
     - -0.28
   * - ``rn_wdata[2]``
     - +16.10
     - +0.43
     - +2.99
     - -0.29
   * - ``rn_wdata[4]``
     - +15.79
     - +0.41
     - +4.99
     - -0.26
   * - ``rn_wdata[7]``
     - +15.46
     - +0.41
     - +2.51
     - -0.27
   * - ``rn_wdata[12]``
     - +15.84
     - +0.43
     - +5.88
     - -0.28
   * - ``rn_wdata[13]``
     - +15.63
     - +0.43
     - +2.79
     - -0.29
   * - ``rn_wdata[17]``
     - +15.72
     - +0.41
     - +6.05
     - -0.27
   * - ``rn_wdata[20]``
     - +15.64
     - +0.43
     - +5.12
     - -0.28
   * - ``rn_wdata[23]``
     - +15.47
     - +0.41
     - +5.64
     - -0.27
   * - ``rn_wdata[29]``
     - +16.31
     - +0.44
     - +7.20
     - -0.29
   * - ``rn_wdata[30]``
     - +15.52
     - +0.43
     - +5.60
     - -0.28
   * - ``rn_addr[2]``
     - +13.68
     - +0.42
     - +6.36
     - -0.28

At FF the hold arcs fell from +7.08 to +8.66 ps to at most +0.44 ps. No arc
of the 12 inputs differs by more than 0.44 ps in any case now. The check
itself (``make revc-liberty-check``) compared the same 8,184 arcs, every one
matched in both modes at all three corners:

::

    ss_func: 1364 arcs compared, 0 over the limit, 0 unmatched, PASS
      largest difference -7.35 ps (limit 9.73) at early out_b_erase[0] rise clk: model 479.12, routed 486.47
    tt_func: 1364 arcs compared, 0 over the limit, 0 unmatched, PASS
    ff_func: 1364 arcs compared, 0 over the limit, 0 unmatched, PASS
      largest difference -3.14 ps (limit 5.00) at early out_b_erase[0] rise clk: model 239.63, routed 242.78
    ...
    liberty_check: PASS

Run c03 had 20, 12 and 12 arcs over the limit in each mode at SS, TT and FF.

4 The layout
============

The new netlist was laid out with revision C's floorplan, flow and settings
unchanged (``make revc-gds``, commit 44e8375, four pinned threads, nine
minutes to GDS). Synthesis gave the same netlist as for run c03, so the
12 cells are the only change at the floorplan, and the rest follows from
placement onwards. ``signoff run signoff/laredo_nlc_revc.toml --record``
(run c06) gave SIGNOFF PASS with 29 checks in 17 minutes:

::

    PASS  slack        48 of 48 items passed, 198 s
    PASS  power        4 of 4 items passed
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 145 s
    SIGNOFF PASS laredo_nlc_revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures of the two layouts and the targets of revision C are given below.

.. list-table:: Revision C before and after the remap
   :header-rows: 1

   * - Figure
     - Target
     - c03
     - c06
   * - Setup, ``func`` at SS
     - at least +20 ps
     - +26.1 ps
     - +23.0 ps
   * - Hold, both modes
     - met
     - +4.8 ps (FF)
     - +4.1 ps (FF)
   * - Standard cells' power, TT
     - at most 16.730 mW
     - 15.087 mW
     - 15.138 mW
   * - Power at the workload, TT
     - reported
     - 45.22 mW
     - 45.28 mW
   * - SLVT share
     - not above ECO 2's 4.63%
     - 2.31% of 27,023 cells
     - 2.56% of 27,145 cells
   * - Leakage at SS
     - not above ECO 2's 0.133 mW
     - 0.105 mW
     - 0.106 mW
   * - Static IR drop
     - at most 2% per rail
     - 0.75% (VSS)
     - 1.20% (VDD)
   * - Insertion delay and skew of ``clk`` at SS
     - at most 350 and 80 ps
     - 207.1, 23.9 ps
     - 218.8, 37.1 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 42.3 ps
     - 42.4 ps
   * - Starting utilisation
     - 53% within 2 points
     - 54.70%
     - 54.70%
   * - Throughput, latencies
     - 8 samples per cycle, 13 and 8 cycles
     - 8, 12 and 7
     - 8, 12 and 7
   * - Liberty arcs over the limit
     - none of 8,184
     - 88
     - 0
   * - Final DEF, GDS (SHA-256, first 16 digits)
     -
     - edb5af66cb561bb6, 096d9daf521d26c9
     - 1b4254af4124534d, 0a8f7c73af25301e

The worst setup path starts at a window entry of reader A's threshold
adapter and ends at ``above_on[1]``, as in the flow's final report (+14.9 ps
there, +23.0 ps at sign-off). The drop rose at one node only: the worst
point lies on the M1 rail at a leaf clock buffer near (84.2, 32.7) um, and
the average drop is unchanged at 0.83 mV. The corner power
(``make revc-power-corners``) gave 0.1059 mW of leakage at SS, with TT
within 0.35% of the sign-off.

.. image:: c06_revc_final.png
   :alt: Revision C's final layout with the 78 clock gates marked

5 Checks
========

The own checks of revision C (``make revc-own-checks``) ran in the working
tree on this layout. 40 of the 43 passed, among them the Liberty check and
its failure test, the new port check and its failure test, the layout proof
of the final netlist against revision C's RTL and its failure test, and the
proofs of revision C's RTL against ECO 2's, which gave the verdicts of run
c03 again since the RTL did not change. Three did not pass:

* The pin comparison with the part's LEF and its failure test could not run,
  since the working tree held no build of the part's layout.
* ``out-valid-paths`` could not form its start points: the new layout has a
  tie cell named after the core reset synchroniser's flop
  (``u_rst_sync_core.sync$_DFF_PN0__1877``), which the start pattern also
  matched. The check now counts registers only (commit 9a92d8d), still needs
  exactly one register per pattern and refuses its failure case as before.
  It then passed at all three corners, with the reader registers' latest
  arrival 18.4 to 51.0 ps after the synchroniser's.

Release 1.4.1 ran all 43 from a fresh clone (run record s27 to c08).

6 Not run or open
=================

The hold margin at FF is 0.7 ps smaller than in run c03, at +4.1 ps. Flat
timing of an abutted pair was not run. The remap leaves the internal cells
with shared inputs as they are in every layout.
