.. ---------------------------------------------------------------------------
.. design_review.rst : plan review findings and their cover
.. ---------------------------------------------------------------------------

==========================
Laredo-NLC design review
==========================

1 Scope
=======

The implementation plan was reviewed against the requirements before design
work started, by working concrete cases through it: ordinary operation, limits
and mode changes, and the timing and power budgets. Each finding below gives
the failing case, its severity, the fix that the specification now carries and
the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``), model tests by their file and function under ``tests/model``,
and flow runs by their record in ``runs/``.

2 Findings
==========

The serious findings are listed first.


.. list-table:: Review findings
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One table entry updated at decision distance 3 (entries p, q, s, p): the fourth update read the entry on the first one's write edge and lost its increment.
     - serious
     - The update pipeline reads 3 edges before it writes, and every pending update of the same entry at distance 1, 2 or 3 is forwarded (spec section 3.5).
     - ``tests/model/test_table_order.py`` (distances 1 to 4); bench ``test=table_order``
   * - 2
     - The sign of x squared is positive for every nonzero sample, so the coefficient integrated the mean error like a second baseline loop.
     - serious
     - The regressor is the sign of the ideal sample's magnitude against a programmed level, which has zero mean (spec section 3.4).
     - ``tests/model/test_wander.py`` (coefficient converges to the injected asymmetry under wander); bench ``test=wander``
   * - 3
     - Baseline wander of +10 codes moved samples across the slicer threshold, so wrong table entries were looked up and trained.
     - serious
     - The estimate is subtracted at stage 1 and only its change is subtracted at stage 11, so the slicer and squarer see restored samples.
     - ``tests/model/test_wander.py`` (pattern indexes match the true bits); bench ``test=wander``
   * - 4
     - Freeze and fast gain taken from the live detector acted about 50 cycles before the flagged samples' errors returned.
     - serious
     - The flags are stored in the delay buffer with each group and act on that group's own errors (spec section 3.4).
     - ``tests/model/test_freeze.py`` (decision latencies 5 and 40); bench ``test=asperity`` (latencies 24 and 50)
   * - 5
     - A core reset just after the core raised its acknowledge: the short pulse was missed by the register side, and the core repeated the write after reset or hung.
     - serious
     - A core-ready level crosses into the register clock; requests are refused while it is low, a handshake in progress is refused, and after reset the core waits for the request level to be low (interface section 4.1).
     - bench ``test=core_reset`` (reset at each handshake phase, access in the first cycle after ready)
   * - 6
     - A register write to a table entry during adaptation found no free write slot or was overwritten by an update that had read the old value.
     - serious
     - Window access only while the reader's table adaptation is off and drained, with full-entry writes through the update pipeline (interface section 3.3).
     - bench ``test=window`` (refused while adapting, round trip when held off)
   * - 7
     - After reset, updates and register writes raced serious the 256-entry clear, and outputs looked up uncleared entries.
     -
     - Core ready rises after the clear, the valid bit enters with the first group after the last clear write, and the fill count starts there (spec section 4).
     - bench ``test=core_reset`` (aligned restarts); the sign-off gate simulation from random and all-ones starts (run s02, 20 of 20 passed)
   * - 8
     - Synchronous resets behind clock gates that are closed during reset left gated registers at their old values.
     - serious
     - Every clock-gate enable is ORed with its domain's reset, and the minimum reset lengths are stated (interface section 4).
     - bench ``test=core_reset`` from all-ones starts
   * - 9
     - A second request to a busy macro reloaded the held address while the first access used it, and two responses meeting in one stage lost one.
     - serious
     - The held registers load only while idle, a busy macro answers with an error, and a passing response goes first (interface section 2.4).
     - bench ``test=master``; ``tb/chain_tb.sv``
   * - 10
     - Port registers at the west edge 48 ps early and at the east edge late, beyond the 47 ps that sign-off allows around the mean arrival.
     - serious
     - The clock tree places port registers near the mean arrival, and the clock report lists their spread at every corner.
     - ``make clock-report`` on run r06: port registers within 17.3 ps of the mean at SS; sign-off clocks check in run s02
   * - 11
     - The macro Liberty's own clock energy (about 5.7 mW each) plus the specified 3 mW counted each macro twice in the drop analysis.
     - serious
     - The drop analysis reads a run-time copy of the macro Liberty without internal power, so the specified 3 mW is the whole figure.
     - sign-off power and drop in run s02: 30.1 mW for the ten register files, drop 0.74%
   * - 12
     - Decision latency 0 or above the buffer depth read an entry on its write or overwrite edge, and a change in mid-traffic mispaired decisions.
     - minor
     - A legal range of 1 to 63, refused otherwise, and a fill restart on each write (spec section 3.1).
     - bench ``test=latency``; ``tests/model/test_latency.py``
   * - 13
     - A gap in ``dec_valid`` built the next cycle's five-tap history on invalid decisions.
     - minor
     - A cycle updates only if it and the previous cycle had valid decisions (spec section 3.4).
     - bench ``test=asperity`` (``dec_valid`` gaps)
   * - 14
     - A coefficient that wrapped changed the sign of the correction.
     - minor
     - The coefficient, accumulator and offsets saturate, and the lane copies are equal.
     - ``tests/model/test_saturation.py``; bench ``test=limits``, whose last segment drives stage 11's late correction beyond twice the sample range (``tests/model/test_late_reach.py``); ``make test-limits-late-sign`` shows it failing a copy that signs that saturation from the wrong bit
   * - 15
     - With the north macro's register reset held, traffic for the south macro was dropped without an answer.
     - minor
     - The interface requires a master time-out.
     - ``tb/chain_tb.sv``
   * - 16
     - Reader B's macro orientations were listed in another order and turned its pins away from their channels.
     - minor
     - One table of orientations per macro.
     - ``make check-floorplan`` in CI
   * - 17
     - The plan placed the macros near the clock root while its floorplan put them 68 to 150 um away.
     - minor
     - A trunk along the centre band with balanced taps.
     - ``make clock-report`` on run r06: 192 ps insertion and 37 ps skew at SS over every sink. The tree builder's root buffer stands on the centre line; no trunk was placed by hand
   * - 18
     - Mapping both tables directly needed the whole 10-bit address.
     - minor
     - An indirect table window (interface section 3.3).
     - bench ``test=window``
   * - 19
     - The stored sample and its rounding were not defined, and storing it before the late subtraction biased the error.
     - minor
     - The stored value is the outgoing sample at full width after the late subtraction (spec section 3.2).
     - ``tests/model/test_sample_path.py``; every bench run compares the output stream bit-exactly

3 Findings not adopted
======================

The following findings were considered and not adopted.


.. list-table:: Findings not adopted
   :header-rows: 1

   * - No.
     - Finding
     - Reason
   * - 20
     - The size ceiling of 94,000 cells was twice the planned 47,000.
     - The ceiling bounds the synthesized count, which synthesis settings alone move by half. The outline is held by the utilisation check instead. The ceiling was later set to 50,000 cells, twice the planned size as corrected at the first synthesis, and the RTL-freeze outline became a sign-off goal.
   * - 21
     - Insertion delay and skew have no sign-off limit.
     - The sign-off clock figures count registers only. The project's clock script measures both over every sink, macros included.
   * - 22
     - The catch-all 45% port budget might also bind the sample ports.
     - The first entry that names a port binds, and the sample ports' own entries come first.
   * - 23
     - Choosing the sample width for the cell count adds logic to reach a size.
     - The requirements name the sample width as the sizing parameter within 10 to 13 bits, so no logic is added.

4 Second review
===============

A second review of the plan worked three more cases through the design as it
then stood. Each held and was fixed at its cause. Working the third case
through the model showed a fourth fault, in the reset gains. The table gives
each case, the fix and the checks that now cover it.


.. list-table:: Findings of the second review
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - ``reg_rst_n`` asserted at the ``reg_clk`` edge that takes a write: the synchroniser's clear reaches the registers' synchronous-reset logic at different times, so the request level rises while some held address bits clear. The core performs the write at a wrong address. RTL simulation resets every register on one edge and timing sees the synchroniser output only from its clock, so neither shows it. The same clear, where it forces the ``rs_`` pins, changes them between edges, so the next copy or the master can take a partly cleared request or response.
     - serious
     - A retiming stage without asynchronous reset follows each reset synchroniser, and every synchronous reset, every clock-gate enable and, from ECO 3 on, the forcing of the ``rs_`` pins takes its output. Only the forcing of ``out_valid`` uses the unretimed reset (spec sections 4 and 6).
     - ``make resets`` (reset alignment and access checks, resets swept across the handshake) and its planted-fault test; bench ``test=reg_reset``; bench ``rs_reset_tb`` (``test=pin_phase``: the assertion swept across a ``reg_clk`` cycle; ``test=seam_skew``: the pair with the seam's control nets 60 ps late); ``make eco3-NAME-eco3-rs-cone`` on each mended final netlist (no input port and no asynchronous set or clear in the ``rs_`` pins' cone) and its refusal of the base's netlist on ``reg_rst_n``
   * - 25
     - ``rst_n`` asserted about one ``reg_clk`` period after the core acknowledged a read: the reset clears the response while the port still sees the acknowledge and core-ready levels high, so the port takes cleared or partly cleared data. The error flag reset to 1 hid this in simulation, but a capture while the response changes can pair a clear error flag with wrong data.
     - serious
     - The handshake's payload registers (held request, response data and error) have no reset and change only when an access loads them, so a level seen across a reset always comes with its own payload (spec section 6, interface section 4.1).
     - ``make resets`` (payload stability while a level or its synchronised copy is high); bench ``test=core_reset`` (reset swept across a read, answers are the true value or an error)
   * - 26
     - Repeated thermal asperities of one polarity: the tables are frozen while the estimate follows the shift, and the decay after the flag drops is shared by both loops. The tables' common offset and the estimate drift together without bound, and the slicer and squarer see the drift.
     - serious
     - A leak of one step toward zero on one table update in ``2^KL`` (``LEAK_EN``, ``KL``), so the baseline loop takes the common offset back (spec sections 3.4 and 3.5).
     - ``tests/model/test_drift.py`` (drift with the leak off and on), ``tests/model/test_leak.py`` and ``tests/model/test_table_order.py`` (exact leak rule, forwarding); bench ``test=table_order``, ``test=window``
   * - 27
     - The baseline loop delays its correction by ``L + 6`` cycles. At the reset latency of 24 the reset fast gain (``KB_FAST`` = 4) lies outside the stability bound, so the estimate rings while a flag holds the fast gain, by up to 130 ADC codes after a step.
     - serious
     - The reset ``KB_FAST`` is 5, inside the bound up to L = 43, and the specification gives the bound for every L (spec section 3.4).
     - ``tests/model/test_baseline_loop.py`` (decay inside the bound, ringing outside it, at L = 18 to 63); bench ``test=asperity``

5 Review of the 1.2 GHz grade
=============================

The 1.2 GHz grade adds the cases below, each worked through the part's
design with the grade's constraints, budgets and outline. The table gives
each case, its fix and the check that covers it. The last row was found by
the grade's first sign-off run.


.. list-table:: Findings of the grade's review
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - Port budgets written as shares of the period shrink with it, so at 833 ps the front end and the detector would be asked for 44 to 54 ps less, although their own delays do not change.
     - serious
     - The port budgets stay in ps in both grades (380, 470 and 420 ps, register chain 1.8 ns), and the inside of each port path gives up the 108 ps (spec section 10).
     - The grade's sign-off slack check, run g03: ports pass in ``func`` at SS and FF; ``make g1200-liberty-check``
   * - 29
     - Moving the period into a variable for the grades also moves the crossing bound, written as the period: in ``shift`` it would become the 10 ns shift period, and a slip would change the part's constraints.
     - serious
     - Each mode file sets the functional core period of its grade, and the shared constraints bound every crossing to it in both modes (941 ps in the part, 833 ps in the grade).
     - The part's resolved SDC of each mode, written from ECO 1's layout before and after the change, is identical, and release 1.0's final DEF is unchanged (run record g02)
   * - 30
     - At 833 ps every register file draws more than the 3 mW counted at 941 ps, so the drop analysis of the grade would leave the chip too small a share of the 2%.
     - moderate
     - The grade's limits count 3.4 mW for each register file, and its workload runs at 833 ps. The integration notes give each grade's drop and the share left to the chip's grid.
     - The grade's sign-off power and drop checks, run g03; integration notes section 4
   * - 31
     - Synthesis at 833 ps with the part's settings upsizes the late cones and starts the fixed outline at 55.12%, outside 53% plus or minus 2 points.
     - serious
     - The grade prices SLVT at a third of the part's, since the Vt flavours share their footprints. It starts at 54.43% in the same outline.
     - ``make g1200-utilisation``; the floorplan plan's own bound (run record g01)
   * - 32
     - A timing fix that adds a register stage moves ``out_valid`` off edge 136 and the latencies off 12 and 7 cycles, which the released bench checks exactly.
     - serious
     - No RTL change was made for the grade. An RTL change for timing would need a placed timing report as its reason, go in as a patch on a copy, and keep every stage count.
     - ``make g1200-latency``; the grade's netlist proved equal to release 1.1's RTL (``make g1200-grade-layout-proof``); bench ``test=latency`` at 833 ps
   * - 33
     - Release 1.2's bench moved each ``rst_n`` assertion off the rising ``clk`` edges but not off the falling ones, where it samples ``out_valid``. At 833 ps two assertions of ``test=core_reset`` landed on a falling edge, and the bench read ``out_valid`` in the same time step, before the reset reached it.
     - serious
     - Fixed in the benches (run record t01): no assertion or release of ``rst_n`` or ``reg_rst_n`` shares a time step with any edge of ``clk`` or ``reg_clk``, at any period, and a guard in the shared include stops any run in which one does. The design, which forces ``out_valid`` low asynchronously, did not change.
     - The guard and its failure test (``make test-reset-guard``: without the falling-edge rule, ``test=core_reset`` stops on the guard at 833 ps); the fault entry of ECO 1's and the grade's sign-off, whose patch stops ``rst_n`` from forcing ``out_valid`` low without a clock and fails ``test=core_reset`` at 941 and 833 ps; ``make g1200-core-reset-race`` (release 1.2's bench still fails at 833 ps, the present one passes at 832, 833, 834 and 941 ps)

6 Review of revision B and ECO 2
================================

Revision B adds spare cells and a version field that metal can set to the
1.0625 GHz part, and ECO 2 adds two bits to ``STATUS`` on it in metal alone
(spec section 11, interface section 3.4). Their plan was worked through the
specification, interface and integration notes of the built design and the
sign-off's frozen-layout, equivalence and ECO checks, in operation, at
resets and mode changes and against the budgets. The table gives each case,
its fix and the check that covers it.

.. list-table:: Findings of the review of revision B and ECO 2
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - Revision B was not among the layouts that rebuild bit for bit. A rebuild that moves one cell by a site gives ECO 2 another start, the frozen-layout check compares the ECO with that rebuild and passes, and the new metal no longer fits the released base masks.
     - serious
     - Revision B's released DEF and GDS are the fixed base of ECO 2. Their checksums are kept in the repository, and make stops before the ECO when a rebuild differs (spec section 11.4).
     - ``make eco2-base-check``, which stops before the ECO when the rebuilt DEF or GDS differs from the released checksums; its failure test ``make test-eco2-base-check``
   * - 35
     - With a write-one-to-clear bit, software reads 1 and writes the clear about 6 ``reg_clk`` cycles later. An asperity that starts and ends in that gap sets a bit that is already 1, the clear removes it, and the next poll reads 0, which is the case that the bit exists for.
     - serious
     - The bits clear on a read that the core performs, at the edge that takes the returned value, and a set on that edge is kept for the next read (interface section 3.4).
     - ``test=status`` of ECO 2's bench (a set on the read's edge reads 1 at the next read, swept over 37 read phases); the fault entry ``tests/faults/eco2_clear_beats_set.patch`` in ``signoff/laredo_nlc_eco2.toml``, in which the clear wins and the bench must fail
   * - 36
     - ``STATUS`` is read-only, and a write of a read-only register is answered with ``rs_err``, so every write-one-to-clear would be answered with an error although it took effect.
     - minor
     - None needed once the bits clear on a read. ``STATUS`` stays read-only, and a write to it is refused as before and clears nothing (interface sections 2.2 and 3.4).
     - The write of ``STATUS`` in ``test=status`` of ECO 2's bench (answered with ``rs_err``, bits unchanged)
   * - 37
     - With ``TA_ON`` below ``TA_OFF`` a group's flags can be 1, 1, 0, 0, so the flag state held at the end of the cycle is 0, and a bit set from it stays 0 although two samples were erased.
     - serious
     - The bit is set from the OR of the group's four flags (interface section 3.4).
     - ``test=status`` of ECO 2's bench sets each bit from each of the four sample positions alone
   * - 38
     - Renaming the used spare flip-flops and listing them as exceptions of the frozen-layout check takes the only two cells whose inputs ECO 2 rewires out of the placement and base-layer comparison, so a one-site shift of either would pass. Equivalence matches renamed registers anyway.
     - moderate
     - The spare flip-flops keep their names, and ECO 2's frozen-layout table lists no exception, so every cell stays held.
     - ``[frozen]`` in ``signoff/laredo_nlc_eco2.toml``, with no ``except``
   * - 39
     - Every spare flip-flop is a ``clk`` sink, so a fix in the register port like ECO 1 that needs a ``reg_clk`` register would change the ``reg_clk`` tree or put a ``reg_clk`` flop in a ``clk`` chain.
     - moderate
     - Clusters at the register port also hold a spare flip-flop on ``reg_clk``, in chain 8 (spec section 11.2).
     - The ``reg_clk`` spare flip-flops in chain 8, listed in the hand-off's spare table (integration notes section 9); the scan shift check through chain 8

Also recomputed, and holding: one point of the 11,429 um2 core is about
114 um2, so at the part's 54.1% the starting window leaves about 103 um2,
and 25 to 30 clusters of 1.56 um2, or 1.93 um2 at the register port, with
the bit cells' 0.70 um2 come to 40 to 58 um2, inside the 90 um2 that the
specification allows (spec section 11.3).

7 Review of revision C
======================

Revision C takes power back from the standard cells of ECO 2's layout with
no change of function, throughput, latency, outline or pins (spec section
12). Its plan was worked through the workload's activity, the enables of the
present gates and the proofs that a new gate needs. The table gives each
case, its fix and the check that covers it. Rows 40 to 43 are the plan
review's J1 to J4.

.. list-table:: Findings of the review of revision C
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - Gating the decision path's update stages on "both cycles valid and not frozen" holds the d2 error registers at the last unflagged errors during an asperity, while the baseline, which keeps updating at its fast gain, adds that stale error in every flagged cycle. A decision register gated on the two-cycle condition also misses the first decision of each burst.
     - serious
     - An enable follows the stage that consumes the data: the decision register and its history load on ``dec_valid`` alone, the baseline's stages take the update condition without the freeze term, and the freeze term stays on the asymmetry coefficient's and table update's gates (spec section 12.3). Revision C gates none of these stages, since their enables are high in nearly every cycle of the workload.
     - ``make revc-rtl-proof``: the synthesis of ECO 2's RTL with the gates of revision C is equivalent to ECO 2's RTL with the version set aside, and its failure test refuses a carry gate without the ``out_valid`` term; the locked bench on revision C's RTL (``test=asperity``, ``test=workload``) in sign-off run c03
   * - 41
     - Gating the table's adaptation read registers "outside an update" stops them when firmware holds adaptation off and reads an entry through the table window, which uses that copy's read port. The read then returns the last update's offsets with ``rs_ack`` and no ``rs_err``.
     - serious
     - The read registers and the read enable are enabled by an update in flight or by an accepted register read of the table (spec section 12.3). Revision C leaves them as in ECO 2.
     - ``make revc-rtl-proof``; the locked bench's table window cases (``test=window``) on revision C's RTL in sign-off run c03
   * - 42
     - On the workload decisions return in every cycle and adaptation runs, so the groups behind the present gates are open in nearly every cycle. A gate that is always open saves nothing and adds its own clock pin, and the register files count at a fixed 3 mW, so the target rested on measures with no estimate.
     - serious
     - The measures were chosen from the measured breakdown of ECO 2's layout (run c01) and recorded with their estimates, 2.74 mW against the 1.86 mW needed, before any was built (spec section 12.2).
     - Run record c01; spec section 12.2, committed ahead of revision C's RTL; run record c03, which measures each group and unit against the estimates
   * - 43
     - A new gate on a register that loads in every cycle in ECO 2's RTL changes its next-state function, so the register-matched proof against ECO 2's RTL fails, and the mutant that holds the gate open behaves as ECO 2 does, which the locked bench passes, so no test can kill it.
     - serious
     - A new gate goes only on a register that already holds under that enable in ECO 2's RTL, or on a change enable, which holds only where the value to be loaded equals the value held (spec section 12.3). The rings of C3 and C7, which do change next-state functions, each have a sequential proof at the unit's ports and were built only where the breakdown showed a saving.
     - ``make revc-rtl-proof`` for the gates; ``make revc-ring-proof`` and ``make revc-rings-proof`` for the four rings against ECO 2's units from a reset, with their failure tests (entry read ahead, every gate open, one entry stale); the fault entries of ``signoff/laredo_nlc_revc.toml``; ``make revc-mutant-proof`` for the one surviving mutant of a new gate (the pulse gate without its reset term), and ``tb/revc_gates_tb.sv`` for the fill gate's restart

8 Review of the abutted pair
============================

The pair is the level at which the chip uses the macro: two copies of
revision C stacked by abutment, with the register chain and the scan chains
crossing the seam (spec section 13). Its plan was worked through the copies'
parameters, the register resets of either copy, the scan hop in the shift
mode, a response passing the south copy and the throughput figure with two
unrelated core clocks. The table gives each case, its fix and the check that
covers it. Rows 44 to 48 are the plan review's K1 to K5.

.. list-table:: Findings of the review of the pair
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - The pair places each copy with no parameter override. Had the RTL's default ``SAMPLE_W`` been other than the hardened 13, the pair's RTL would elaborate copies that were never laid out, and the bench, coverage and mutants would judge another design.
     - serious
     - None needed: the RTL's default is 13, the hardened width (spec section 13). The pair's RTL is revision C's, unchanged.
     - The pair's sign-off run a04: ``levels`` (revision C's own run on the same GDS and RTL), ``rtl`` and ``equiv``
   * - 45
     - With ``s_reg_rst_n`` alone low, a read of the north copy's ``STATUS`` is performed, clearing bits 5 and 6, and its response is lost in the south copy's stage. The master times out, reads again and gets 0, so the asperity is lost, and a write takes effect unanswered.
     - serious
     - Revision C stays as it is. The interface states the outcome (section 4.3), and the integration notes require both register resets from one source or no register request while either is low (section 5.2).
     - The pair's bench, ``test=resets`` (the lost read, then 0 in both bits, and the lost write taken), in run a04
   * - 46
     - In scan shift, a flat timing run that holds ``scan_en`` at 1 also holds the clock gates' test enables, and the timer leaves the registers behind them untimed. A chain's first or last flip-flop at the seam is often such a register, so the seam hop goes untimed and the tolerated skew is derived without it.
     - serious
     - The flat timing holds only the scan flip-flops' scan enable and leaves the test enables free, and it fails unless it times a setup and a hold path across the seam for each of the nine chains.
     - ``make pair-flat-timing`` and its failure test with an open seam (run record a02)
   * - 47
     - The bench was to test a passing response that meets the south copy's own, which cannot happen while the master keeps one request outstanding. The core clocks were also first taken as different in rate, under which the 64-cycle time-out could expire early.
     - moderate
     - The case is a forced one that breaks the one-request rule, checked against the interface's stated outcome. Both core clocks are 941 ps, from separate sources with unrelated phases.
     - The pair's bench, ``test=chain`` (passing responses against the north copy's own answer), with the two core clocks 353 ps apart, in run a04
   * - 48
     - With the core clocks apart in phase, each copy's window of valid output starts and ends a cycle apart, so 16 samples per joint cycle over N cycles gives 16N/(N+1), under the goal of 16 with no stall.
     - moderate
     - Each copy is measured on its own clock over its own window (8 samples per cycle each), and the figure is their sum.
     - The pair's bench, ``test=workload``, ``FIGURE samples_per_cycle`` 16.000 in run a04
