.. ---------------------------------------------------------------------------
.. c02_flow_measures.rst : clock tree, hold repair and recovery for power
.. ---------------------------------------------------------------------------

===================================================================
Run c02: the flow's measures for power, on revision B's RTL
===================================================================

1 Method
========

Measures C4 to C6 of specification section 12.2 change the flow alone, so
they were tried on revision B's RTL, which stands in for revision C's, in
build folders of their own (``make REVISION=B REVB_DIR=...``, four pinned
threads, layout to GDS in 4 to 6 minutes). Each final layout was judged by
the sign-off's power and slack checks (``--only power,slack``), by
``scripts/power_breakdown.py``, by the own clock report at each corner and
by the SLVT share. Run c02-0, with no setting, gave revision B's figures
(48.727 mW, setup +29.1 ps, hold +11.9 ps), and the flow with every setting
unset rebuilt revision B's final DEF and GDS bit for bit in runs c02-8,
c02-14 and c02-16.

2 Runs
======

Cell power is ``power_mw`` less ``macro_power_mw``, in mW. Slack is the
sign-off's, skew at SS and clock-pin slew at TT, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Tree cells, mW
     - Hold buffers, mW
     - Setup, hold
     - SLVT %
     - Insertion, skew, slew
   * - 0
     - none
     - 18.588
     - 245, 2.695
     - 1,199, 0.542
     - 29.1, 11.9
     - 4.63
     - 210, 33, 37
   * - 1
     - leaves aimed at 60 ps
     - 18.180
     - 153, 2.334
     - 1,137, 0.441
     - 34.6, 9.0
     - 5.48
     - 200, 29, 43
   * - 2
     - delay cells for hold, margins 8, 5, 3
     - 18.285
     - 245, 2.694
     - 786, 0.285
     - 31.1, 9.2
     - 4.70
     - 210, 33, 37
   * - 3
     - 1, 2 and recovery at 15 ps
     - 17.780
     - 153, 2.335
     - 976, 0.367
     - 20.5, 8.7
     - 1.67
     - 222, 47, 43
   * - 4
     - 3 with a skew bound of 15 ps
     - 17.955
     - 225, 2.473
     - 896, 0.291
     - 22.2, 9.0
     - 1.62
     - 237, 42, 41
   * - 5
     - 3, hold on missed ends only, recovery at 20 ps
     - 17.672
     - 153, 2.329
     - 289, 0.171
     - 25.2, 3.0
     - 1.75
     - 218, 48, 43
   * - 6
     - 5 without recovery
     - 17.843
     - 153, 2.334
     - 281, 0.165
     - 24.8, 3.6
     - 5.29
     - 200, 29, 43
   * - 7
     - 5 with a power price in synthesis
     - 17.843
     - 157, 2.536
     - 266, 0.160
     - 28.0, 2.6
     - 1.29
     - 227, 52, 42
   * - 12
     - BUFx8 leaves, clock cells kept out of recovery, ECO hold margin 5
     - 17.644
     - 172, 2.286
     - 215, 0.125
     - 27.1, 4.3
     - 1.87
     - 204, 26, 42
   * - 15
     - final scripts
     - 17.636
     - 172, 2.285
     - 216, 0.126
     - 27.7, 4.5
     - 1.87
     - 204, 26, 41

3 Findings
==========

Clock tree (C4), 0.41 mW. The tree builder's own report showed
the leaves aimed at a 37.5 ps edge and 64 pins at most. Aimed at 60 ps at
SS, with 75 ps allowed at a sink, the leaves fell from 206 to between 117
and 133 and the tree's internal power from 0.91 to 0.62 mW, while the
registers' power did not rise. Naming BUFx8 as the leaf buffer stops the
builder from sizing leaves up to BUFx12f (0.2 mW in run 7). The tree's
switching power, 1.65 mW, is nearly all the registers' and register files'
clock pins and does not shrink. A tighter skew bound (run 4) cost 0.18 mW
and removed no hold buffer. An inverter tree, an RVT tree and a 25 um
cluster diameter were worse in trials on run 0's placement.

Hold repair (C5), 0.42 mW. The kit's delay cells HB1xp67 to HB4xp67 are
freed for hold repair only. Hold repair also padded ends that already met
the margin, 381 to 561 buffers at global route, until it was limited to the
ends under the margin. The margins are 8, 5 and 5 ps after the tree, at
global route and at the ECO stage. Hold at sign-off is thinner than revision
B's, +4.5 ps against +11.9 ps, and still passes. Run 13, with 271 delay
cells, passed the sign-off's DRC check.

Recovery (C6), 0.17 mW. The router's own power recovery took back every move
it tried, and slack spending did nothing. ``flow/power_recovery.tcl``
moves logic cells one threshold slower (SLVT to LVT to RVT) at global route,
where 20 ps of slack stay on each cell's paths and the design's worst slack
does not fall. Checking the cell's own paths alone let the worst slack fall
to 6.6 ps, because a slower edge at one input is carried to the output for
paths from the other inputs. Cells that drive a clock are kept out, since
moving them raised skew from 33 to 50 ps. Downsizing was worth 0.002 to
0.015 mW and is not used. Without recovery (run 6) the SLVT share and the
leakage at SS end above ECO 2's.

Synthesis with a price on power (run 7) gave nothing on random input
activity, and the locked bench writes no dump of the ports from which make
could give it the workload's, so it is not used.

4 Result
========

The recommended settings (run 15, now in revc.mk) save 0.95 mW at the final
layout, 18.588 to 17.636 mW, with setup +27.7 ps, hold +4.5 ps, insertion
delay 204 ps and skew 26 ps at SS, clock-pin slew 41 ps at TT, SLVT 1.87%
and leakage at SS 0.082 mW (ECO 2: 4.63% and 0.125 mW, leakage read by
OpenROAD's report_power at SS on the final database). The estimate for C4 to
C6 was 0.87 mW. Not run on these layouts: LVS, IR drop, antennas, gate-level
simulation and equivalence; DRC on run 13 only.
