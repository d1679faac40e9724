.. ---------------------------------------------------------------------------
.. r06_hold_margins.rst : wires before constraints, wider hold margins
.. ---------------------------------------------------------------------------

=========================================================
Run r06: port budgets from wired arrivals, hold margins
=========================================================

1 Change
========

The stages behind the clock tree estimate the wires before they read the
constraints, so that the port budgets count from the register that sits at
the mean clock arrival with wires, as at sign-off. The hold margin of the
repair after the tree rose from 8 to 15 ps, that at global route from 5 to
10 ps, and port buffers are LVT (BUFx2) in place of the SLVT cells that the
repair chose before. The ECO stage repairs ends under 8 ps of setup or hold
on extracted wires; none were left, so it only routed again what the router
had marked, which was nothing.

2 Results by stage
==================

The table gives the worst slack of each stage of r06. Up to global route the
wires are estimated; from the ECO stage on they are the router's own
extraction. Shift mode has over 640 ps of setup slack at every stage, and its
hold is that of func, since the scan inputs keep their hold checks in both
modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS
     - Hold WNS / TNS, FF
     - Cells
     - SLVT
   * - Detailed placement (ideal clocks)
     - -34.2 / -39.8 ps
     - -13.0 / -296 ps
     - 24,972
     - 6.5%
   * - Clock tree
     - -39.7 / -87.8 ps
     - -24.4 / -2,602 ps
     - 25,189
     - 6.4%
   * - Repair behind the tree
     - +26.8 / 0 ps
     - +15.0 / 0 ps
     - 26,389
     - 7.1%
   * - Global route and repair
     - +24.0 / 0 ps
     - +13.2 / 0 ps
     - 26,647
     - 7.1%
   * - Detailed route, ECO, final
     - +26.6 / 0 ps
     - +13.1 / 0 ps
     - 26,647
     - 7.1%

Global routing ended with no overflow (13.3% of the capacity used, the
tightest gcell at 120% over reader B's adaptation macro). Detailed routing
ended with no marker and no antenna violation. The repair after the tree
added 1,021 hold buffers and global route 258 more.

3 Sign-off figures
==================

The sign-off command (slack, electrical and clocks) passed all three:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.941 setup_slack_ns=0.033251 hold_slack_ns=0.01332

The project's clock report (make clock-report) gives, at SS, an insertion
delay of 192.3 ps and a skew of 36.6 ps over every sink, register-file clock
pins included, against 350 and 80 ps. The register files' pins arrive 13 to
25 ps after the registers' mean of 153.2 ps. Port registers lie within
17.3 ps of the mean at every corner (limit 30 ps), and the worst clock-pin
slew at TT is 36.5 ps (limit 60 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Sign-off setup at SS
     - +33.3 ps
     - +33.3 ps
   * - Sign-off hold at FF
     - -1.7 ps (11 ends)
     - +13.3 ps
   * - Flow hold at FF, same layout
     - +6.8 ps
     - +13.1 ps
   * - Sign-off port skew
     - not read
     - 16.8 ps

The routed netlist before fill was proved equal to the RTL by the project's
equivalence check (make equivalence with the ECO stage's netlist). The layout
checks and the power analysis were run once on the same layout.
Placement, grid, macros and routing passed, the last with no marker from the
router's checker, and the kit has no antenna rules. The workload's power came
to 48.5 mW, of which 30.1 mW are the ten register files at the specified
3 mW each, and the static drop to 0.74% (limit 2%), with the supplies fed
over the block's M7 pins.

DRC (the flow's KLayout deck, on 36 of the die's 130 windows) and LVS passed
on the streamed GDS, with the register files as black boxes.

.. code-block:: text

    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: power_mw=48.467

4 Not checked
=============

The function checks on the final netlist, equivalence by the sign-off
command and the constraint checks (sdc, constrained, exceptions) were not
part of these runs. DRC saw a sample of the windows. The drop figure rests
on ideal feeds at every M7 strap, not on the chip's bumps. Register-file
timing rests on the kit's typical-only view, so every slack through the
macros is an estimate.
