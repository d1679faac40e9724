.. ---------------------------------------------------------------------------
.. t01_bench_reset_race.rst : the bench's reset race, its fix and its guard
.. ---------------------------------------------------------------------------

===================================================================
Run t01 and sign-offs s18, s19, g06: the bench's reset race removed
===================================================================

1 The failure
=============

Release 1.2's bench failed ``test=core_reset`` at the grade's 833 ps on
release 1.1's RTL (run record g02), with these two lines and no others:

::

    ERROR 40109000 ps, case line 2015, clk cycle 48150: out_valid high while rst_n is low
    ERROR 56921000 ps, case line 2015, clk cycle 68333: out_valid high while rst_n is low

2 The cause
===========

The bench checks at every falling ``clk`` edge that ``out_valid`` is low
while ``rst_n`` is low. Its core reset sweep places each ``rst_n`` assertion
at an offset from a ``reg_clk`` edge and moved it 1 ps where it fell on a
rising ``clk`` or ``reg_clk`` edge (``off_edges``), although the comment above
that function states the rule for every clock edge. At 833 ps two assertions
fell exactly on a falling ``clk`` edge. In that time step the process that
checks ``out_valid`` ran after ``rst_n`` fell and before the design's
asynchronous reset had forced ``out_valid`` low, so it read the old value.
Whether the check saw the reset or not depended only on the order in which the
simulator wakes processes within one time step. It was not a design fault: the
RTL forces ``out_valid`` low in the same time step.

The other benches drove resets on clock ticks, that is in the time step of a
falling ``clk`` or ``reg_clk`` edge, by design. Those were ordered within one
process and did not race, but they broke the same rule.

3 The bench change
==================

Every change to ``tb/`` against release 1.2's bench (commit a380c8f), with
its reason. The other reasons that the job allowed were the grade's period
and the netlist sweep; no check was removed or weakened.

.. list-table:: Changes to the benches
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``nlc_bench_common.svh``
     - The clock tasks write the schedule of both clocks. ``clock_edge_at``
       knows both edges of ``clk`` and ``reg_clk``; ``clear_of_clock_edges``
       moves a time 1 ps at a time until it holds none;
       ``step_clear_of_clock_edges`` waits that long where the present time
       step holds an edge.
     - The rule for every clock edge, rising and falling, at any period, in
       one place for all benches.
   * - ``nlc_bench_common.svh``
     - The guard: each edge of ``clk``, ``reg_clk``, ``rst_n`` and
       ``reg_rst_n`` notes its time step, and a reset edge that shares one
       with a clock edge stops the run with ``ERROR ... reset edge race``
       and the bench's FAIL line, in either order of the two. At the first
       rising ``clk`` edge it checks that it reads time to the ps, and stops
       the run if not. Each bench names its verdict word (``VERDICT``).
     - So that another period or offset cannot bring the race back unseen.
   * - ``nlc_bench_common.svh``
     - ``bench_time_ps`` reads ``$realtime`` through a variable;
       ``clk_period_from_plusargs`` reads ``+period_ns``.
     - One simulator read ``$realtime`` as the integer time inside a longer
       expression (0 at 417 ps), which would blind the guard. The period for
       the reset, latency and four-state benches.
   * - ``laredo_nlc_tb.sv``
     - ``off_edges`` is ``clear_of_clock_edges``; the core reset sweep's
       release is placed by it too (it was the assertion plus eight periods,
       which can fall on a ``reg_clk`` edge). The resets driven on a tick
       (``core_reset_pulse``, the port reset after a write, power-on) step
       1 ps clear first.
     - The race at its cause; every assertion and release of both resets.
   * - ``chain_tb.sv``
     - The same for its resets, and the guard also watches south's
       ``reg_rst_n``.
     - The same rule for the chain's third reset.
   * - ``reset_tb.sv``
     - The clock from ``+period_ns`` (941 ps by default, low for the longer
       half as before); the core reset's length eight periods of it. Each
       trial's assertion and release is moved 1 ps where it would fall on an
       edge of either clock; the sweep's offsets and the ±3 ps edge trials
       keep their distances. Power-on steps clear first.
     - The grade's period; the sweep's zero distances. At 941 ps the offset
       of 14,000 ps, for one, fell on a falling ``reg_clk`` edge.
   * - ``reset_tb.sv``
     - Under ``RESET_TB_NETLIST`` the alignment and payload checks, which
       watch nets inside the RTL, are left out and a NOTE says so.
     - The sweep on the final netlists.
   * - ``latency_tb.sv``, ``xcheck_tb.sv``
     - The clock from ``+period_ns``, split as in the main bench (it was
       ``CLK_PERIOD_NS / 2`` per half, which the 1 ps time step rounds up to
       471 ps, so these two benches ran at 942 ps before); resets step clear
       of the clock edges.
     - The grade's period; the rule.

Release 1.2's two bench files are kept unchanged in ``tests/release_1_2`` for
the race evidence below.

4 Before and after
==================

``test=core_reset`` on release 1.1's RTL, the grade's and ECO 1's RTL
(``make g1200-core-reset-race``; the 832, 834 and 941 ps runs of release
1.2's bench were run by hand from the same build):

.. list-table:: ``test=core_reset``
   :header-rows: 1

   * - Bench
     - 832 ps
     - 833 ps
     - 834 ps
     - 941 ps
   * - release 1.2
     - pass
     - **2 errors** (above)
     - pass
     - pass
   * - present
     - pass
     - pass
     - pass
     - pass

Both benches run the same 2,015 case lines, 53 resets and 73,276 clock
cycles at 833 ps (73,263 at 832, 73,179 at 834, 71,693 at 941), and their
core reset sweeps split alike, 198 reads answered with the value and 50 with
``rs_err`` at 833 ps (173 and 75 at 941 ps), so the 1 ps moves changed no
trial's outcome there.

``make g1200-core-reset-race`` passes and prints this table's rows on every
build; its failure test, which puts release 1.2's bench in the present one's
place, sees the check refuse it.

All ten bench runs pass at 833 and 941 ps on release 1.1's RTL, and the
chain, latency, four-state and reset benches pass at 833 ps in the grade
(``make g1200-chain-bench``, ``g1200-latency``, ``g1200-xcheck``,
``g1200-resets``) and at 941 ps in the part. The latencies stay 12 and 7
cycles in both.

5 The guard and the fault
=========================

The guard's failure test (``make test-reset-guard``, in the own checks and
CI) builds the main bench with the falling-edge condition taken out of a
copy of the include, one line, and runs ``test=core_reset`` at 833 ps. The
power-on release of ``rst_n``, driven on a falling edge, stops it:

::

    ERROR 33320 ps, reset edge race: rst_n rising edge in the time step of a
    falling clk edge; a reset edge must not share a time step with a clock edge
    BENCH FAIL
    test-reset-guard: the bench without the falling-edge rule stopped on the
    guard at 833 ps, as it must

The fault entry of ECO 1's and the grade's sign-off configurations plants
``tests/faults/out_valid_clocked_reset.patch``, which takes the unretimed
reset out of ``out_valid``, so that only the clocked reset of the valid
registers pulls it low. ``signoff run ... --only faults`` caught it in both:

::

    ECO 1 (941 ps):  caught by bench:run/test=core_reset: BENCH FAIL, after:
      ERROR 884000 ps, case line 315, clk cycle 939: core reset in traffic:
      out_valid not low at the assertion of rst_n
    grade (833 ps):  caught by bench:run/test=core_reset: BENCH FAIL, after:
      ERROR 791000 ps, case line 315, clk cycle 949: core reset in traffic:
      out_valid not low at the assertion of rst_n

The bench stops after 300 errors, before its sweep. To see whether the sweep
alone would miss the fault at either period, a probe copy of the bench
without the error limit (not committed) ran the faulty RTL: every one of the
248 sweep trials at 833 ps and at 941 ps failed on "out_valid high while
rst_n is low" (369 and 373 errors in the sweep). The sweep misses it at
neither period, so no better test was needed.

6 The reset sweep on the final netlists
=======================================

``make resets-netlist`` runs the reset bench's sweep on the final netlist
with the kit's cell models and their specify blocks off, so with zero delay:
ECO 1's netlist at 941 ps and the grade's at 833 ps, each in about 95 s.
The fill and tap cells, which have no pins, are dropped from the copy. Each
sweep makes the RTL run's 3,644 trials (911 in each of four sweeps: core
reset across a read and a write, port reset across a write and a read). The
alignment and payload checks of the RTL run watch nets that a flat netlist
does not keep, so the netlist runs judge the pins alone: the answers, the
refusals and the register contents.

.. list-table:: Reset sweeps, trials answered normally / with ``rs_err`` / cut and performed / cut and dropped
   :header-rows: 1

   * - Sweep
     - ECO 1 netlist, 941 ps
     - grade netlist, 833 ps
   * - core reset across a read
     - 628 / 283 / 0 / 0
     - 669 / 242 / 0 / 0
   * - core reset across a write
     - 638 / 273 / 0 / 0
     - 670 / 241 / 0 / 0
   * - port reset across a write
     - 321 / 0 / 573 / 17
     - 373 / 0 / 521 / 17
   * - port reset across a read
     - 322 / 0 / 0 / 589
     - 370 / 0 / 0 / 541
   * - verdict
     - RESETS PASS
     - RESETS PASS

Both equal their RTL runs trial for trial (``make resets`` on release 1.0's
RTL, ``make g1200-resets`` on release 1.1's). No fault was found. Zero delay
shows the logic's answer to a reset at every phase, not a timing race inside
the netlist; those paths are the sign-off's crossing and timing checks.
``make test-resets-netlist`` feeds 0 to the ``rs_err`` output buffer of a
copy, and the sweep fails with 14,774 register traffic errors (13,088 on the
grade), as it must.

7 Table window check
====================

``make g1200-window-checks``: 80 bench runs from random start values at
833 ps, 0 failed, 0 with a window assertion (8 failed before, all
``test=core_reset``).

8 Sign-off of the three configurations
======================================

Each configuration was run whole with the changed bench at commit f04b2ac
(``signoff run CONFIG -j 10``), on the unchanged layouts (final DEFs
c96e4369495e711f, 8fa4fa1c2d69abd3, 1d63f7fe1991427a):

.. list-table:: Verdicts
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
   * - s18
     - release 1.0 (``signoff/laredo_nlc.toml``)
     - SIGNOFF PASS, 29 checks, record 19 of 19 (7 min 24 s)
   * - s19
     - ECO 1 (``signoff/laredo_nlc_eco1.toml``)
     - SIGNOFF PASS, 31 checks with the new fault entry, record 19 of 19 (9 min 19 s)
   * - g06
     - 1.2 GHz grade (``signoff/laredo_nlc_1200.toml``)
     - SIGNOFF PASS, 30 checks with the new fault entry, record 19 of 19 (8 min 43 s)

Every recorded figure came back within the record check's 2%, so none was
recorded again: setup +43.9 and +35.5 ps, hold +11.3 and +10.6 ps, power
48.7 and 55.3 mW for the part and the grade, the bench's 17,576 and 17,660
cycles. The grade's bench and gate-level runs pass at 833 ps (14 bench
items, 20 gate-level runs), and the pending file is empty.

The grade's coverage and mutants, measured at 833 ps for the first time:
lines 100% (838 of 838) and branches 100% (284 of 284); mutants 29 of 30
caught (one proved equivalent, two set aside) and control mutants 20 of 20.

CI runs the grade's function checks (``make g1200-function-checks``,
``--only lock,design,bench,coverage,mutants`` into
``build/signoff/g1200-ci-function``): 2 min 12 s on 8 jobs.
