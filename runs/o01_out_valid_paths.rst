.. ---------------------------------------------------------------------------
.. o01_out_valid_paths.rst : start points of out_valid at each corner
.. ---------------------------------------------------------------------------

==================================================
Run o01: start points of ``out_valid`` per corner
==================================================

1 Runs
======

``out_valid`` is the AND of both readers' valid registers and the inverted
core reset synchroniser output ``rst_now``. The run measured, at each corner,
the latest and earliest path to the port from each of these three registers,
in functional mode with the full constraints of ``constraints/func.sdc``.
It ran at commit 1840efc with the new script and targets in the work tree, on
the release 1.0 final layout (final DEF SHA-256 c96e4369495e711f). The Liberty
models of the views folder were written from the same DEF and SPEF.

.. code-block:: text

    make out-valid-paths         # 3 sessions side by side, 2 threads each, 78 s
    make test-out-valid-paths    # SS, one session, 76 s

The three registers are ``u_rst_sync_core.sync$_DFF_PN0_``
(``DFFASRHQNx1``), ``u_reader_a.out_valid$_SDFF_PP0_`` and
``u_reader_b.out_valid$_SDFF_PP0_`` (both ``SDFHx1``). Each reaches the port
through one inverter, the shared ``AND3x1`` and the output buffer. The test
target gives the script a synchroniser name that matches nothing and, as a
third start point, the retiming flop ``u_rst_sync_core.aligned``, which has
no path to ``out_valid``. The session exited 1 and listed both, with four
``no path`` lines for the retiming flop.

2 Paths of ``rst_now``
======================

``rst_now`` is the ``QN`` output of the synchroniser flop. The assertion of
``rst_n`` clears that flop through its ``RESETN`` pin, ``QN`` rises and
``out_valid`` falls without a clock. The timer leaves clear arcs untimed by
default, so this path has no check and no model arc. With clear arcs enabled
after the table, the delay from ``rst_n``'s driving cell to the falling
``out_valid`` is at most 467.8 ps at SS and 322.4 ps at TT, and at least
206.2 ps at FF. On
release the flop takes ``meta`` on a rising edge of ``clk`` and ``QN`` falls,
so ``out_valid`` can rise. This clock-launched path is the one in the table
below.

3 Arrivals
==========

The table gives the latest arrival at ``out_valid`` from each start point,
counted from the ``clk`` edge at its driving cell, and the later reader
register minus the synchroniser.

.. list-table:: Latest arrival at ``out_valid``, release layout (run o01)
   :header-rows: 1

   * - Corner
     - Edge
     - Synchroniser (ps)
     - Reader A (ps)
     - Reader B (ps)
     - Reader minus synchroniser (ps)
   * - SS
     - rise
     - 480.3
     - 397.9
     - 402.4
     - -77.9
   * - SS
     - fall
     - 469.0
     - 379.7
     - 379.2
     - -89.4
   * - TT
     - rise
     - 344.7
     - 278.1
     - 279.9
     - -64.8
   * - TT
     - fall
     - 340.0
     - 268.4
     - 268.0
     - -71.6
   * - FF
     - rise
     - 267.5
     - 211.8
     - 212.5
     - -55.0
   * - FF
     - fall
     - 265.6
     - 205.8
     - 205.3
     - -59.8

In the release layout the synchroniser's path is the latest at every corner
and on both edges, by 55 to 89 ps. Its least slack against the 420 ps output
budget is 199.8 ps (SS, rise). The earliest path starts at
``u_reader_a.out_valid`` at every corner, with the least hold slack 71.9 ps
(FF, fall).

On the final layout, release 1.0 with ECO 1 (final DEF SHA-256
8fa4fa1c2d69abd3), the same target gave every arrival above within 0.01 ps,
as part of the own checks at commit 7b3ce63. The ECO does not touch these
paths.

4 Models
========

The late ``out_valid`` arcs of the func models agree with the synchroniser's
path. The table compares each model arc, looked up and derated as the Liberty
check does, with the routed clock-to-output from the ``clk`` pin.

.. list-table:: Late rising ``out_valid`` arc, model against routed timing
   :header-rows: 1

   * - Corner
     - Model (ps)
     - Routed (ps)
     - Difference (ps)
   * - SS
     - 474.92
     - 474.53
     - +0.39
   * - TT
     - 341.12
     - 340.76
     - +0.36
   * - FF
     - 264.87
     - 264.41
     - +0.46

A scratch session wrote the SS func model twice, as the views do, the second
time with the synchroniser flop's ``CLK`` to ``QN`` arc disabled. The late
rising arc fell from 474.92 to 396.80 ps and the falling one from 463.47 to
374.12 ps, which are the reader registers' paths. The model writer therefore
includes the path launched by the synchroniser in this layout.

5 Scratch layout x1
===================

The same target was run on the scratch layout x1 of run record v02, whose
Liberty check failed on ``out_valid`` rise by 10.12 ps (late) and 9.82 ps
(early) at SS. There the synchroniser's path is also the latest, by 18.6 ps
rising at SS (508.7 ps against 490.1 ps from ``u_reader_a.out_valid``), and
by 12.2 to 23.5 ps elsewhere. The same probe on x1 gave these arcs.

.. list-table:: SS rising ``out_valid`` arcs of layout x1
   :header-rows: 1

   * - Arc
     - Model (ps)
     - Model, synchroniser arc cut (ps)
     - Routed (ps)
   * - Late
     - 492.70
     - 474.21
     - 502.82
   * - Early
     - 401.60
     - 401.51
     - 411.42

Cutting the synchroniser's arc lowered the late arc by 18.5 ps, the
difference between the start points, so the writer includes that path in
x1 too. The early arc comes from ``u_reader_b.out_valid`` and is 9.8 ps short
of the routed timing as well. The x1 miss is thus an offset of about 10 ps
on every rising ``out_valid`` path, and not a start point left out, which
contradicts the cause given in run record v02. Its cause was not found. In
x1, ``out_valid`` was the only output whose routed slew at the pin exceeded
50 ps (59.8 ps, against 35.7 ps in the release layout), and the next largest
offset, ``scan_out[4]`` rising at -3.1 ps, has the next highest slew (44.5 ps).

6 Meaning for the chip
======================

The models carry the synchroniser's clock-launched path as the latest
``out_valid`` clock-to-output and a reader register's path as the earliest,
both within 0.5 ps of the routed timing. The rising arc is the release of the
core reset. The falling arc comes from the same flop, whose ``QN`` can only
rise through its clear, so that clock-launched fall does not occur in
operation and the late falling arc is pessimistic by up to 89.4 ps (SS).
Should a later layout move these paths, the Liberty check compares each arc
with the latest routed path from any start point, so an error of the writer
shows as an ``out_valid`` clock-to-output miss, as it did in x1. The fall of
``out_valid`` on the assertion of ``rst_n`` is asynchronous and has no model
arc, so the chip's timing does not see it.

7 Not checked
=============

* Only the func mode was measured. The shift mode was not run.
* The statement that the synchroniser's ``QN`` only rises through its clear
  rests on the RTL of ``nlc_rst_sync``, and no proof was run.
* The delay through the clear was measured with clear arcs enabled. Its
  single-cycle slack was not judged, because that path has no clock relation.
* The cause of the x1 offset was not found. The model probes were scratch
  sessions and are not kept.
