.. ---------------------------------------------------------------------------
.. s01_s02_signoff.rst : whole sign-off runs of the routed macro
.. ---------------------------------------------------------------------------

==========================================
Runs s01 to s03: whole sign-off
==========================================

1 Purpose
=========

The routed layout of run r06 went through the whole sign-off command, every
check in both modes at SS, TT and FF with extracted parasitics, on the
design's own RTL, bench and netlists.

2 Run s01 (commit 8566d31)
==========================

Every check passed but two:

.. code-block:: text

    FAIL  crossings    2 of 3 items passed, 214 s
            fail unlisted/func: 112 crossings with no [[crossing]] entry:
            u_regport.request (reg_clk) to u_regs.u_sync_request.meta (clk), ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for laredo_nlc
    SIGNOFF FAIL laredo_nlc (not signed off): 27 passed; failed: crossings, record

The configuration listed only the reset crossing. The register handshake's
request, acknowledge and core-ready levels pass two-stage synchronisers, and
the held address, data and response registers are qualified by them, but
none of these was named. The fix lists the three synchronisers and the two
qualified crossings with their reasons; the crossings check then passed on
its own (6 of 6 items). The record had never been written.

3 Run s02 (commit f276743)
==========================

The whole run with ``--record`` took 11 minutes at 10 cores.

.. code-block:: text

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=23182 die_area_um2=11902 core_area_um2=11429
    cell_area_um2=3983.8 power_mw=48.467 period_ns=0.941
    setup_slack_ns=0.033251 hold_slack_ns=0.01332
    SIGNOFF PASS laredo_nlc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

4 Run s03 (commit 948b542), from a clean checkout
=================================================

``make signoff`` in a fresh clone with an empty build folder rebuilt the
layout (its final DEF equals that of run r06), ran the project's own checks
and then the whole sign-off, now with the record in place.

.. code-block:: text

    0 of 13 checks failed or could not run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS laredo_nlc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

5 Not checked or estimated
==========================

The command's own notes, in short:

* The register files have a typical-only timing view, so paths through them
  and their power are estimates.
* ASAP7 has no antenna rules and no LVS deck: LVS traced the metal to the
  cells' pins and extracted no device. The DRC deck ran on 36 of the die's
  130 windows, and 17,412 markers in 15 rules that stock blocks also break
  were not judged.
* The drop analysis fed each supply over its 12 M7 pin shapes as ideal
  sources.
* Equivalence and the RTL comparison ran with ``scan_en`` at 0; the scan
  chains are covered by the project's shift simulation. 566 of 16,415
  compare points of the RTL comparison rest on 20,000 random cycles.
* Two mutants survive (the reset of reader B's moving-sum window and of
  reader A's squares). Both are unobservable under any reset of the
  specified minimum length: the stale value is read only at the first edge
  after reset, where the detector's enable and the coefficient lane copies
  are still at their reset values of 0.
