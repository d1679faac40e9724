.. ---------------------------------------------------------------------------
.. c01_power_breakdown.rst : where ECO 2's workload power goes
.. ---------------------------------------------------------------------------

==============================================================
Run c01: power breakdown of ECO 2's layout on the workload
==============================================================

1 What was read
===============

Revision C must take back at least 10% of the standard cells' power at the
workload (specification section 12). Before any change, the power of ECO 2's
final layout was broken down from its sign-off run e02 (commit 948d653, DEF
c76968cab5f81aa4): the power check's groups and per-instance table
(``power/instances.tsv``, TT, extracted parasitics), the pin activity of the
gate-level workload run (``activity/activity.tcl``, between the workload's
start and end marks) and the exported netlist (``layout/final.v``).
``scripts/power_breakdown.py`` reads the three and prints the tables below;
``make eco2-power-breakdown`` runs it on the latest ECO 2 sign-off run.

The standard cells take 48.73 mW less the register files' 30.14 mW, so
18.59 mW. The target of revision C is 16.73 mW, a saving of 1.86 mW.

2 Groups
========

The sign-off's groups, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - ``clock_power_mw``
     - 3.038
   * - ``sequential_power_mw``
     - 8.990
   * - ``combinational_power_mw``
     - 6.561
   * - ``macro_power_mw``
     - 30.139
   * - ``leakage_power_mw``
     - 0.016
   * - ``power_mw``
     - 48.729

By kind of cell, from the per-instance table:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - registers (SDFHx1, SDFHx2)
     - 4,988
     - 8.923
   * - logic
     - 19,226
     - 5.904
   * - clock tree buffers and gates
     - 245
     - 2.696
   * - hold buffers of timing repair
     - 1,199
     - 0.542
   * - rebuffer cells of timing repair
     - 1,051
     - 0.352
   * - port buffers of timing repair (output, input)
     - 342
     - 0.105
   * - spare, tie and fill cells
     - 981
     - 0.068

Registers are half of the cells' power. An SDFHx1 whose data never moves
still draws 1.29 uW at 1.0625 GHz through its clock pin, and one with
moving data about 2 uW, so two thirds of the registers' power is their
clock. The clock tree's buffers add 0.91 mW of internal power and 1.76 mW of
switching, 1.24 mW of which is the registers' clock-pin load.

3 By unit
=========

Logic is given to the first named register or register file that its
output reaches. The clock tree and the repair cells are left out here.

.. list-table::
   :header-rows: 1

   * - Unit (reader A, reader B)
     - Cells
     - Registers, mW
     - Logic, mW
   * - baseline
     - 3,479, 3,479
     - 1.182, 1.173
     - 0.855, 0.844
   * - asymmetry corrector
     - 2,996, 3,007
     - 0.873, 0.915
     - 0.697, 0.791
   * - table
     - 1,666, 1,661
     - 0.790, 0.785
     - 0.391, 0.380
   * - asperity detector
     - 1,225, 1,195
     - 0.463, 0.460
     - 0.331, 0.319
   * - pattern correction
     - 664, 660
     - 0.632, 0.621
     - 0.124, 0.115
   * - reader (input, carries, output)
     - 770, 778
     - 0.390, 0.393
     - 0.325, 0.329
   * - delay buffer
     - 87, 90
     - 0.033, 0.032
     - 0.008, 0.009
   * - register bank, register port
     - 1,587, 416
     - 0.131, 0.050
     - 0.001, 0.002

4 By clock
==========

The twelve clock gates, with the enable's duty on the workload (the gated
clock's toggle rate over the clock's) and the registers each drives:

.. list-table::
   :header-rows: 1

   * - Gate (both readers)
     - Duty
     - Registers
     - Registers' mW
   * - ``u_table.u_icg_update``
     - 0.996
     - 304, 304
     - 0.660, 0.655
   * - ``u_baseline.u_icg_delta``
     - 0.983, 0.985
     - 72, 72
     - 0.158, 0.150
   * - ``u_asym.u_icg_lane``
     - 0.983, 0.984
     - 48, 48
     - 0.060, 0.059
   * - ``u_baseline.u_icg_coef``
     - 0.983, 0.985
     - 17, 17
     - 0.045, 0.047
   * - ``u_asym.u_icg_cacc``
     - 0.983, 0.985
     - 20, 20
     - 0.032, 0.032
   * - ``u_regs.u_icg_storage``, ``u_regs.u_icg_command``
     - 0.000
     - 280, 43
     - 0.000

Every gate of the readers is open in nearly every cycle, because decisions
return in every cycle and adaptation runs. The 3,629 registers on the
ungated ``clk`` take 7.04 mW, and the 168 on ``reg_clk`` 0.05 mW. Of the
registers on the ungated clock, 466 bits in 113 registers move less than
0.15 times a cycle summed over the register's bits (0.60 mW): the
configuration copies of the baseline and detector (``target_0``,
``gains_0``, ``level_0``, ``level_1``, ``ta_on_1``, ``ta_off_1``, the gain
selections), the register bank's core-side response and command registers,
the clear and fill counters, and the erase-flag carries. Behind the lane
gate, the asymmetry coefficient's four lane copies (96 bits) change less
than 0.23 times a cycle although the gate is open 98% of the time. The
per-register table is written by the script's ``--registers`` option.

The tree of ``clk``:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers (LVT)
     - mW
   * - roots of the gated branches
     - 14 BUFx16f
     - 0.183
   * - upper levels
     - 12 BUFx12f
     - 0.259
   * - leaves
     - 148 BUFx6f, 50 BUFx12f, 6 BUFx8, 3 BUFx4
     - 2.227

At the tree step it had 206 leaf buffers for 4,874 sinks (23.7 each), a
leaf slew aim of 37.5 ps, depth 4 to 5 and 6,727 um of wire.

5 Repair
========

Hold repair left 1,199 buffers (724 BUFx2, 475 BUFx4, all RVT) taking
0.54 mW. 533 of them drive another hold buffer, and 808 chains start at a
register's output: register-to-register paths such as the sample and
decision carries, and scan paths into ``SI``, which toggle with the
register's data in functional mode. Setup repair left 1,051 rebuffer cells
(0.35 mW).

6 What follows
==============

The groups behind the twelve gates are already gated, so a new gate with an
enable of the same duty saves nothing. What moves little is the quiet
registers on the ungated clock and the lane copies, and what can be taken
back elsewhere is in the tree, the hold buffers and the sizing. The
measures chosen, with their estimates, are in specification section 12.2.
