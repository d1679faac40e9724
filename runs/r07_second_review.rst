.. ---------------------------------------------------------------------------
.. r07_second_review.rst : resets, handshake payload and table leak
.. ---------------------------------------------------------------------------

==================================================
Run r07: fixes of the second review, same outline
==================================================

1 Cause
=======

A second review of the plan raised three cases, and all three held for the
design of run r06 (design review findings 24 to 26).

* The reset synchronisers' outputs asserted with ``rst_n`` or ``reg_rst_n``,
  not with a clock, and fed every synchronous reset and gate enable. The new
  reset check (``make resets``) saw ``u_dut.rst`` and ``u_dut.reg_rst`` change
  between clock edges in all 3,645 trials, and saw the held request cleared
  while the core's synchroniser still showed the request level (822 times,
  from 3 ps to 16 ns after the taking edge).
* A core reset cleared the response while the port still saw the
  acknowledge (1,016 times). The pins showed only errors in simulation,
  because the error flag reset to 1, but a capture during the change could
  pair a clear error flag with cleared data.
* With the tables frozen during an asperity and both loops active in the
  decay after it, the tables' common offset and the estimate grew together
  with every asperity of one polarity. The model test ``test_drift`` gives
  the figures (W = 10, KT = 5, KL = 0, internal codes):

  .. list-table::
     :header-rows: 1

     * - Asperities
       - b, leak off
       - t, leak off
       - b, leak on
       - t, leak on
     * - 1
       - 5
       - 4.16
       - 1
       - 0.17
     * - 3
       - 11
       - 10.87
       - 0
       - 0.15
     * - 6
       - 21
       - 21.01
       - 0
       - 0.29

Working the third case through the model showed a fourth fault: the reset
fast gain ``KB_FAST`` = 4 lies outside the baseline loop's stability bound at
the reset latency of 24 (``test_baseline_loop``: a 24-code step rings at 121
to 132 codes at k = 4, and decays to 0.12 codes at k = 5).

2 Fix
=====

Each reset synchroniser gained a retiming flop without asynchronous reset,
whose output alone drives synchronous resets and gate enables; the
unretimed output only forces ``out_valid`` and the ``rs_`` pins. The held
request and the response have no reset and load only with an access. The
table update subtracts the sign of the forwarded offset on one update in
``2^KL`` (``LEAK_EN`` in ``CONTROL`` bit 4, ``KL`` in ``GAINS`` bits 19:16).
The reset ``GAINS`` is 0x48656. The retiming flops stay off the scan chains.
After the fix, ``make resets`` passes all 3,644 trials and its planted-fault
test sees both faults again.

3 Layout
========

Four layouts of the new RTL were made.

* Run r07a (commit e6138a9) let the floorplan script size the outline from
  the new area, and the die grew to 130.7 x 92.9 um. It passed the whole
  sign-off (s04) and the Liberty check (largest difference 2.85 ps), but the
  outline was fixed at RTL freeze. The floorplan settings now hold it
  (``die_um``), and the script checks that the fixed core still holds the
  area within 2 points of 53% (a copy of the settings with the die 8.8 um
  narrower was refused: ``utilisation 58.14% is not within 2 points of
  53%``).
* Run r07b (commit 67e3c55) placed the 24,659 synthesized cells (1,477 more
  than at freeze) in the frozen outline at 54.1% utilisation. Its Liberty
  check failed: 163 to 355 arcs a corner and mode differed from the routed
  timing by 5.1 to 5.7 ps, against 5 ps (or 2%), all by about the same
  amount and in the model's pessimistic direction (``hold adc_a_data[0] fall
  clk: model 76.57, routed 71.30``). The tree builder had stood the clk root
  buffer at x = 59 um, the centre of its sinks (47 um in r07a), so 59 um of
  wire hung on the clock pin, and the two timers count the chip's driver into
  that load differently.
* Run r07c (commit de40cdd) moved each root beside its pin. The func models
  then agreed within 1.5 ps, but the trunk lost its balance: skew over every
  sink rose to 62.1 ps at SS and the port registers spread 24.1 ps about the
  mean. It passed the whole sign-off (s05).
* Run r07 (commit af755ef) leaves the roots where the tree was balanced from
  and puts a BUFx16f beside each clock pin to drive the wire to the root, so
  the pin sees one input. Skew is 32.9 ps and the port registers lie within
  9.3 ps of the mean.

The table gives run r07 by stage.

.. list-table:: Run r07 by stage (flow's own timing)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS
     - Hold WNS / TNS, FF
     - Cells
     - SLVT
   * - Detailed placement (ideal clocks)
     - -26.4 / -201.2 ps
     - -13.7 / -275 ps
     - 24,659 synthesized
     -
   * - Repair behind the tree
     - +34.6 / 0 ps
     - +15.0 / 0 ps
     - 27,916
     - 5.0%
   * - Global route and repair
     - +26.7 / 0 ps
     - +10.6 / 0 ps
     - 28,083
     - 5.0%
   * - Detailed route, ECO, final
     - +33.8 / 0 ps
     - +11.3 / 0 ps
     - 28,083
     - 5.0%

Global routing ended without overflow. The router left 6 markers, which the
ECO stage cleared (0 left). The table compares the final figures with run
r06. The run table gives sign-off slacks for the runs that went through the
whole sign-off (r07a, r07c and r07, record s04 to s07) and the flow's own
for r07b.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Synthesized cells
     - 23,182
     - 24,659
   * - Final cells
     - 26,647
     - 28,083
   * - Utilisation, start and final
     - 53.0%, 58.6%
     - 54.1%, 59.8%
   * - Skew over every sink, SS
     - 36.6 ps
     - 32.9 ps
   * - Setup and hold at sign-off
     - +33.3 ps, +13.3 ps (s02)
     - +43.9 ps, +11.3 ps (s06)
   * - Setup, SS (flow)
     - +26.6 ps
     - +33.8 ps
   * - Hold, FF (flow)
     - +13.1 ps
     - +11.3 ps

4 Not checked
=============

The reset check runs on the RTL only, since it reads internal nets. The
retiming flop samples an asynchronous edge on assertion only, and has a
whole clock period to settle before the registers act on it, so no
metastability figure was computed. With random start values the table's
assertion ``window_only_when_open`` can fire at time 0, before the first
edge has loaded the retiming flop; no sign-off run starts that way. The
leak rule was checked against the model in the bench cases at ``KL`` from 0
to 8, not at 15 (the model tests cover 15).
