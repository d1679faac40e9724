.. ---------------------------------------------------------------------------
.. v02_rn_ack_hold.rst : cause of the rn_ack hold miss in the shift models
.. ---------------------------------------------------------------------------

===========================================================
Run v02: hold of ``rn_ack`` in the SS shift model
===========================================================

1 Miss
======

The Liberty check of run r07 failed on 2 of its 8,184 arcs, both in the SS
shift model (``make liberty-check``, rebuilt layout of run r07 at commit
4193e9b, identical final DEF):

.. code-block:: text

    ss_shift: 1364 arcs compared, 2 over the limit, 0 unmatched, FAIL
      over: hold rn_ack fall reg_clk model 4.30 routed -1.77 difference +6.07 limit 5.00
      over: hold rn_ack rise reg_clk model -16.34 routed -22.43 difference +6.09 limit 5.00

Every probe below ran at SS on the routed DEF and SPEF, one session each, and
wrote a model with the same commands as the views. The scripts were scratch
scripts and are not kept.

2 Endpoints and the term that differs
=====================================

``rn_ack`` reaches 70 registers through its input buffer, all of them scan
flops (``SDFHx1``) of the register port's response stage: ``err_stage``,
``ack_stage``, ``own_pending``, ``own_error``, ``busy``, ``request``,
``rdata_stage[31:0]`` and ``own_rdata[31:0]``. The timer lists the same 70
endpoints with the same slacks in both modes. The worst is ``err_stage/D``
through one ``AO32x1``, with a minimum data delay of 92.3 ps from the port,
a capture clock of 88.2 ps and a library hold of -11.95 ps in both modes. The
full clock-expanded reports of the two modes are identical line by line.

The models differ in this port alone. Between the SS func and shift models,
every arc is equal except the hold of ``rn_ack`` (+5.25 ps rise, +5.73 ps
fall, the same at every point of the tables) and the hold of ``rn_err`` and
``rn_rdata`` (at most 0.26 ps).

.. list-table:: Probes of the model writer, hold of ``rn_ack`` at the second table row
   :header-rows: 1

   * - Probe
     - Rise (ps)
     - Fall (ps)
   * - func constraints
     - -23.27
     - -3.38
   * - shift constraints
     - -18.02
     - +2.34
   * - func constraints, scan enable held at 1 on the register port's flops only
     - -18.02
     - +2.34
   * - func constraints, scan enable held at 1 on the 12 clock gates only
     - -23.27
     - -3.38
   * - shift constraints, scan enable held at 0 on the register port's flops
     - -23.27
     - -3.38
   * - func constraints, every load of ``rn_ack`` cut but the path to ``err_stage``
     - -23.27
     - -3.38
   * - shift constraints, every load of ``rn_ack`` cut but the path to ``err_stage``
     - -18.02
     - +2.34

So the difference lies on the path to ``err_stage/D`` alone, and it only
appears when scan enables of the register port are held at 1. The clock gates
play no part. The timer's own report of that path is identical in both modes:
data delay, capture clock and library hold (-11.95 ps).

Further probes narrowed down the term, each on the path to ``err_stage``
alone.

.. list-table:: Probes of the term, hold of ``rn_ack``, shift minus func
   :header-rows: 1

   * - Probe
     - Rise (ps)
     - Fall (ps)
   * - as the views (early derate 0.95)
     - +5.25
     - +5.72
   * - early derate 1.0 on cells and nets
     - +5.52
     - +6.01
   * - without the SPEF
     - +5.25
     - +5.68
   * - a buffer inserted before ``err_stage/D``
     - +5.25
     - +5.76
   * - ``err_stage``'s own scan enable on a net of its own, at 0 in shift
     - +5.25
     - +5.72
   * - ``own_error`` and ``own_pending``'s scan enables on a net of their
       own, at 0 in shift
     - 0.00
     - 0.00
   * - the same two at 1 in func
     - 0.00
     - 0.00
   * - path to ``rdata_stage[2]`` alone (through an inverter)
     - +6.99
     - +6.69
   * - path to ``own_error`` alone
     - 0.00
     - 0.00

The difference grows by exactly 1/0.95 when the early derate is taken off,
so it is a minimum data delay that the model writer leaves out in shift, about
5.5 ps rise and 6.0 ps fall before derating, and not a check value. It does
not depend on the parasitics, on the scan flop or on the last gate before it,
and not on the endpoint's own scan enable. It does depend on the scan enables
of ``own_error`` and ``own_pending``, whose outputs set the side input ``B2``
of the ``AO32x1`` that ``rn_ack`` passes through, and it is not found on every
path of the port. The timer itself applies the same delays in both modes.
Which delay the writer shortens could not be seen, because the writer reports
only its result. A one-flop design and a six-cell design with the same gates
gave equal models in both modes.

A hold check at the data pin of a scan flop whose scan enable is held at 1
guards nothing, because the flop then takes ``SI``. Both figures are
therefore safe for the chip: the model asks ``rn_ack`` for 6.1 ps more hold
than the routed timing needs, in a mode where the flop does not take it.

3 Attempts
==========

.. list-table:: Attempts and their result, SS, hold of ``rn_ack`` (shift minus func)
   :header-rows: 1

   * - Attempt
     - Rise (ps)
     - Fall (ps)
     - Result
   * - Before: ``SDFHx1`` in the response stage
     - +5.25
     - +5.73
     - miss by 1.09 ps
   * - 1: response stage as ``SDFHx2`` (scratch session, 159 flops swapped)
     - +5.25
     - +5.70
     - no change
   * - 1: response stage as ``SDFHx4``
     - +5.24
     - +5.72
     - no change
   * - 2: a buffer before ``err_stage/D`` (scratch session)
     - +5.25
     - +5.76
     - no change
   * - 3: the port's hold check removed in shift
     - n/a
     - n/a
     - not allowed

Attempt 1 took the scan flop's own tables out of the question: the port's
flops were swapped to the two larger scan flops, whose hold tables differ,
in a scratch session on the routed database. The timer's hold moved with the
cell (-13.37 ps and -16.44 ps at ``err_stage``, equal in both modes), but the
writer's difference between the modes stayed at 5.24 to 5.73 ps.

Attempt 2 changed the last stage of the worst path, where the writer and the
timer might weigh the flop's input differently, with a buffer between the
``AO32x1`` and ``err_stage/D``. The difference stayed. The specification's
one register stage per hop makes these 70 flops the port's only endpoints,
and each of them is on a scan chain, so the port's logic itself is what the
fourth attempt below changes.

Attempt 3 would have cut the port's hold in shift by a false path, since the
check guards nothing there. The sign-off rules keep the hold check of every
clocked port, so that constraint was not written. What remains lies inside
the model writer, which the project does not change.

A fourth attempt, at the structure of the port's response stage, found the
trigger but was not landed. The response stage's last branch loads the
finished handshake on ``finish_placed``, which holds the term
``!(rn_ack && refuse_placed)``. In that branch ``rn_ack`` is already known to
be 0, so the term is redundant there, but synthesis keeps it: ``rn_ack``
enters ``err_stage/D`` twice, once on ``A2`` of the ``AO32x1`` and once
through an ``AO221x1`` and an inverter onto its side input ``B2``, whose
other inputs come from ``own_error`` and ``own_pending``. With that second
branch cut from ``rn_ack`` in a scratch session (the ``AO221x1`` input moved
to a net of its own), the writer's difference vanished (0.00 ps rise and
fall). A copy of the RTL whose response stage tests ``finish_ready``, the same
condition without the redundant term, was then taken through the flow in a
scratch folder. Its models, written from the detailed-route DEF without
parasitics, gave no difference between func and shift for any port (the
largest, ``rn_rdata``, 0.26 ps), where the current layout gives +3.27 ps rise
and +5.43 ps fall for ``rn_ack`` at the same stage. The rebuilt layout did
not route clean, though: detailed routing left 11 violations and the ECO
stage 14, all at the M4 pins of three register files against their own
supply rails (the pin access problem of run record r04), so extraction
stopped. The change is functionally neutral, but it moves synthesis and
placement, so it needs a layout that routes clean before it can be signed
off.

A second scratch run added one flow step before detailed routing. It put an
M5 routing obstruction over each of the 2,076 connected register-file signal
pins (the pin grown by 0.060 um across and 0.040 um along the face), so no
via could drop onto a pin and the router had to come in on M4 from the
channel. Detailed routing and the ECO stage then ended with 0 violations, and
the whole sign-off passed on that layout (scratch run x1, without the lock
beside it): setup +33.0 ps and hold +11.2 ps, against +43.9 ps and +11.3 ps
for the current layout, with 24,707 synthesized cells. The func and shift
models then agreed on ``rn_ack`` to 0.00 ps. The Liberty check still failed,
though, on a new arc, and on the unsafe side. Out_valid's rising
clock-to-output was 10.1 ps (late) and 9.8 ps (early) shorter in the SS
models than in the routed timing, and 6.4 ps at TT. In that placement the
latest path to ``out_valid`` starts at the core reset synchroniser's flop
(``u_rst_sync_core.sync``, an asynchronous-clear flop whose output forces
``out_valid`` low), with an arrival of 508.6 ps. The model follows the next
path, from ``u_reader_a.out_valid`` at 490.1 ps, so the writer leaves out
paths launched by that flop. In the current layout the synchroniser's path is
not the latest, so the models agree there. Trading a miss on the safe side
for one on the unsafe side was not taken, so neither change was landed.

.. list-table:: Scratch layouts against the current one
   :header-rows: 1

   * - Figure
     - Current (s08)
     - Restructured, M5 over the pins (x1)
   * - Router violations after detailed route, after ECO
     - 0, 0
     - 0, 0
   * - Sign-off setup, hold
     - +43.9 ps, +11.3 ps
     - +33.0 ps, +11.2 ps
   * - ``rn_ack`` hold, SS shift minus func
     - +5.25 ps
     - 0.00 ps
   * - Liberty check, arcs over the limit
     - 2 (``rn_ack`` hold, SS shift, model stricter)
     - 6 (``out_valid`` rise, SS and TT, model faster)

.. list-table:: Fourth attempt, hold of ``rn_ack``, shift minus func
   :header-rows: 1

   * - Layout and probe
     - Rise (ps)
     - Fall (ps)
   * - current, final DEF and SPEF
     - +5.25
     - +5.72
   * - current, the ``AO221x1`` input cut from ``rn_ack`` (scratch session)
     - 0.00
     - 0.00
   * - current, detailed-route DEF, no SPEF
     - +3.27
     - +5.43
   * - restructured response stage, detailed-route DEF, no SPEF
     - 0.00
     - 0.00

4 Result
========

The miss stays listed in ``signoff/pending`` with the figure of run r07
(+6.09 ps against 5 ps) and this cause. The next step is the restructured
response stage of the fourth attempt with the M5 obstruction over the
register-file pins, together with a reset synchroniser path to ``out_valid``
that stays shorter than the output register's, or models that include it. The shift models keep the shift
mode's own case analysis. In the own checks of run s08, the largest
difference of the func models is 1.50 ps (TT), and the shift models' next
largest after ``rn_ack`` at SS are the same port's hold at TT (4.16 ps) and
FF (3.07 ps).

5 Corrections
=============

Two statements above were found wrong after this record was written.

* The ``AO221x1`` input cut in the fourth attempt is not the redundant term.
  It carries the branch priority, which blocks the held value whenever
  ``rn_ack`` is high, and cutting it is not neutral. The redundant term
  reaches ``err_stage`` through an ``AND2x2``, an ``OR3x1`` and an
  ``AO21x1`` instead, and taking it out changes nothing in the models. The
  restructured response stage gave 0.00 ps for another reason that was not
  found. Run record e01 gives the probes and the ECO that closed the miss.
* The latest path to ``out_valid`` in the current layout already starts at
  the core reset synchroniser and arrives 55 to 89 ps after the reader
  registers' paths, and the models carry it within 0.5 ps. In scratch layout
  x1 the models include that path too, and the 10 ps miss there is an offset
  on its earliest and latest rising arcs alike, whose cause was not found
  (run record o01).
