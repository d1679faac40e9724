.. ---------------------------------------------------------------------------
.. m01_eco3.rst : ECO 3, the rs_ outputs cleared by the retimed register reset
.. ---------------------------------------------------------------------------

===================================================================
Run m01: ECO 3 in metal on four layouts, and the pair on its result
===================================================================

1 The fault
===========

Up to release 1.5 the register port gated each of its 80 ``rs_`` outputs
with ``reg_rst_now``, the reset synchroniser's own output, which
``reg_rst_n`` clears asynchronously. An assertion of ``reg_rst_n`` therefore
changed the outputs at any moment of the ``reg_clk`` cycle, each through its
own gate. In a chain those outputs drive registers of the next copy, and at
its end the chip's master's. When the seam's control nets (``req``,
``write``, ``hop``, ``addr``, ``ack``, ``err``) arrive later than its data
nets (``wdata``, ``rdata``) and the assertion falls just before an edge, the
next copy takes a request or an answer whose data is already 0: in a
simulation of two revision C copies with a 60 ps lag, a write of 0x00012345
to reader A's ``GAINS`` through the north copy's stage was performed in the
south copy as 0x00000000 and answered, and a read of the north copy's ``ID``
came back as 0x00000000 with ``rs_err`` 0. Every bench ran the seam without
delay, where both transfers are lost as documented, so none had shown it.
Timing does not see the path, since an asynchronous clear is no timed data
path.

2 The change
============

``eco/eco3_rs_retimed.patch`` gates the 80 outputs with ``reg_rst``, the
registered copy of the synchroniser's output that the synchronous resets
take, and leaves the port of the synchroniser's own output open. The
outputs keep what the stages hold until the first rising ``reg_clk`` edge
after the assertion, where they fall together; they are 0 from that edge
until the third rising edge after the release, and change only at rising
edges (*Laredo-NLC interface*, sections 4.2 and 4.3; *Laredo-NLC
specification*, section 6). ``make eco3-rtl`` applies it to a copy of each
layout's RTL: the part's (ECO 1, which the grade shares), revision B's with
ECO 2 and revision C's.

``flow/eco3.tcl`` makes the change in metal on each base's released
database, whose DEF and GDS it first checks against
``eco/eco3_bases.sha256``. Synthesis had already placed the gates: each base
holds the inverter that drives from the retimed flop's output and the
buffer trees of the gates' reset input. The edit traces the gates from the
``rs_`` pins, moves the retimed flop's D pin from the synchroniser's output
through its inverter to the synchroniser's QN net, and moves the roots of
the gates' trees to the existing inverter of the retimed flop, so that the
gates see the same polarity one edge later. The three nets whose pins moved
lose their wires and are routed again, every other net's wiring held
(``eco_fixed_wires``), up to M5 on the part and the grade, where the nets
already had M5 wiring, and up to M4 on revisions B and C. ``flow/eco3_final.tcl``
extracts and writes the final views. No cell is added, removed, moved or
resized.

.. list-table:: The edit on each base (``make eco3``)
   :header-rows: 1

   * - Layout
     - Nets rerouted
     - Router and antenna violations
     - Hold of the synchroniser to the retimed flop, FF
     - Final DEF, GDS (SHA-256, first 16)
   * - Part (ECO 1)
     - ``_04877_``, ``_06150_``, ``net465``
     - 0, 0
     - +28.4 ps
     - ``f316bc3a151e2cac``, ``29f3c5c398e740c8``
   * - 1.2 GHz grade
     - ``_04877_``, ``_06185_``, ``net466``
     - 0, 0
     - +25.1 ps
     - ``fd925f7fb716afe4``, ``7ae859c8015ea663``
   * - Revision B with ECO 2
     - ``_04877_``, ``_06337_``, ``net493``
     - 0, 0
     - +28.8 ps
     - ``11fe31b86e1ffae3``, ``fa6f7decb990c819``
   * - Revision C
     - ``_04895_``, ``_08743_``, ``net419``
     - 0, 0
     - +29.6 ps
     - ``1a6094c75797af95``, ``04052921d75376d7``

The hold figures are the layout tool's, after the edit's extraction
(``build/eco3/NAME/pnr/reports/eco3_paths_hold.rpt``). A new build of all
layouts from the committed files on a new machine gave the same four final
DEFs.

3 Proofs and benches
====================

* ``make eco3-NAME-eco3-layout-proof``: each mended layout's final netlist
  is equal to its mended RTL copy; ``make eco3-NAME-test-eco3-layout-proof``:
  each base's released netlist is refused by the same proof (NOT
  EQUIVALENT), as it must be. Revision B's proof names ECO 2's two spare
  flip-flops as hints.
* ``make eco3-rs-reset``: ``tb/rs_reset_tb.sv`` runs two copies through a
  seam whose control nets lag their data by 60 ps. ``pin_phase`` asserts
  ``reg_rst_n`` at every phase of the cycle and fails on any change of the
  ``rs_`` pins between rising edges; ``seam_skew`` asserts the north copy's
  ``reg_rst_n`` 30 ps before the edge at which the south copy takes a hop-1
  write, and again before the edge at which it takes the north copy's
  answer, and fails on a partial write or answer. Both pass on the three
  mended copies (6 of 6 runs).
* ``make test-eco3-rs-reset``: on the unmended copies of ECO 1, ECO 2 and
  revision C, ``pin_phase`` fails on the pins changing between edges and
  ``seam_skew`` on a partial write and a partial answer; on a mended copy
  whose outputs have lost their gate, ``pin_phase`` fails on the pins still
  set after the first edge. Every run failed, as it must.
* ``eco/eco3_tests.patch`` brings the main, chain and reset-sweep benches of
  the mended layouts to the new rule; the frozen layouts' benches are
  unchanged. ``make eco3-benches``: 36 of 36 runs pass.
* The pair's bench (``tb/laredo_nlc_pair_tb.sv``, ``tb/pair_copy.svh``) now
  checks the south ``rs_`` pins against the same rule, accepts an answer
  taken at the first edge after the assertion (one cycle later when it
  passes through the south copy), and expects the pair's pins 0 from the
  second edge of a north copy's reset. ``make pair-bench``: 9 of 9 runs pass
  on the mended RTL. On revision C's unmended RTL (``make pair-bench
  PAIR_COPY_RTL_DIR=build/revc/rtl`` into a folder of its own)
  ``core_reset`` and ``status_swapped`` fail on the south pins changing off
  a rising edge while ``s_reg_rst_n`` falls, as they must.

4 Sign-off runs
===============

The whole sign-offs ran one at a time with ``--record`` from the working
tree at commits 2c59af7 to 602f0b9 (the later commits changed no input of
these runs' layouts or RTL), each beside the own checks of the mended
layouts, and each followed by its corner power.

.. list-table:: Recorded sign-off runs
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup, hold
     - Power, TT
     - Drop
   * - m02
     - ``laredo_nlc_eco3_revc``
     - SIGNOFF PASS, 30 passed
     - +23.06 ps, +4.02 ps
     - 45.28 mW
     - 1.20%
   * - a07
     - ``laredo_nlc_pair``
     - SIGNOFF FAIL: lvs, drc, power, ir
     - +94.0 ps, +13.6 ps
     - 90.56 mW
     - 0.757%
   * - m03
     - ``laredo_nlc_eco3_part``
     - SIGNOFF PASS, 30 passed
     - +43.88 ps, +11.26 ps
     - 48.71 mW
     - 0.92%
   * - m04
     - ``laredo_nlc_eco3_grade``
     - SIGNOFF PASS, 30 passed
     - +35.52 ps, +10.54 ps
     - 55.33 mW
     - 0.97%
   * - m05
     - ``laredo_nlc_eco3_revb``
     - SIGNOFF PASS, 30 passed
     - +29.15 ps, +11.94 ps
     - 48.73 mW
     - 0.85%
   * - a08
     - ``laredo_nlc_pair``
     - SIGNOFF OPEN, 28 passed; open: parasitics, electrical
     - +94.0 ps, +13.6 ps
     - 90.56 mW
     - 0.757%

In each mended layout's run the frozen group found every base layer,
placement and cell as released, with 3 nets rerouted against a goal of at
most 3, and the faults group saw the bench catch the old gating put back
(``eco3_unretimed_forcing``: ``rs_ pins changed ... after a rising reg_clk
edge, not on one``). The extra bench ran ``tb/rs_reset_tb.sv`` with
``pin_phase`` and ``seam_skew`` in each.

Run a07 failed LVS and DRC with ``laredo_nlc is not drawn as in its
library``: the pair's GDS had been streamed, before the pair was moved to
the mended copy, with revision C's unmended cells. The GDS was streamed
again from the mended copy's views (pair DEF unchanged,
``7b96f31ce6725a25``; GDS ``d8ee7a49ac8dfcf6``). Its power and drop checks
passed and failed only on their pending rows, which were then removed. Run
a08 on the new GDS left only the two rows whose reason starts with
``tool:``; both were tried again with signoff 1.6d and fail as before (506
ports without a buffer at the top; 512 port nets without parasitics). In
a08 two mutants and one control mutant of the south copy survive: the two of
run a04 and a new draw, a core reset that sets reader B's baseline
table-update stage ``table_2`` to 1, which by reading the RTL only loads
``upd_delta`` once more after the reset, before any use (*Laredo-NLC layouts
and releases*, section 4). A proof of ``nlc_reader`` with and without it
from a four-cycle reset, with the register files as boxes, was tried once
outside the tree and ended INCONCLUSIVE at its 900 s budget. The three
survivors were later shown unseen at their units' ports (run record p02).

.. image:: a08_pair.png
   :alt: The pair of run a08, two copies of revision C with ECO 3

5 Own checks and corner power
=============================

``make eco3-NAME-own-checks`` passed 31 of 31 (part), 35 of 35 (grade), 33
of 33 (revision B with ECO 2) and 45 of 45 (revision C); ``make
pair-own-checks`` passed 17 of 17, with the seam's 13 DRC windows judged,
flat timing +14.9 ps setup and +4.3 ps hold, and the register hop across the
seam 2773.5 ps setup (from the north copy's retimed register reset, the
path that ECO 3 makes) and 93.6 ps hold. ``make power-corners`` passed on
all four, within 0.35% of the sign-off at TT, with leakage at SS of 0.137,
0.218, 0.133 and 0.106 mW.

Two own-check runs failed first. Revision B with ECO 3 ran its window
checks on revision B's cases, whose ID and STATUS values are 0x03's, and
failed 80 of 80 runs; it now reads ECO 2's cases (commit 602f0b9). The
part's check run remade the part's base synthesis from the mended RTL list
that the checks export, laid out the base again (DEF ``3175b988c8cbd4e0`` in
place of release 1.0's ``c96e4369495e711f``), and stopped in ECO 1's step,
whose patch was refused on the mended copy; 13 of its 31 checks could not
run. Synthesis and ECO 1's RTL copy now take the frozen list from their own
rules (commits cd5827c, 602f0b9); the base, ECO 1 and the part's ECO 3 were
built again and gave the released DEFs and GDS (``c96e4369495e711f``,
``8fa4fa1c2d69abd3``, ``f316bc3a151e2cac``), and the checks then passed.
The cause showed itself again in the first release run (run record m06 to
a10, section 5): the flow exports ``RTL_FILES``, and the part's list was set
with ``?=``, so each make run that a check of a mended layout starts took
the mended list from its parent's environment as the part's own. Where the
mended copies are newer than the base's synthesis, as on every fresh build,
the base's synthesis was then out of date against them. A list from the
environment is now dropped (commit 3962f12); a dry run with the mended list
in the environment and the mended copy newer remade the base before that
change and remakes nothing after it.

6 Landing checks
================

``.ci/run`` on a fresh clone of f961356 with an empty HOME and an empty
build folder ran ``make ci`` in 13 min 19 s: 53 steps passed and none
failed, the four mended layouts' function checks among them (203 to 271 s
each) and, in the pair's group, ``eco3-rs-reset`` (6 of 6 runs),
``test-eco3-rs-reset`` (every run failed, as it must), ``eco3-benches`` (36
of 36) and ``pair-bench`` (9 of 9) on the mended RTL.
