.. ---------------------------------------------------------------------------
.. c03_revc.rst : revision C built, signed off and measured
.. ---------------------------------------------------------------------------

=====================================================================
Run c03: revision C with power recovered, against ECO 2
=====================================================================

1 The build
===========

Revision C is ECO 2's RTL with ``revc/revision.patch`` (clock gates C1 and
C2 of spec section 12.2, version 0x05), ``revc/pattern_ring.patch`` (C3)
and ``revc/delay_rings.patch`` (C7), laid out with revision B's floorplan,
pins, grid, spare stage and flow and the flow settings of ``revc.mk`` (C4 to
C6, run c02), four pinned threads (``make revc-gds``, commit 668a6c5, about
ten minutes to GDS, final DEF edb5af66cb561bb6, GDS 096d9daf521d26c9). The spare stage placed 26 clusters (3 at the register
port), 315 cells and 16 bit cells, 42.4 um2, as in revision B. Starting
utilisation is 54.70% with the spares, final 58.52%.

``signoff run signoff/laredo_nlc_revc.toml --record`` (run c03) gave
SIGNOFF PASS with 29 checks in 17 minutes, and wrote the level's figures to
``runs/signoff.csv``:

::

    PASS  slack        48 of 48 items passed, 202 s
    PASS  power        4 of 4 items passed, 632 s
    PASS  rtl          7 of 7 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 813 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 110 s
    SIGNOFF PASS laredo_nlc_revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goal ``cell_power_mw`` (``power_mw - macro_power_mw``, at most
16.730 mW) reads 15.087 mW, 18.8% below ECO 2's 18.589 mW.

The final layout, with the 78 clock gates marked (``make revc-gate-picture``):

.. image:: c03_revc_final.png

2 Earlier layouts
=================

The first layout of these settings (run c03-a, commit 5a4a22d) failed two
checks of its sign-off run. Nine inverter inputs on one net of setup repair
were 0.2 to 3.7 ps over the 320 ps slew limit at SS (``rebuffer179/A
0.3237 ns``), where the flow's estimate held them within it. Repair of slew
and load now aims 10% below the limit in revision C (``REPAIR_SLEW_MARGIN``).
The sign-off's RTL reader took the four rings' entry arrays as memories
with one write clock for each entry, which it cannot map (``$mem_v2``). The
entries are now packed arrays of a signed element type, which read as
registers, and the ring proofs passed again on the new form. Run c03-a
otherwise passed, at 15.26 mW for the cells and +27.4 ps of setup.

The second layout (run c03-b, commit af41e32) signed off at 15.09 mW, and
its Liberty check showed two faults. In the shift mode 144 model arcs had no
routed path, because OpenROAD passes no clock edge through a gate whose test
enable is held at 1, and the reader's output and chain-end registers now sit
behind gates. The shift reference now takes the gates' test enables off
``scan_en`` (``REFERENCE_GATE_TEST_FREE``), and every arc is matched. Twelve
register-port inputs were over the limit, which section 7 describes.
Threshold recovery had also moved the input buffers of those ports to RVT.
It now keeps every cell on a port's net, which left the twelve differences
within 1 ps of what they were, so that was not their cause.

3 ECO 2 and revision C
======================

ECO 2's figures are those of run e02 and of its power breakdown (run c01);
revision C's are run c03's, with the breakdown from ``make
revc-power-breakdown``. Power is at TT on the workload, in mW.

.. list-table:: ECO 2 and revision C
   :header-rows: 1

   * - Figure
     - ECO 2
     - Revision C
   * - ``power_mw``
     - 48.729
     - 45.220
   * - ``macro_power_mw``
     - 30.139
     - 30.133
   * - Standard cells (``cell_power_mw``)
     - 18.589
     - 15.087
   * - ``clock_power_mw``
     - 3.038
     - 2.277
   * - ``sequential_power_mw``
     - 8.990
     - 6.612
   * - ``combinational_power_mw``
     - 6.561
     - 6.198
   * - ``leakage_power_mw``
     - 0.016
     - 0.011
   * - Leakage at SS
     - 0.133 (``make eco2-power-corners``, release 1.4)
     - 0.105 (``make revc-power-corners``)
   * - Registers, cells and mW
     - 4,988, 8.923
     - 5,010, 6.545
   * - Logic, cells and mW
     - 19,226, 5.904
     - 19,040, 5.941
   * - Clock tree, buffers and gates, mW
     - 233 and 12, 2.696
     - 194 and 78, 1.935
   * - Tree of ``clk``: leaves, upper levels
     - 207 (148 BUFx6f, 50 BUFx12f, 6 BUFx8, 3 BUFx4), 26
     - 126 (96 BUFx8, 15 BUFx12f, 6 BUFx6f, 9 BUFx4), 68
   * - Hold buffers, cells and mW
     - 1,199, 0.542
     - 280, 0.118
   * - Rebuffer cells of setup repair, cells and mW
     - 1,051, 0.352
     - 1,092, 0.380
   * - Cells placed, synthesized
     - 28,037, 24,328
     - 27,023, 24,147
   * - SLVT share
     - 4.63%
     - 2.31%
   * - Worst setup, func at SS
     - +29.1 ps
     - +26.1 ps
   * - Worst hold, FF
     - +11.9 ps
     - +4.8 ps
   * - Static drop, worst rail
     - 0.85%
     - 0.75%
   * - ``clk`` insertion delay and skew at SS
     - 209.9 ps, 33.3 ps
     - 207.1 ps, 23.9 ps
   * - ``clk`` clock-pin slew at TT
     - 36.9 ps
     - 42.3 ps

Both leakage figures at SS come from the corner power script, on the
activity of each level's own sign-off run (ECO 2's in the release run,
where its TT total was within 0.36% of the sign-off's, and revision C's
within 0.35%). Run c02-0 had read 0.125 mW for ECO 2 with OpenROAD's
``report_power``. The 65 upper-level buffers of
revision C's tree are the BUFx16f roots that the tree builder put behind the
new gates.

The registers' power, by unit and for both readers together:

.. list-table:: Registers' power by unit, mW
   :header-rows: 1

   * - Unit
     - ECO 2
     - Revision C
     - Measure
   * - baseline
     - 2.355
     - 1.824
     - C2 configuration copies and gains, C7 estimate carries
   * - asymmetry corrector
     - 1.788
     - 1.347
     - C2 lane copies, C7 raw-sample ring
   * - asperity detector
     - 0.923
     - 0.379
     - C2 thresholds, C7 window ring
   * - pattern correction
     - 1.253
     - 0.692
     - C3 ring
   * - table
     - 1.575
     - 1.505
     - C1 clear counter, C2 control pipeline
   * - reader carries
     - 0.783
     - 0.694
     - C2 flag and valid carries
   * - register bank, port, delay buffers
     - 0.246
     - 0.081
     - C1 decode, response and fill counters

The pattern unit's logic rose from 0.239 to 0.356 mW with the ring's
selection, and the detector's fell from 0.650 to 0.486 mW.

4 Estimates and savings
=======================

The measures saved 3.50 mW against the 2.74 mW estimated in spec section
12.2. The RTL measures alone, laid out with revision B's flow settings
(trial run c03-t1, whose build folder was not kept), gave
16.05 mW, so 2.54 mW against an estimate of 1.87 mW, and the flow measures
alone saved 0.95 mW on revision B's RTL (run c02-15) against 0.87 mW. The
two sets overlap little, since together they saved 3.50 mW. The savings
were not split by measure on a layout of their own, so the table by unit
above is the closest split.

5 Margins
=========

Setup at SS is +26.1 ps, above the +20 ps that revision C keeps for a later
metal fix. Hold at FF is +4.8 ps in both modes, thinner than ECO 2's +11.9
ps, because hold repair now stops 5 ps above the limit with delay cells.
Threshold recovery swapped 4,687 of 6,247 candidate logic cells one
threshold slower where 20 ps of slack stayed at global route.

The worst path of the sign-off runs from the asymmetry ring's slot counter
through the ring's 3:1 selection (one OR2x6 with 54 loads) into stage 5's
adder chain, with launch and capture on one leaf buffer:

::

    Startpoint: u_reader_a.u_asym.r_slot[1]$_SDFF_PP0_
    Endpoint: u_reader_a.u_asym.y_5[2][2]$_SDFF_PP0_
        54   37.6670    0.0755    0.0499    0.3172 ^ _28945_/Y (OR2x6_ASAP7_75t_SL)
                                            0.0260   slack (MET)

The 200 worst ``clk`` endpoints of revision C's final layout, timed by
OpenROAD on the flow's SPEF (worst 21.2 ps there), hold no spare cell. 45
of them start at a ring's slot or entry register, and the rest are the
part's own classes, the baseline's coefficient and estimate steps and the
asymmetry product.

6 Revision B's setup loss
=========================

Revision B signed off 14.8 ps below the part (+29.1 against +43.9 ps). Its
paths and those of the part were compared endpoint by endpoint (run c03-s,
OpenROAD on each final DEF and SPEF with the SS libraries, the worst 3,000
``clk`` endpoints, and each stage's DEF; the scripts were scratch and are
not kept). The spare clusters are not the cause:

* No spare cell is on any of revision B's 200 worst paths. Cells of those
  paths moved 0.20 um on average from global to detailed placement, as the
  part's did (0.21 um), and their wire delay is within 0.7 ps of the
  part's.
* A rebuild of revision B from its own synthesis and global placement
  without the spare stage was within 0.3 ps of revision B after timing
  repair (+27.2 against +26.9 ps), both 7.5 ps behind the part. The rebuild
  with the spare stage repeated revision B's released DEF exactly. The
  rebuild without it failed at the ECO stage, so it has no sign-off figure.

The loss is in the cells of the same path classes that are worst in the
part, the baseline's coefficient step and the asymmetry product. Of the
worst 50 endpoints' 13.1 ps, cell delay takes 6.0 ps, the clock tree and
pessimism removal 5.4 ps and setup time 1.7 ps, with 0.7 ps in wires.
Revision B is another implementation of a changed netlist: synthesis of the
patched RTL mapped the datapath otherwise (its future worst endpoints are
10 ps slower in the synthesized netlist on gate delay alone, and ECO 1's
synthesis of the part, which changes only the register port, moves them by
7 ps too), global placement started afresh, and setup repair, which rebuilt
410 cones of logic in the part, took its rebuild back in revision B. Only 21
of revision B's worst 50 endpoints have the same start point in the part.
Revision C, with the same spare stage, shows the same picture (section 5).

7 Checks
========

The own checks of revision B all ran on revision C's layout (``make
revc-own-checks``), with the RTL proofs of revision C in place of the part's
detector mutant proof, whose window registers are a ring here:

::

    scan-shift         PASS     scan-shift: PASS 9 chains of [611, 611, 612, 611, 611, 612, 611, 612, 162] flops
    slvt-share         PASS     slvt_share: PASS 2.31% of 27023 standard cells, limit 28%
    utilisation        PASS     utilisation: PASS start 54.70% (target 53%), final 59.70%
    liberty-check      FAIL     liberty_check: FAIL
    revc-layout-proof  PASS     (equivalence checker's verdict line, equivalent)
    lef-pin-compare    FAIL     cp: cannot stat 'build/eco1/pnr/final.def': No such file or directory
    spare-cells        PASS     check_spares: PASS 331 spare and bit cells in place, with their masters and pins
    3 of 41 checks failed or could not run

38 of the 41 passed, every failure test among them. The pin comparison
could not run in this working tree, which held no build of the part's
layout to compare with; the release run, which builds it first, gives its
result (run record of release 1.4).

The Liberty check compared 8,184 arcs and found 88 over the limit, all on
12 inputs of the register port (``rn_wdata`` bits 1, 2, 4, 7, 12, 13, 17,
20, 23, 29 and 30 and ``rn_addr[2]``), and every one with the model above
the routed figure:

::

    ss_func: 1364 arcs compared, 20 over the limit, 0 unmatched, FAIL
      largest difference +16.31 ps (limit 5.00) at hold rn_wdata[29] fall reg_clk: model 32.99, routed 16.68
    ff_func: 1364 arcs compared, 12 over the limit, 0 unmatched, FAIL
      largest difference +8.66 ps (limit 5.00) at hold rn_wdata[29] fall reg_clk: model 26.58, routed 17.92

Of the register port's 42 data and address inputs, exactly these 12 have
an input buffer whose net enters one cell on two pins: synthesis built the
load select of ``request_wdata`` and ``request_address`` as an AO32 with the
port's net on both A2 and A3. The models' hold figures for these ports
match a minimum data delay about 16 ps shorter than the routed one at SS,
a shortfall of the model writer of the same kind as that on ``rn_ack`` in
release 1.0's shift models (run record v02). The models are
pessimistic on these arcs, by up to 16.3 ps on hold and 7.2 ps on setup,
against register-chain budgets of 1.8 ns. The check stays a listed miss
(``signoff/pending``). Taking the redundant pin off the port's net after
synthesis would remove the cause and was not tried in this release.

The proofs of revision C's RTL (``make revc-rtl-proof``, ``make
revc-ring-proof``, ``make revc-rings-proof``, ``make revc-mutant-proof``)
and each of their failure tests passed. Mutants of revision C's RTL: 100%
of all mutants and 95% of the control mutants killed by the locked bench,
with the one survivor, the pulse gate's reset term (survivor 91), shown
equivalent from a two-cycle reset by ``make revc-mutant-proof`` and not
from one cycle by its failure test. Lines and branches are at 100%.

8 Not run or open
=================

* The equivalence of revision C's whole RTL against ECO 2's rests on two
  parts: the gates against ECO 2's RTL at the top, and each ring's unit
  against ECO 2's unit from a reset. A single proof of the whole RTL from a
  reset ended without a verdict and is not used.
* The sign-off's own RTL comparison leaves 792 of 16,690 compare points on
  20,000 random cycles (ECO 2: 565 of 16,589).
* Why setup repair kept its logic rebuild in the part and took it back in
  revision B was not found, nor whether the spare stage moves a routed
  result by a few ps, since the rebuild without it has no final layout.
* The flat timing of an abutted pair and the hop timing were not run.
