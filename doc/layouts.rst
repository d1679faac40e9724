.. ---------------------------------------------------------------------------
.. layouts.rst : the six layouts, their releases and known limitations
.. ---------------------------------------------------------------------------

==================================
Laredo-NLC layouts and releases
==================================

Six layouts of ``laredo_nlc`` share one outline and one pin set. Each is
rebuilt from committed files by ``make`` and signed off by ``make signoff``.
The targets of the latest release stand in the README. This document holds
each layout's origin, the releases, the targets as each layout's own runs
measured them, and the known limitations.

1 Layouts
=========

The layouts are listed below in the order in which they were built.

.. list-table:: Layouts
   :header-rows: 1

   * - Layout
     - RTL
     - Build
     - Sign-off configuration
   * - Release 1.0
     - ``rtl/`` as frozen
     - ``make gds``, ``build/flow``
     - ``signoff/laredo_nlc.toml``
   * - ECO 1, the part's final layout
     - ``rtl/`` with ``eco/eco1_regport.patch`` (release 1.1)
     - ``make eco1``, ``build/eco1``
     - ``signoff/laredo_nlc_eco1.toml``
   * - 1.2 GHz grade
     - release 1.1's RTL, synthesized at 833 ps
     - ``make g1200-gds``, ``build/g1200``
     - ``signoff/laredo_nlc_1200.toml``
   * - Revision B
     - release 1.1's RTL with ``revb/revision.patch``
     - ``make revb-gds``, ``build/revb``
     - ``signoff/laredo_nlc_revb.toml``
   * - ECO 2, metal-only on revision B
     - revision B's with ``eco/eco2_status.patch``
     - ``make eco2``, ``build/eco2``
     - ``signoff/laredo_nlc_eco2.toml``
   * - Revision C
     - ECO 2's with the patches in ``revc/``
     - ``make revc-gds``, ``build/revc``
     - ``signoff/laredo_nlc_revc.toml``
   * - ECO 3 on the part (ECO 1), the grade, revision B (ECO 2) and revision C
     - each base's RTL with ``eco/eco3_rs_retimed.patch``
     - ``make eco3``, ``build/eco3/part``, ``grade``, ``revb``, ``revc``
     - ``signoff/laredo_nlc_eco3_part.toml``, ``_grade``, ``_revb``, ``_revc``
   * - The abutted pair
     - ``pair/laredo_nlc_pair.sv`` over two copies of revision C's RTL with ECO 3
     - ``make pair-gds``, ``build/pair``
     - ``signoff/laredo_nlc_pair.toml``

1.1 Release 1.0 and ECO 1
-------------------------

Release 1.0 (commit de25e03) missed the Liberty check on the hold of
``rn_ack`` in the SS shift model by 1.1 ps. ECO 1 rebuilds the select of one
register of the register port, so that the models agree with the routed
timing on all 8,184 arcs (run record e01). It adds 6 cells, removes 1 and
reroutes 13 nets in one window of 6 x 1.2 um. The RTL in ``rtl/`` is release
1.0's, and the final layout's RTL is that copy with
``eco/eco1_regport.patch`` applied. The two are proved equal (``make
eco1-rtl-proof``). The outline stayed at its RTL-freeze size, which the
locked limits hold as a goal (run record l01). The design is flat, so flat
timing across a hierarchy does not apply.

.. image:: ../runs/r07_final.png
   :alt: Routed layout of run r07, release 1.0's layout

1.2 The 1.2 GHz grade
---------------------

The grade is release 1.1's RTL synthesized at 833 ps with SLVT priced at a
third of the part's, laid out with the part's floorplan and flow (run records
g01 to g03). Its settings are in ``grade.mk``, its mode files in
``constraints/grade_1200``. Its figures are in table 3 beside the part's.
Release 1.2's grade stood open on a race of the testbench itself at 833 ps:
it moved ``rst_n`` assertions off the rising clock edges only, and two landed
on a falling edge, where it checks ``out_valid``. The benches now keep every
reset edge out of the time step of every clock edge and guard that rule in
every run, and the design did not change (run record t01, design review row
33).

.. image:: ../runs/g01_final.png
   :alt: Routed layout of run g01, the 1.2 GHz grade

1.3 Revision B
--------------

Revision B (run records b01 and b02) is release 1.1's RTL with
``revb/revision.patch``, which reads the version field of ``ID`` (0x03) from
eight tie-cell bit cells. It is laid out with the part's floorplan, pins,
clock, grid and flow, with 26 spare clusters inserted after global placement:
262 spare gates and flip-flops and 52 tie cells, 42.0 um2 with the bit cells,
at a starting utilisation of 54.40%. Its released DEF and GDS checksums are
in ``revb/released.sha256``.

1.4 ECO 2
---------

ECO 2 (run record e02) adds ``STATUS`` bits 5 and 6, which record an asperity
flag of reader A or B until a read of ``STATUS``, and version 0x04. It is
``eco/eco2_status.patch`` with ``eco/eco2_tests.patch`` for the model and
benches, and ``flow/eco2.tcl`` on revision B's released database: 20 spare
gates, two spare flops and three bit cells reconnected, 51 nets routed in M2
to M4 with every other net's wiring held. No cell is added, removed, moved or
resized, and M5 to M7 and their vias are unchanged. The project's own
equivalence proof of the ECO's netlist passes since its hints name the two
spare flip-flops that hold the new bits (run record e05).

1.5 Revision C
--------------

Revision C (run records c01 to c03 and c06) is the part's next full-mask
revision. Its RTL is ECO 2's with ``revc/revision.patch`` (66 new clock gates
on registers that hold under a load enable or whose value changes rarely,
version 0x05), ``revc/pattern_ring.patch`` and ``revc/delay_rings.patch``
(four delay lines as rings of gated entries). It is laid out with revision
B's floorplan, pins, grid, spare stage and flow, and the flow settings of
``revc.mk``: leaf buffers aimed at a 60 ps edge, hold repair with delay cells
to 5 ps, and threshold recovery where 20 ps of slack stay. After synthesis,
the 12 register-port inputs whose net entered one AO32 on two pins get the
reduced cell (AO22), so that their models agree with the routed timing (run
record c06). Its gates are proved equal to ECO 2's RTL with the version set
aside, and each ring's unit equal to ECO 2's from a reset.

1.6 The abutted pair
--------------------

The pair (run records a01 to a04, specification section 13) is the level
at which the chip uses the macro: two copies of revision C stacked by
abutment under the top ``laredo_nlc_pair``, which holds no logic of its own.
Its top is synthesized with the copies as black boxes and laid out from
the copy's hand-off LEF, GDS and Liberty models, with the chip's grid on V7
to M9 and one wire on each seam net's twin pins. Since ECO 3 the copies are
revision C with ECO 3 (``build/eco3/revc``); its outline, pins and LEF are
revision C's, so the pair's DEF is unchanged and its GDS takes the mended
copy's cells (run record m01). The pair's sign-off needs the copy's own
passing run on the same GDS and RTL, so it runs after that one in ``make
signoff``.

1.7 ECO 3
---------

ECO 3 (run record m01) mends the forcing of the 80 ``rs_`` outputs by a
register reset. Up to release 1.5 they were gated with the reset
synchroniser's own output, so an assertion of ``reg_rst_n`` changed them at
once, each through its own gate, between ``reg_clk`` edges; with unequal
seam delays the next copy, or the chip's master, could take a request or an
answer with some bits already cleared (*Laredo-NLC interface*, sections 4.2
and 4.3). ``eco/eco3_rs_retimed.patch`` gates them with the retimed reset,
the registered copy that the synchronous resets take, so that they are 0
from the first rising ``reg_clk`` edge after the assertion and change only
at rising edges (*Laredo-NLC specification*, section 6).

``flow/eco3.tcl`` makes the change in metal on the released layouts of the
part with ECO 1, the grade, revision B with ECO 2 and revision C, whose DEF
and GDS it first checks against ``eco/eco3_bases.sha256``. It finds the
gates by tracing from the ``rs_`` pins, moves the retimed flop's D pin to the
synchroniser's output and the roots of the gates' buffer trees to the
inverter that already drives from the retimed flop, and reroutes those three
nets with every other net's wiring held, up to M5 on the part and the grade
and M4 on revisions B and C. No cell is added, removed, moved or resized.
The mended layouts keep their bases' floorplan, chains, cases and benches;
their benches are copies with ``eco/eco3_tests.patch``, which states the new
rule for the ``rs_`` pins, and ``tb/rs_reset_tb.sv`` runs two copies through a
seam whose control nets lag their data by 60 ps (``make eco3-rs-reset``;
``make test-eco3-rs-reset`` shows it failing on the unmended RTL). Each
mended netlist is proved equal to its mended RTL, and the base's netlist is
refused by the same proof. Since no static timing sees an asynchronous
clear, ``make eco3-NAME-eco3-rs-cone`` reads each mended final netlist for
what can change the ``rs_`` pins without a clock edge: every path back from
them, through gates and through the set and clear pins of the registers it
meets, ends at registers clocked on the rising ``reg_clk`` edge and reaches
no input port, so the pins change only after rising edges, on paths that
static timing holds. On each base's netlist it finds ``reg_rst_n`` in the
cone of all 80 pins (``make eco3-NAME-test-eco3-rs-cone``; run record
m14). The settings are in ``eco3.mk``,
``eco3_layouts.mk`` and ``eco3_bench.mk``; ``make eco3-NAME-TARGET`` runs a
target on a mended layout (NAME part, grade, revb or revc).

The six layouts up to revision C stay in the tree as released, with their
configurations, and ``make signoff-earlier`` signs them off; they keep the
fault. ``make signoff`` signs off the four mended layouts and the pair.

2 Releases
==========

Each release was built from a fresh clone with an empty build folder and
signed off there. The releases are listed below.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Layouts signed off
     - Run record
   * - 1.0
     - de25e03
     - release 1.0
     - s09 and s10
   * - 1.1
     - c7c274a
     - release 1.0, ECO 1
     - s11 to s13
   * - 1.2
     - a380c8f
     - release 1.0, ECO 1, grade (the grade open on the bench race)
     - s15 to s17 and g04, g05
   * - 1.2.1
     - 498fe1b
     - release 1.0, ECO 1, grade
     - s20 to s22 and g07, g08
   * - 1.3
     - 0dab17a
     - the above, revision B, ECO 2
     - s23 to e04
   * - 1.4
     - a54ac67
     - the above, revision C (its Liberty check a listed miss)
     - s25 to c05
   * - 1.4.1
     - 9a92d8d
     - all six, every own check passing
     - s27 to c08
   * - 1.5
     - 700e6f7
     - all six, and the pair open on four listed items; every own check passing
     - s29 to a06
   * - 1.6
     - 3962f12
     - the four layouts with ECO 3, and the pair on revision C with ECO 3 open on two listed items; every own check passing
     - m06 to a10

3 Targets by layout
===================

Each figure names the run that measured it. For the part, run r07 is
release 1.0's layout (commit af755ef) and run e01 the whole sign-off of ECO
1's layout and the own checks on it (commit 1840efc, own checks at 7b3ce63).
For the grade, run g01 is its layout (commit e8c7da3) and the own checks on
it, g02 its first sign-off and the corner power, and g03 its recorded
sign-off (commit e4f71a8). Run t01 is the bench fix and its checks, and s18,
s19 and g06 the whole sign-off of the three configurations with the fixed
bench (commit f04b2ac). Every release run since gave these figures again.
The part's and the grade's figures are given below.

.. list-table:: Targets of the part and the grade
   :header-rows: 1

   * - Target
     - Specification
     - Part, 1.0625 GHz
     - Run
     - Grade, 1.2 GHz
     - Run
   * - Core clock
     - 941 ps part, 833 ps grade
     - 941 ps
     - e01
     - 833 ps
     - g03
   * - Throughput
     - 8 samples per cycle
     - 8.000
     - bench ``test=workload``, e01
     - 8.000
     - bench ``test=workload`` at 833 ps, g03
   * - Sample in to sample out
     - at most 13 cycles
     - 12
     - ``make latency``, e01, t01
     - 12, bench at 833 ps
     - ``make g1200-latency``, t01
   * - Decision in to updated baseline
     - at most 8 cycles
     - 7
     - ``make latency``, e01, t01
     - 7, bench at 833 ps
     - ``make g1200-latency``, t01
   * - Planned size
     - about 25,000 cells at 13 bits, at most 50,000
     - 24,707 synthesized (28,088 routed)
     - e01
     - 24,910 synthesized (28,333 routed)
     - g03
   * - Outline
     - 128.898 x 92.340 um (11,902 um2), 53% start within 2 points
     - 1.40:1, 54.1%
     - r07; goal in e01
     - same outline, 54.43%
     - ``make g1200-utilisation``, g01; goal in g03
   * - Pins
     - the part's, in offset, layer, width and edge
     - 345 signal pins, 24 strap shapes
     - ``make check-lef``, e01
     - equal to the part's, 347 pins, 369 shapes
     - ``make g1200-lef-pin-compare``, g01
   * - Setup, all modes and corners
     - slack >= 0
     - +43.9 ps (func, SS)
     - e01
     - +35.5 ps (func, SS)
     - g03
   * - Hold, all modes and corners
     - slack >= 0
     - +11.3 ps (FF)
     - e01
     - +10.6 ps (FF)
     - g03
   * - Port budgets
     - 380, 470 and 420 ps; register chain 1.8 ns
     - least setup margin 186.0 ps (``out_valid``)
     - ``make path-classes``, g01
     - least setup margin 82.1 ps (sample outputs)
     - ``make g1200-path-classes``, g01
   * - Insertion delay of ``clk`` at SS
     - at most 350 ps
     - 211.4 ps, every sink
     - ``make clock-report``, e01
     - 205.4 ps
     - ``make g1200-clock-report``, g01
   * - Skew of ``clk`` at SS
     - at most 80 ps
     - 32.9 ps, every sink
     - ``make clock-report``, e01
     - 26.7 ps
     - ``make g1200-clock-report``, g01
   * - Port registers about the mean arrival
     - 30 ps
     - 9.3 ps at SS
     - ``make clock-report``, e01
     - 7.3 ps at SS
     - ``make g1200-clock-report``, g01
   * - Clock-pin slew at TT
     - at most 60 ps
     - 36.1 ps
     - ``make clock-report``, e01
     - 35.9 ps
     - ``make g1200-clock-report``, g01
   * - SLVT share
     - at most 28%
     - 4.98% of 28,088 cells
     - ``make slvt-share``, e01
     - 10.42% of 28,333 cells
     - ``make g1200-slvt-share``, g01
   * - Power at the workload, TT
     - reported
     - 48.7 mW, leakage 0.016 mW
     - e01
     - 55.3 mW, leakage 0.029 mW
     - g03
   * - Power at the workload, SS
     - reported
     - 45.2 mW, leakage 0.137 mW
     - ``make power-corners``, g02
     - 51.6 mW, leakage 0.218 mW
     - ``make g1200-power-corners``, g02
   * - Static IR drop
     - at most 2% per rail
     - 0.92% (VSS) at 48.7 mW, 3 mW per register file
     - e01
     - 0.97% (VDD) at 55.3 mW, 3.4 mW per register file
     - g03
   * - DRC, LVS, routing, crossings
     - clean
     - clean
     - e01
     - clean
     - g03
   * - Coverage, mutants
     - sign-off limits
     - lines and branches 100%, mutants 29 of 30 and 20 of 20, the survivor proved unobservable
     - e01; ``make mutant-proof``, p01
     - at 833 ps: lines and branches 100%, mutants 29 of 30 and 20 of 20
     - g06
   * - Bench and gate-level runs
     - every run passes
     - all
     - e01, s19
     - all, at 833 ps
     - g06; ``make g1200-core-reset-race``
   * - ECO 1 against release 1.0
     - only the planned edit
     - 6 cells added, 1 removed, 0 moved, 13 nets rerouted
     - e01
     - not applicable, the grade is built afresh
     - 
   * - North and south pin match
     - equal offset, layer, width
     - 89 of 89 pairs
     - ``make pin-match``, e01
     - 89 of 89 pairs
     - ``make g1200-pin-match``, g01
   * - Scan chains
     - every chain shifts
     - 9 chains, 667 bits each, no mismatch
     - ``make scan-shift``, e01
     - 9 chains, no mismatch
     - ``make g1200-scan-shift``, g01
   * - Resets across the handshake
     - interface section 4
     - 3,644 trials on the RTL and on ECO 1's final netlist (zero delay), no fault
     - ``make resets``, ``make resets-netlist``, t01
     - 3,644 trials at 833 ps on the RTL and on the final netlist (zero delay), no fault
     - ``make g1200-resets``, ``make g1200-resets-netlist``, t01
   * - Liberty models against routed timing
     - within 5 ps or 2%
     - 8,184 arcs, none over, largest 1.50 ps (hold ``rn_wdata[3]``, TT)
     - ``make liberty-check``, e01
     - 8,184 arcs, none over, largest 5.32 ps of 7.10 allowed (``scan_out[3]`` early, SS)
     - ``make g1200-liberty-check``, g01
   * - Equivalence of the final netlist
     - equal to the RTL
     - ECO 1's netlist equal to the patched RTL
     - ``make eco1-layout-proof``, e01
     - equal to release 1.1's RTL
     - ``make g1200-grade-layout-proof``, g01
   * - Table window checks from random start values
     - no assertion before reset
     - 80 runs, none fired
     - ``make window-checks``, e01
     - 80 of 80 runs pass, none fired
     - ``make g1200-window-checks``, t01

Revisions B and C and ECO 2 are held to the part's limits. Run b02 is
revision B's recorded sign-off and the own checks on its layout (commit
948d653), e02 ECO 2's recorded sign-off and the own checks on its layout
(commit 948d653, ECO stage of 9d4ce20). Run c06 is revision C's recorded
sign-off and the own checks on its layout (commit 44e8375). Every release
run since gave these figures again. Their figures are given below.

.. list-table:: Targets of revisions B and C and ECO 2
   :header-rows: 1

   * - Target
     - Specification
     - Revision B
     - Run
     - ECO 2 of revision B
     - Run
     - Revision C
     - Run
   * - Core clock
     - 941 ps
     - 941 ps
     - b02
     - 941 ps
     - e02
     - 941 ps
     - c06
   * - Throughput
     - 8 samples per cycle
     - 8.000
     - bench ``test=workload``, b02
     - 8.000
     - bench ``test=workload``, e02
     - 8.000
     - bench ``test=workload``, c06
   * - Sample in to sample out, decision in to baseline
     - at most 13 and 8 cycles
     - 12 and 7
     - ``make revb-latency``, b02
     - 12 and 7
     - ``make eco2-latency``, e02
     - 12 and 7
     - ``make revc-latency``, c06
   * - Version field of ``ID``
     - 0x03 in revision B, 0x04 after ECO 2
     - 0x03
     - bench, b02
     - 0x04
     - bench, e02
     - 0x05
     - bench, c06
   * - ``STATUS`` bits 5 and 6
     - interface section 3.4
     - read 0
     - bench, b02
     - set, held and cleared as specified; a set on the read's edge kept
     - bench ``test=status``, e02
     - as in ECO 2, as ordinary registers
     - bench ``test=status``, c06
   * - Spare and bit cells
     - about 1% of the cells, at most about 90 um2
     - 26 clusters, 262 gates and flops, 52 ties, 16 bit cells, 42.0 um2
     - ``make revb-spare-cells``, b02
     - 20 gates and 2 flops of 5 clusters used
     - spare table of the hand-off, e02
     - 26 clusters, 315 gates, flops and ties, 16 bit cells, 42.4 um2
     - ``make revc-spare-cells``, c06
   * - Outline, starting utilisation
     - 11,902 um2, 53% within 2 points, spares counted
     - 54.40%
     - ``make revb-utilisation``, b02
     - unchanged
     - frozen ``outline``, e02
     - 54.70%
     - ``make revc-utilisation``, c06
   * - Pins
     - the part's
     - 347 pins, 369 shapes, equal
     - ``make revb-lef-pin-compare``, b02
     - equal
     - ``make eco2-lef-pin-compare``, e02
     - 347 pins, 369 shapes, equal
     - ``make revc-lef-pin-compare``, c06
   * - Setup, all modes and corners
     - slack >= 0
     - +29.1 ps (func, SS)
     - b02
     - +29.1 ps (func, SS)
     - e02
     - +23.0 ps (func, SS), target +20 ps
     - c06
   * - Hold, all modes and corners
     - slack >= 0
     - +11.9 ps (FF)
     - b02
     - +11.9 ps (FF)
     - e02
     - +4.1 ps (FF)
     - c06
   * - Insertion delay and skew of ``clk`` at SS
     - at most 350 and 80 ps
     - 209.9 ps, 33.3 ps
     - ``make revb-clock-report``, b02
     - 209.9 ps, 33.3 ps
     - ``make eco2-clock-report``, e02
     - 218.8 ps, 37.1 ps
     - ``make revc-clock-report``, c06
   * - SLVT share
     - at most 28%
     - 4.63% of 28,037 cells
     - ``make revb-slvt-share``, b02
     - 4.63%
     - ``make eco2-slvt-share``, e02
     - 2.56% of 27,145 cells, ECO 2's or less
     - ``make revc-slvt-share``, c06
   * - Power at the workload, TT
     - reported
     - 48.7 mW
     - b02
     - 48.7 mW
     - e02
     - 45.3 mW, of it cells 15.14 mW, 18.6% below ECO 2's
     - c06
   * - Leakage at SS
     - revision C not above ECO 2
     - not run
     - 
     - 0.133 mW
     - ``make eco2-power-corners``, release 1.4
     - 0.106 mW
     - ``make revc-power-corners``, c06
   * - Static IR drop
     - at most 2% per rail
     - 0.85% (VSS)
     - b02
     - 0.85% (VSS)
     - e02
     - 1.20% (VDD)
     - c06
   * - DRC, LVS, routing, crossings
     - clean
     - clean
     - b02
     - clean
     - e02
     - clean
     - c06
   * - Coverage, mutants
     - sign-off limits
     - 839 of 839 lines, 286 of 286 branches; 29 of 30, 20 of 20
     - b02
     - 846 of 846 lines, 288 of 288 branches; 29 of 30, 20 of 20
     - e02
     - lines and branches 100%; mutants 100%, control 95%, the survivor proved equivalent
     - c06; ``make revc-mutant-proof``
   * - Equivalence
     - equal to the RTL
     - the final netlist equal to revision B's RTL
     - ``make revb-revb-layout-proof``, b02
     - 5,020 registers equal to the patched RTL's synthesis; the own proof without a verdict
     - e02; ``make eco2-layout-proof``
     - the final netlist equal to revision C's RTL; the gates equal to ECO 2's RTL, each ring's unit equal to ECO 2's from a reset
     - ``make revc-revc-layout-proof``, ``make revc-rtl-proof``, ``make revc-rings-proof``, c06
   * - Metal-only change
     - no cell changed, M5 to M7 and their vias held
     - 
     - 
     - 0 cells added, removed, moved, resized; 48 nets rerouted of 51 planned; frozen 14 of 14
     - e02
     - not applicable, a full-mask revision
     - 
   * - Released base
     - a rebuild equals the released DEF and GDS
     - af70918a456920ef, 55f13293c6de05ef
     - ``revb/released.sha256``
     - the ECO stops on a moved cell
     - ``make test-eco2-base-check``, e02
     - final DEF 1b4254af4124534d, GDS 0a8f7c73af25301e
     - c06, c07
   * - Scan chains
     - every chain shifts
     - 9 chains, 608 to 609 and 161 flops
     - ``make revb-scan-shift``, b02
     - the same chains
     - ``make eco2-scan-shift``, e02
     - 9 chains, 611 or 612 and 160 flops
     - ``make revc-scan-shift``, c06
   * - Resets, four-state, window checks
     - no fault
     - pass
     - ``make revb-own-checks``, b02
     - pass
     - ``make eco2-own-checks``, e02
     - pass
     - ``make revc-own-checks``, c06
   * - Liberty models against routed timing
     - within 5 ps or 2%
     - 8,184 arcs, none over, largest 7.33 ps of 9.02 allowed
     - ``make revb-liberty-check``, b02
     - 8,184 arcs, none over
     - ``make eco2-liberty-check``, e02
     - 8,184 arcs, none over, largest 7.35 ps of 9.73 allowed
     - ``make revc-liberty-check``, c06

The four layouts mended by ECO 3 are held to their bases' limits. Runs m02
to m05 are their recorded sign-offs (commits 2c59af7 to 602f0b9), with the
own checks and corner power on the same layouts (run record m01). Their
figures are given below; those that a metal edit cannot change (latency,
outline, clock tree, SLVT share) were measured again on the mended layouts
by the own checks and came out as their bases'.

.. list-table:: Targets of the layouts mended by ECO 3
   :header-rows: 1

   * - Target
     - Specification
     - Part (ECO 1)
     - Grade
     - Revision B (ECO 2)
     - Revision C
   * - Sign-off
     - SIGNOFF PASS
     - m03
     - m04
     - m05
     - m02
   * - Setup, all modes and corners
     - slack >= 0; revision C +20 ps
     - +43.9 ps
     - +35.5 ps
     - +29.1 ps
     - +23.1 ps
   * - Hold, all modes and corners
     - slack >= 0
     - +11.3 ps
     - +10.5 ps
     - +11.9 ps
     - +4.0 ps
   * - Metal edit
     - no cell changed, only the planned nets
     - 0 cells added, removed, moved or resized; 3 nets rerouted
     - the same
     - the same
     - the same
   * - Final netlist against the mended RTL
     - equal; the base refused
     - equal; refused
     - equal; refused
     - equal; refused
     - equal; refused
   * - Power at the workload, TT
     - reported
     - 48.7 mW
     - 55.3 mW
     - 48.7 mW
     - 45.3 mW
   * - Standard cells' power, TT
     - revision C at most 16.730 mW
     - 18.565 mW
     - 21.185 mW
     - 18.589 mW
     - 15.138 mW
   * - Leakage at SS (``make power-corners``)
     - revision C not above ECO 2
     - 0.137 mW
     - 0.218 mW
     - 0.133 mW
     - 0.106 mW
   * - Static IR drop
     - at most 2% per rail
     - 0.92%
     - 0.97%
     - 0.85%
     - 1.20%
   * - Liberty models against routed timing
     - within 5 ps or 2%
     - none over
     - none over
     - none over
     - none over
   * - Coverage, mutants
     - sign-off limits
     - lines and branches 100%; 29 of 30, 20 of 20
     - the same
     - the same
     - lines and branches 100%; mutants 100%, control 95%
   * - ``rs_`` pins across register resets
     - change only at rising ``reg_clk`` edges
     - ``make eco3-rs-reset`` on the part's mended RTL
     - the part's RTL
     - ``make eco3-rs-reset``
     - ``make eco3-rs-reset``
   * - ``rs_`` pins' asynchronous cone, final netlist (run m14)
     - only rising ``reg_clk`` registers, no input port
     - 81 registers, 165 gates
     - 81 registers, 165 gates
     - 81 registers, 166 gates
     - 81 registers, 166 gates
   * - Own checks (run m14)
     - all pass
     - 33 of 33
     - 37 of 37
     - 35 of 35
     - 47 of 47

The pair on revision C with ECO 3 (run a08) gave setup +94.0 ps and hold
+13.6 ps at the top, +14.9 ps and +4.3 ps flat (``make pair-flat-timing``),
the register hop across the seam setup 2773.5 ps and hold 93.6 ps flat,
90.56 mW with each copy at its own run's power, and a drop of 0.757% in the
sign-off (0.735% on the grid alone by ``make pair-grid-drop``, 1.932% with
the copy's by ``make pair-drop-sum``). The hop's least setup path now starts
at the north copy's retimed register reset, which ECO 3 puts behind the
``rs_`` gates.

The plan first estimated 47,000 cells, before any synthesis. Both legal
sample widths near the top of the range came out near half of it (22,208
cells at 12 bits, 23,448 at 13), because the asymmetry corrector's squarers
and products were about a quarter of their estimate (run records r01 and
r02). The planned size was corrected at that synthesis to about 25,000 cells
at 13 bits, the chosen width, with a ceiling of 50,000. No logic is added to
reach a size. The fixes of the second review added 1,477 cells.

Slacks through the register files rest on the kit's typical-only Liberty
view, and the drop analysis counts each register file at the specified 3 mW
(3.4 mW in the grade), so both are estimates there.

4 Known limitations
===================

The items below were not run, rest on estimates, or are known weaknesses.
The README lists those that are open for the latest release.

* The six layouts up to revision C as released (release 1.0, ECO 1, the
  grade, revision B, ECO 2 and revision C) keep the register reset's forcing
  of the ``rs_`` outputs between ``reg_clk`` edges, which ECO 3 mends. They
  stay in the tree as released and ``make signoff-earlier`` signs them off;
  the delivered layouts are the four with ECO 3 and the pair.
* ECO 3's seam test runs the RTL with one fixed lag (60 ps) of the seam's
  control nets behind its data nets, and the reset edge at 30 ps before the
  taking edge and at every phase of the cycle. The mended pins change only
  at rising edges, so the outcome no longer rests on the lag, but no
  simulation with the layout's delays of the seam was run. What stands for
  it is static: the cone check shows that in each mended final netlist the
  pins change only after rising ``reg_clk`` edges, and the pair's flat
  timing times those paths across the seam (run record m14).
* Revision C's RTL is shown equal to ECO 2's in two parts, the gates at the
  top (``make revc-rtl-proof``) and each ring's unit from a reset (``make
  revc-ring-proof``, ``make revc-rings-proof``). A single proof of the whole
  RTL from a reset ended without a verdict and is not used. The sign-off's
  own RTL comparison of revision C leaves 795 of 16,686 compare points on
  random cycles (run c06).
* Revision C's hold margin is +4.1 ps at FF, against ECO 2's +11.9 ps,
  since hold repair stops 5 ps above the limit. The pair's flat timing finds
  +4.4 ps from ``scan_in[0]`` at FF (run record a02).
* Revision C's static drop is 1.20% (VDD) in run c06, against 0.75% in run
  c03 at the same power. The worst node lies on the M1 rail at a leaf clock
  buffer near (84.2, 32.7) um, and the average drop is unchanged (0.83 mV).
* Revision B's setup margin (+29.1 ps) is 14.8 ps below the part's. The
  spare clusters are not the cause: no spare cell is on revision B's or
  revision C's 200 worst paths, and a rebuild without the spare stage was as
  slow after timing repair. The loss comes from another synthesis of the
  patched RTL and another outcome of setup repair (run record c03, section
  6). Why the repair kept its logic rebuild in the part and took it back in
  revision B was not found.
* The synthesized netlists of every layout hold about 3,000 cells with one
  internal net on two inputs (AO32 with A2 and A3 joined, and similar forms),
  since the kit's AO32x1 is smaller than its AO22x1. Only revision C's 12
  port cells are remapped (run record c06). No check shows a fault from the
  internal ones.
* The corner power (``make power-corners``) was not run on revision B, and
  neither it nor the hop timing across an abutted pair on ECO 2. The pair is
  built and timed flat with revision C with ECO 3 only.
* The pair's sign-off leaves two items open (``signoff/pending``): the
  copies' own port buffers are not counted, and the 512 port nets carry no
  parasitics. Own checks stand in for each (specification section 13.5).
  Since the specification's limits count each copy at its own run's power,
  the pair's power and drop checks run and pass.
* The pair's grid drop comes from two analyses of the same grid six times
  apart (0.13% and 0.735% on VDD), and the check takes the worse. The cause
  of the difference was not found.
* Three mutants of the south copy's RTL survive the pair's bench in runs
  a08 and a09, so it kills 28 of 30 and 19 of 20: a reset write of the
  reader's index pipeline that is lost, so one entry keeps its value through
  a core reset; the asymmetry corrector's partial sums loaded during reset;
  and a core reset that sets the baseline loop's table-update stage
  ``table_2`` to 1. ``make survivor-proofs`` shows each unseen at its unit's
  ports after a core reset of four cycles from any state, and ``make
  test-survivor-proofs`` refuses six variants that a pin shows (run record
  p02); both run in CI (run record p03). The index mutant is proved unseen at the table register files' pins
  only while each pin's enable is high: the adaptation copy's read address
  differs while its read is off. The claim for the index and ``table_2``
  mutants joins a bounded window, which ends with every register equal, and
  an equivalence with the reset low; that a later reset starts from a state
  the window already covers is an argument, not one machine-checked proof.
  The reader's cut units are sound because each of their registers has a
  reset, which was read from the RTL and is not checked, and the clock
  gates' latches are not modelled.
* ECO 2's mapping onto spare gates was made by hand from nets found by
  random simulation (``scripts/eco_find_nets.py``), and only the equivalence
  check confirms it.
* The model writer shortens a port's minimum data delay in the shift models
  where the port reaches a flop both directly and through a gate whose other
  inputs come from scan flops held in shift. ECO 1 removed the one such cone
  that set a port's hold (``rn_ack`` into ``err_stage``). The
  ``rdata_stage`` and ``ack_stage`` cones of the same port still have that
  form but do not set its hold. Why the writer does this could not be seen
  (run record e01).
* The latest path to ``out_valid`` starts at the core reset synchroniser, 55
  to 78 ps after the reader registers' on the rising edge (FF to SS), and the
  models carry it within 0.5 ps. The late falling arc comes from the same
  flop and is up to 89 ps pessimistic. When ``rst_n`` is asserted,
  ``out_valid`` is forced low without a clock, at most 468 ps later at SS,
  and no model arc holds that path (run record o01).
* The ``out_valid`` miss of scratch layout x1 was an offset of about 10 ps on
  its earliest and latest rising arcs alike, not a missing start point. Its
  cause was not found (run record o01).
* The reset sweep on the final netlists runs with zero delay, so it shows the
  logic's answer to a reset at every phase but not timing inside the netlist,
  which the sign-off's crossing and timing checks cover. It leaves out the
  RTL run's checks of internal nets (reset alignment, handshake payloads),
  which a flat netlist does not keep (run record t01).
* The corner power figures use the flow's one SPEF at every corner, and the
  register files at their specified power at every corner.
* Register-file timing and power rest on the kit's typical-only view and on
  the specified 3 mW each (3.4 mW in the grade).
* DRC ran on 36 of the 130 windows. The kit has no antenna rules and no
  device-level LVS.
* The RTL comparison held ``scan_en`` at 0, and 565 of the part's 16,589
  compare points rest on random cycles. The proofs of ECO 1 hold ``scan_en``
  at 0 too.
* The sign-off's lock check confirms that a configuration includes the
  locked limits only for a configuration named after a limits file. In
  release 1.4.1 it passed in every run, with three items for release 1.0's,
  the grade's and revisions B's and C's configurations and two for ECO 1's
  and ECO 2's, which include the part's and revision B's files.
* The hand-off manifest of release 1.1 labels the GDS and SPEF with release
  1.0's make targets (run record s11 to s13). Later builds name ``make
  eco1``.
* Chip-level pin access and flat timing of the abutted pair were not tried.
  The hop timing across the pair (integration section 5.1) was measured on
  the part only, and a pair with one copy of each grade was not timed.
* The survivor mutant's proof assumes that the detector's stage-0 register
  resets with it and that ``TA_ON`` keeps its reset value for 128 cycles
  after release (run record p01). The second window assertion,
  ``window_one_at_a_time``, was never seen to fire, because the register bank
  cannot issue a window read and write together.

5 Hand-off views
================

``make handoff`` builds the part's hand-off into ``build/views/handoff`` from
its final layout, ECO 1's. ``make g1200-handoff``, ``make revb-handoff``,
``make eco2-handoff`` and ``make revc-handoff`` build those of the grade,
revision B, ECO 2 and revision C under their build folders, and the last three
add ``spare_cells.tsv``, the spare and bit cells with their places, ties and
use. ``make eco3-NAME-handoff`` (NAME part, grade, revb or revc) builds
that of a layout mended by ECO 3 under ``build/eco3/NAME``; these are the
views to deliver, and ``make pair-handoff`` builds the pair's. Each holds the GDS, the LEF abstract, the timing netlist and one with
physical cells and supply pins for the chip's LVS, SPEF, the SDC of each mode
(as written in ``constraints/`` and resolved by the timer), Liberty models at
SS, TT and FF in both modes (one session a corner and mode), the Liberty
comparison report, the LEF pin check and a manifest with the grade, the run,
and the target, source and checksum of each file. It fails when a check fails,
after writing the whole folder. The integration notes are the datasheet for
placing two copies on the chip.
