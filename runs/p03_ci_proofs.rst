.. ---------------------------------------------------------------------------
.. p03_ci_proofs.rst : the survivor proofs in CI, and a start fault of the
..                     sign-off's mutant check
.. ---------------------------------------------------------------------------

======================================================================
Run p03: the survivor proofs in CI, and a failed start of a mutant run
======================================================================

1 A CI run that failed on the sign-off command
==============================================

CI on a clean checkout of 51acf78, run on 23 December for 560 s, passed 52
steps and failed one, ``function-checks``, the part's function checks
in the sign-off command (signoff 1.6d, ``-j 4``). The command's lock,
design, bench and coverage checks passed; its mutant check stopped after
61 s because one bench run did not start:

.. code-block:: text

    ERROR mutants      0 of 1 items passed, 61 s
            error run: the bench did not start: prlimit: failed to execute
            .../build/signoff/ci-function/mutants/bench0/test=wander.sh: Text file busy

``test=wander.sh`` is the script that the command writes for each bench
run in its own output folder and then starts; "Text file busy" is the
system's answer when a file is started while some process still holds it
open for writing. No project file writes into that folder. The step had
passed in ``.ci/run`` on a fresh clone of the same commit on 22 December
(53 of 53 steps in 10 min 32 s; that commit holds no record of its own CI,
so it is recorded here). The same step passed in the run of section 3,
with the mutant check taking 142 s.

The fault is the command's, and a failed start fails the step: CI does not
repeat a step, and no step is changed to hide the fault. It is listed in the
README's open items. It was seen once in this project; how often it
happens was not measured.

2 The survivor proofs in CI
===========================

Commit 1ed0efa adds ``survivor-proofs`` and ``test-survivor-proofs``
(run record p02) to CI, as the last two steps of the pair's group, and
``.ci/run`` stops unless Yosys, ABC, SymbiYosys and Yices are on the path.
The steps run one solver job at a time. Run by hand on the same machine,
idle, before the commit:

.. code-block:: text

    table_reset: nlc_baseline with 'table_2 <= 1'b1;': PASS (exit 0, 6 s)
    index_reset: nlc_reader with 'if (s != 10) index_carry[s] <= '0;': PASS (exit 0, 188 s)
    partial_reset: nlc_asym with 'partial_lo[i] <= i == 0 ? partial_lo_next[i] : '0;': PASS (exit 0, 31 s)
    steady-table_reset: ... reset low: PASS, 2124 are proven and 0 are unproven. (exit 0, 29 s)
    steady-index_reset: ... reset low: PASS, 3582 are proven and 0 are unproven. (exit 0, 31 s)
    survivor-proofs: PASS, 3 mutants proved unseen at their units' ports
    ...
    test-survivor-proofs: all 6 variants were refuted, as they must

    real	10m25.441s

3 CI of 1ed0efa
===============

``.ci/run`` on a fresh clone of 1ed0efa, with an empty HOME and an empty
build folder, the machine otherwise idle (00:51 to 01:05 UTC):

.. code-block:: text

    00:59:16 pair   survivor-proofs            PASS   354 s
    01:05:20 pair   test-survivor-proofs       PASS   364 s
    wall time 841 s
    ci: 55 passed, 0 failed

The pair's group, until now the shortest, ends last: its two proof steps
take 12 min beside the other groups, against about 10 min for the rest.
The proofs' own lines in that run were the same verdicts as in section 2,
with the reader's window at 246 s and the refused variants at 7, 155, 133,
4, 32 and 32 s.

4 CI of f918414
===============

``.ci/run`` on a fresh clone of f918414, which adds the ``rs_`` cone check
and its 15 small cases (run record m14), with an empty HOME and an empty
build folder, the machine otherwise idle:

.. code-block:: text

    02:28:07 part   model-test                 PASS    13 s
    02:33:19 pair   survivor-proofs            PASS   243 s
    02:38:28 pair   test-survivor-proofs       PASS   309 s
    wall time 655 s
    ci: 55 passed, 0 failed

The model step ran 153 tests: the model's 138 and the cone check's 15.
