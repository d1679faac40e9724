.. ---------------------------------------------------------------------------
.. q01_late_sign.rst : the sign of stage 11's saturation, a fault that no
..                     case reached, and the segment of test=limits that
..                     reaches it
.. ---------------------------------------------------------------------------

=====================================================================
Run q01: the sign of the late correction's saturation
=====================================================================

1 The fault and why no case showed it
=====================================

Stage 11 of each reader's pipeline (``rtl/nlc_baseline.sv``) forms the late
correction, the sum ``z - (b_now - b_then)`` of W+2 bits, and saturates it
to the W bits of ``y``. Where the sum's three top bits differ, the saturated
``y`` takes its sign from the sum's top bit, bit W+1. A one-line fault that
takes the sign from bit W instead passed every test in CI at 05b9b86:

.. code-block:: text

    rtl/nlc_baseline.sv, line 122
    right:  y_11[i] = {late[i][W+1], {(W-1){~late[i][W+1]}}};
    fault:  y_11[i] = {late[i][W+0], {(W-1){~late[i][W+1]}}};

Bits W+1 and W of the sum differ only where it lies at or above 2^W or
below -2^W, which is beyond twice the sample range (8192 at W = 13). ``z``
lies within the sample range and the estimate's change within twice of it,
so the sum gets there only when the estimate swings from near one rail to
near the other while a group is in flight, with the table's offset pushing
``z`` the same way.

A probe, run on 23 December, watched the reference model's stage 11 while
each of the ten cases of ``tests/gen_cases.py`` at 05b9b86 was generated at
sample width 13 (the part's version) and recorded every valid sample's sum.
No case reached the fault's range:

.. code-block:: text

    case          reader A         reader B         samples per reader  beyond +-2^13
    workload      -4232..3675      -4002..4105      65760               0
    core_reset    -4096..3637      -4096..3223      13896               0
    reg_reset     -3203..3501      -3456..3268      16744               0
    master        -3112..3520      -3569..2896       4256               0
    asperity      -4252..3895      -4195..4121      11680               0
    latency       -3201..3616      -3426..3205       6568               0
    window        -3797..3546      -3430..3856      11512               0
    wander        -2247..2381      -3799..3637      12264               0
    table_order   -2836..2678      -2639..2304      16992               0
    limits        -4251..4064      -4096..4415       6160               0

So no output of the bench could differ under the fault: it was missed by
the cases, not unseen at the ports. The probe is not committed; the model
test of section 2 holds the same watch over ``test=limits``.

2 The new segment of test=limits
================================

Commit d2eb627 adds a last segment to ``test=limits``, opened by the
comment "estimate swung from rail to rail under groups in flight: late
correction beyond twice the range". After a core reset, each reader runs
with the baseline loop alone at its largest target and gains of 0; reader
A's table entry 0x00 holds the largest positive offsets and reader B's
entry 0xFF the largest negative ones. A hundred cycles of constant samples
hold each estimate at one rail (A at +127 with decisions 0x0, B at -128
with 0xF), then sixty cycles turn the decisions over, so that the
estimates run to the other rail while the groups of the first rail are
still in the pipeline. Only ``tests/cases/limits.txt`` changed among the
generated cases; its deadline is 22020 cycles and it compares 710 cycles.

With the segment, the same probe gives for ``test=limits`` at d2eb627:

.. code-block:: text

    limits        -4251..10208     -10239..4415      7736               52 (28 on A, 24 on B)

Commit cd5e7b9 adds ``tests/model/test_late_reach.py``, which runs the same
watch inside pytest and asserts that every sum fits W+2 bits, that reader
A's largest is at least 2^13 and reader B's smallest below -2^13, each on
at least four samples. On the generator of 05b9b86 it fails, as it must:
``assert 4064 >= 8192``. On cd5e7b9 it passes, with the other 153 model
and script tests.

3 The planted-fault check
=========================

Commit 1a643ac adds ``make test-limits-late-sign`` (``planted.mk``). It
copies the RTL, applies ``tests/faults/baseline_late_sign.patch`` (the
fault of section 1) to the copy, builds the part's bench on both, and runs
``test=limits`` on each. It passes only if the RTL gives BENCH PASS with
exit 0 and no error line, the copy gives BENCH FAIL, the copy's first
mismatch lies after the segment's comment in the case file, and mismatches
are reported on both ``out_a_data`` and ``out_b_data``. Run on 23 December
at cd5e7b9, on a fresh build folder:

.. code-block:: text

    limits_late_sign: RTL, test=limits: BENCH PASS (exit 0, build/checks/planted/limits_late_sign/rtl.log)
    limits_late_sign: planted copy, test=limits: BENCH FAIL, 52 errors, first at case line 836 (segment from line 659)
    limits_late_sign: the planted fault is caught on out_a_data out_b_data, as it must be

    ERROR 3842000 ps, case line 836, clk cycle 4083: out_a_data sample 0 expected 511 got 0

The 52 errors are the 52 samples of section 2 whose sum lies beyond the
range: each output word of 10 bits saturates to +511 (A) or -512 (B) in the
model and to 0 in the faulty copy.

The check was seen to fail on bad inputs, by hand, before it was committed:

* with ``tests/cases/limits.txt`` of 05b9b86 it stops at once, since the
  file holds no segment comment (exit 2: "has no comment");
* with that file and only the comment added before its last ``read_loops``,
  the faulty copy passes, and the check stops with "BENCH PASS ... the
  planted fault was not caught" (exit 2).

The check runs in CI in the part's group, after the part's function checks.

4 The other levels and the final netlists
=========================================

The segment runs at every level whose bench CI runs: the function checks of
the part, the grade, revision B, ECO 2, revision C and the four layouts
mended by ECO 3 passed in CI of 1a643ac (a fresh clone with an empty HOME:
56 steps passed, wall time 675 s), the part's with bench 14 of 14, lines
and branches 100%, mutants 96.7% and control mutants 100% (the sign-off's
own mutant set, which does not hold this fault).

By hand, on revision C with ECO 3 in the RTL (its generated cases and its
bench copy), the same planted fault gives the same result: the reference
BENCH PASS, the faulty copy BENCH FAIL with 52 errors, the first at case
line 836.

The sign-off command's gate-level simulation was run alone on the final
and synthesised netlists of the part and revision C, both with ECO 3
(``signoff run ... --only gatesim``, signoff 1.6d; ``-j 6`` on the part,
``-j 12`` on revision C), with the new
segment in ``test=limits``:

.. code-block:: text

    laredo_nlc_eco3_part: PASS  gatesim      20 of 20 items passed, 69 s
    laredo_nlc_eco3_revc: PASS  gatesim      22 of 22 items passed, 90 s

    final/test=limits and synth/test=limits, each netlist, seed1 (same from seed2, seed3, ones):
    summary: 859 case lines, 710 compared cycles, 67 register transactions, 3 resets, 4335 clk cycles
    BENCH PASS

Each run's first try, on a new machine, stopped before any simulation
because an input was not yet built (the part's ECO 3 bench copy, made by
``make eco3-inputs``; revision C's generated cases, made by ``make
revc-cases``); the runs above followed once those were built.

The sign-off runs of the delivered layouts (m02 to m05) and of release 1.6
(m06 to m13, a09) were made before the segment was added and are not run
again here; the layouts and RTL are unchanged, and the gate-level runs
above are the only sign-off steps run with it.

5 CI of e61f9c8
===============

``.ci/run`` on a fresh clone of e61f9c8, which holds the new segment, its
model test and the planted-fault check, with an empty HOME and an empty
build folder, the machine otherwise idle (16:42 to 16:54 UTC, 23 December):

.. code-block:: text

    16:43:23 part   model-test                 PASS    16 s
    16:45:35 part   function-checks            PASS   132 s
    16:52:03 part   eco3-part-function-checks  PASS   174 s
    16:52:04 part   test-limits-late-sign      PASS     1 s
    16:54:29 pair   test-survivor-proofs       PASS   315 s
    wall time 703 s
    ci: 56 passed, 0 failed

    limits_late_sign: planted copy, test=limits: BENCH FAIL, 52 errors, first at case line 836 (segment from line 659)
    limits_late_sign: the planted fault is caught on out_a_data out_b_data, as it must be

The model step ran 154 tests. The whole run took 11 min 45 s.
