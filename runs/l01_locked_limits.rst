.. ---------------------------------------------------------------------------
.. l01_locked_limits.rst : outline goal and corrected size ceiling
.. ---------------------------------------------------------------------------

==========================================
Run l01: limits changed at RTL freeze
==========================================

1 Change
========

The sign-off limits now hold the outline fixed at RTL freeze as a goal,
``die_area_um2`` at most 11,902.5 um2 (128.898 x 92.340 um), and a cell
ceiling of 50,000, twice the planned size as corrected at the first
synthesis (about 25,000 cells at a sample width of 13). The specification,
section 9, and the README give the corrected size and why the first estimate
of 47,000 was not reached.

2 Run
=====

The limits were checked on the layout of run r07, rebuilt by ``make gds`` at
commit 4193e9b (final DEF identical to run r07's), with
``signoff run signoff/laredo_nlc.toml --only lock,design,bench,placement,goals``.
The bench had to run too, because the goals include the measured throughput.
A first run with ``--only lock,placement,goals`` stopped on that figure
(``this run measured no figure bench_samples_per_cycle``).

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  bench        14 of 14 items passed, 100 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_samples_per_cycle=8 die_area_um2=11902 core_area_um2=11429 cell_area_um2=4119.5

The cell ceiling is judged by the size check, which this run left out; the
whole sign-off run that follows judges it.
