.. ---------------------------------------------------------------------------
.. p01_mutant_proof.rst : proof of the detector's surviving mutant
.. ---------------------------------------------------------------------------

=====================================================
Run p01: proof of the detector's surviving mutant
=====================================================

1 Mutant
========

The mutant check leaves one survivor in every draw, as in run s06. A run of
``signoff run signoff/laredo_nlc.toml --only design,bench,mutants`` at commit
4193e9b reported it as follows.

.. code-block:: text

    note: survivor 17 (all): bit 1 of a constant inverted in 'memwr_v2', in the
    logic of u_reader_b.u_ta.window_2 (Yosys's $memwr_v2, pin ADDR, bit 1 of 2)

Bit 1 of the address of one reset write in the second moving-sum stage of the
thermal-asperity detector is inverted. The zero of that lane goes to the lane
two away, and the lane keeps its value through a core reset. The note does
not say which lane, so every lane is proved.

2 Proof
=======

``make mutant-proof`` compares the detector with a copy, made from
``rtl/nlc_ta.sv`` in the build folder, in which the reset write of one lane
of ``window_2`` goes to the lane two away. Both start from any register
values, take one reset edge together and then the same inputs. Their flags and
state must be equal in every cycle after that edge. The harness is
``formal/nlc_ta_reset_proof.sv``, and SymbiYosys proves it by k-induction at
depth 8 with Yices. Any verdict other than PASS fails the target, a time-out
after 900 s included.

The proof covers the detector's outputs in functional operation of the RTL.
The rest of the macro reads the detector only through its flags and its state,
so the macro's outputs are equal as well. A later reset again leaves the lane
at some value and every other register at its reset value, which is the start
of the proof, so one reset stands for all of them.

The inputs are constrained as the table below gives, counting cycle 1 as the
first cycle after release. Each constraint is one that the design guarantees.

.. list-table:: Detector inputs in the proof
   :header-rows: 1

   * - Input
     - In the proof
     - Reason
   * - ``rst``
     - high in cycle 0, low after it
     - every register of the detector resets synchronously in one edge
   * - ``x0``
     - zero in cycle 1, free after it
     - the reader's stage-0 register resets with the detector
   * - ``ta_on``
     - 0x400 through cycle 128, free after it
     - the register bank resets with the core and takes no request before the
       table clear has ended (specification, section 4)
   * - ``ta_off``, ``enable``
     - free
     - left free, so register writes to them are covered

3 Results
=========

The jobs ran at commit 4193e9b with the changes of this record, on
4 threads. ``make -j2 mutant-proof`` took 2 minutes 29 seconds, and about 5
minutes without ``-j``. ``make test-mutant-proof`` took 3 seconds and passes
only when both observable variants end with a counterexample. The first of
them is the lost reset of the first stage, which the bench's core reset case
catches (BENCH FAIL on a copy of the RTL with that lane unreset).

.. list-table:: Verdicts of the proof jobs
   :header-rows: 1

   * - Job
     - Unreset lane
     - TA_ON fixed through
     - Verdict
     - Time
   * - lane0
     - ``window_2[0]``
     - cycle 128
     - PASS
     - 74 s
   * - lane1
     - ``window_2[1]``
     - cycle 128
     - PASS
     - 80 s
   * - lane2
     - ``window_2[2]``
     - cycle 128
     - PASS
     - 73 s
   * - lane3
     - ``window_2[3]``
     - cycle 128
     - PASS
     - 70 s
   * - first_stage
     - ``window_1[1]``
     - cycle 128
     - FAIL, outputs differ in cycle 6
     - 1 s
   * - early_write
     - ``window_2[1]``
     - cycle 1
     - FAIL, outputs differ in cycle 5
     - 2 s

Further runs on lane 1 bound the margins, as the next table shows. The first
and the last two used the make variables, the other a scratch copy of the
harness, which is not kept.

.. list-table:: Probes on lane 1
   :header-rows: 1

   * - Change
     - Verdict
   * - TA_ON fixed through cycle 2 only
     - PASS in 94 s
   * - ``x0`` free in cycle 1
     - FAIL, outputs differ in cycle 5
   * - depth 5
     - UNKNOWN in 12 s, the target fails
   * - time-out of 5 s
     - TIMEOUT, the target fails

The proof therefore needs TA_ON fixed for two cycles, where the design gives
at least 128. It also needs the stage-0 reset. With the first group free, the
sum of cycle 3 can add six new samples to the stale lane, up to 1,280, which
passes TA_ON. The earlier bound of four stale and four new samples rests on the
same reset. The property-directed engine of ABC was also tried in place of
k-induction and had not finished after 15 minutes.

4 Table window assertions
=========================

The assertions ``window_only_when_open`` and ``window_one_at_a_time`` of the
table were checked in every cycle with ``rst`` low, also before the first
reset. From random start values ``rst`` can be low at the first edge while the
window signals are random, and the first assertion then failed at 471 ps.
They are now armed by a flag that is set when ``rst`` is first seen high. Only
the assertions read it, so synthesis removes it. The synthesized netlist is
identical to that of commit 4193e9b, byte for byte, and synthesis gives one new
warning, on the start value of the flag.

``make window-checks`` runs the ten bench cases from random start values with
seeds 1 to 8, and ``make test-window-checks`` runs the window case on a copy
of the register bank without the window refusal, so that a window write with
TABLE_EN set reaches the closed table. The results are given below.

.. list-table:: Window assertions before and after arming
   :header-rows: 1

   * - Check
     - Commit 4193e9b
     - With the flag
   * - ``make window-checks``, 80 runs
     - 40 runs stop on ``window_only_when_open`` at 471 ps (seeds 3, 4, 5
       and 8)
     - 0 assertions, 80 of 80 BENCH PASS, 30 s
   * - ``make test-window-checks``, 8 runs
     - not run
     - 8 of 8 stop on reader A's ``window_only_when_open`` at 834,197 ps

The mutant check, rerun with the flag, drew the same 54 mutants with the same
verdicts, survivor 17 included. Only the run named for mutant 26 changed
(``test=asperity`` to ``test=wander``), and both runs catch it in either
build. The design and bench checks passed, and coverage stays at 100%, with
838 of 838 lines and 284 of 284 branches against 834 and 282 in run s06. The
flag's own lines and branches make the difference.

5 Not checked
=============

* The proof is on the detector's RTL. The inputs that it takes as given
  (``x0`` and ``ta_on`` after release) were read from the RTL and the
  specification and were not proved in the same run.
* Scan shift is outside the proof.
* ``window_one_at_a_time`` was not seen to fire on a planted fault, because
  the register bank never issues a window read and write together.
* The sign-off's RTL comparison of the netlist was not rerun with the flag.
  The netlist is unchanged, and the flag is a register of the RTL that no
  output reads.
