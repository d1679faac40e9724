.. ---------------------------------------------------------------------------
.. spec.rst : Laredo-NLC functional specification
.. ---------------------------------------------------------------------------

==========================================
Laredo-NLC nonlinear compensation macro
==========================================

1 Design
========

Laredo-NLC is the nonlinear and baseline compensation unit of a two-reader
perpendicular-recording read channel. Every cycle of the core clock it takes
four 8-bit samples from each of two readers at its west edge, removes the
baseline estimate and an adapted quadratic (asymmetry) term, adds a
pattern-dependent offset, and drives four 10-bit samples with erasure flags per
reader at its east edge. Decisions return from the detector at the east edge
and train three loops: the asymmetry coefficient, the pattern table and the
baseline estimate. Both readers run every cycle without stalls, so the macro
passes 8 samples per cycle (8.5 GS/s at 1.0625 GHz).

The macro is one flat hard block, ``laredo_nlc``, in the ASAP7 kit. The chip
stacks two copies north to south by abutment. Ports, registers and the register
chain protocol are specified in the interface document (*Laredo-NLC interface*).

1.1 Parameters
--------------

The internal sample width ``SAMPLE_W`` (written W below) is a parameter of the
top with legal values 10 to 13. The value is fixed at RTL freeze from the first
synthesis count (section 9).

1.2 Notation
------------

All values are two's-complement integers unless marked unsigned. The following
operations are used throughout and are exact.

.. list-table::
   :header-rows: 1

   * - Operation
     - Definition
   * - ``rnd(v, k)``
     - ``floor((v + 2^(k-1)) / 2^k)`` for k >= 1, and ``v`` for k = 0 (round half up, toward plus infinity on ties)
   * - ``sat_n(v)``
     - ``v`` limited to ``[-2^(n-1), 2^(n-1) - 1]``
   * - ``sat_u8(v)``
     - ``v`` limited to ``[0, 255]``
   * - ``sign(v)``
     - +1, 0 or -1

A group is the four samples of one reader in one cycle. Group n of a reader
holds stream samples 4n to 4n+3, and sample i of the group is carried in bits
8i+7:8i of the input bus (sample 0 is the oldest). Stage k of group n is the
register loaded at clock edge n+k, where edge n captures the group at the west
pins. "The value of register R at edge t" means the value R holds during the
cycle that ends at edge t.

2 Sample path
=============

The two readers are identical and independent, apart from the shared
``dec_valid`` and decision latency. Each stage below is one register stage.


.. list-table:: Sample path of one reader
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - input register: ``x_i`` (8 bits)
   * - 1
     - restored sample ``r_i = sat_W(x_i * 2^(W-8) - b)``, with ``b`` the baseline estimate at edge n+1; ``b`` is carried along as ``b1``
   * - 2
     - square ``q_i = sat_u8(rnd(r_i * r_i, 2W-10))``
   * - 3, 4
     - product ``p_i = c * q_i``, with ``c`` the coefficient lane copy at edge n+3
   * - 5
     - ``y5_i = sat_W(r_i - rnd(p_i, 20-W))``
   * - 6
     - slicer bit ``t_i = 1`` if ``y5_i >= 0``, else 0
   * - 7
     - pattern index ``P`` of group n (section 2.2)
   * - 8
     - table read, at edge n+8
   * - 9
     - read data registered, table half selected
   * - 10
     - ``z_i = sat_W(y5_i + rnd(o_i, 4))``, with ``o_i`` lane i of the entry read at stage 8
   * - 11
     - ``y_i = sat_W(z_i - (b - b1))``, with ``b`` the estimate at edge n+11; ``out_i = sat_10(rnd(y_i, W-10))``; output register

A group on the west pins in cycle n is captured at edge n (the edge that ends
cycle n) and is on ``out_*_data`` in cycle n+12, so sample in to sample out is
12 cycles, within the 13 allowed. Sample i of the output group is carried in
bits 10i+9:10i.

2.1 Formats
-----------


.. list-table:: Fixed-point formats
   :header-rows: 1

   * - Quantity
     - Bits
     - Meaning
   * - input ``x``
     - 8
     - ADC code
   * - internal ``r, y``
     - W
     - ADC code times ``2^(W-8)``
   * - output
     - 10
     - ADC code times 4
   * - square ``q``
     - 8 (uns.)
     - ``(r / 2^(W-1))^2`` times 256
   * - coefficient ``c``
     - 12
     - asymmetry gain times ``2^11``
   * - offset ``o``
     - 16
     - internal code times 16
   * - estimate ``b``
     - W
     - internal code
   * - accumulator
     - W+8
     - internal code times 256
   * - coefficient acc.
     - 20
     - ``c`` times 256

The asymmetry term at stage 5 is ``c * q / 2^(20-W)`` internal codes, that is
the gain ``c / 2^11`` times ``r^2 / 2^(W-1)``. A gain of 0.1 is ``c`` = 205 at
every width.

2.2 Pattern index
-----------------

The index of group n is formed from its own four slicer bits and two bits on
either side, oldest first in bit 7:

``P = { t(n-1,2), t(n-1,3), t(n,0), t(n,1), t(n,2), t(n,3), t(n+1,0), t(n+1,1) }``

Bit 7 of ``P`` selects the table half (entries 0 to 127 or 128 to 255) and bits
6:0 address the macro.

2.3 Thermal-asperity detector
-----------------------------

The detector runs on the input samples of each reader, in stream order. For
stream sample k it forms the moving sum of the last 16 input samples,
``M_k = x_k + x_(k-1) + ... + x_(k-15)`` (12 bits), and its magnitude
``A_k = |M_k|``. The flag of sample k is

* 1 if ``A_k > TA_ON``,
* 0 if ``A_k < TA_OFF``,
* otherwise the flag of sample k-1.

The first rule wins where ``TA_ON`` is below ``TA_OFF``. ``TA_ON``, ``TA_OFF``
and ``TA_EN`` apply to a group as they are at its stage-1 edge.

With ``TA_EN`` = 0 every flag and the held state are 0. Samples before reset
release count as 0. The flags travel with their samples and leave on
``out_*_erase[i]`` beside sample i. They are also stored in the delay buffer,
where they freeze adaptation and select the fast baseline gain (section 3.4).

3 Decision path and adaptation
==============================

3.1 Decision latency
--------------------

The detector returns the four decisions of output group n on ``dec_*_bits`` in
the cycle L cycles after that group was on ``out_*_data``. L is the register
``DEC_LATENCY``, shared by both readers, with the legal range 1 to 63 (reset
value 24). A decision bit of 1 stands for +1 and 0 for -1 (``a_k``).

3.2 Delay buffer
----------------

Each reader writes every group to a 64-entry buffer at the edge after its stage
11, at address n mod 64. An entry holds the four samples ``y_i`` at W bits (the
value before the 10-bit narrowing), the pattern index ``P`` and the four flags,
4W + 12 bits of the 64-bit word. The entry of group n is read so that its
contents meet its decisions. Within the legal range of L the read never falls on
the edge that writes the entry (L >= 1) or on the edge that overwrites it with
group n+64 (L <= 63).

3.3 Error
---------

Edge D0 is the edge that captures the decisions of cycle m, which belong to
group n = (output cycle m - L). The ideal samples use the five-tap target
``h0..h4`` (signed 8 bits, ADC codes) over this group's decisions and the
previous cycle's:

``ideal_i = sat_W(2^(W-8) * (h0*a(4n+i) + h1*a(4n+i-1) + h2*a(4n+i-2) + h3*a(4n+i-3) + h4*a(4n+i-4)))``

where bits with stream index below 4n are taken from ``dec_*_bits`` of cycle
m-1. The error of each stored sample is ``e_i = y_i - ideal_i`` (W+1 bits,
exact), and ``E = e_0 + e_1 + e_2 + e_3``.

3.4 Update rules
----------------

A decision cycle m may update the loops (``U`` = 1) only if ``dec_valid`` was
high in cycle m and in cycle m-1, and the fill condition holds: at least L+1
groups with ``out_valid`` high have been written to the delay buffer since the
last restart, at edges before D0. The entries of groups n and n-1 then both
hold data written since the restart. The restart is the end of the table clear
and every write of ``DEC_LATENCY``. Output group n is on the pins in the cycle
after edge n+11, its entry is written at edge n+12, and its decisions are
captured at edge D0 = n+12+L. The flag condition
``F`` is the OR of the four flags stored with the entry.


.. list-table:: The three loops, for a decision cycle with D0 at edge d
   :header-rows: 1

   * - Loop
     - Update
     - Condition
   * - baseline
     - ``acc = sat_(W+8)(acc + rnd(E * 64, k))`` at edge d+4, with ``k = KB_FAST`` if F, else ``KB_NORM``; ``b = sat_W(rnd(acc, 8))`` at every edge
     - U and BASE_EN
   * - asymmetry
     - ``cacc = sat_20(cacc + rnd(S, KC))`` at edge d+4, with ``S = sum of s_i * e_i`` and ``s_i = sign(|ideal_i| - LEVEL * 2^(W-8))``; every lane copy ``c = sat_12(rnd(cacc, 8))`` at every edge
     - U and ASYM_EN and not F
   * - table
     - entry ``P``, each lane: ``o_i = sat_16(o_i - rnd(e_i * 16, KT) - l_i)``, written to both copies at edge d+5, with ``l_i = sign(o_i)`` in a leak update and 0 otherwise (section 3.5)
     - U and TABLE_EN and not F

The enables, gains, target and ``LEVEL`` that a decision cycle uses are those
in force at its edge D0. The decisions of cycle m-1 enter the ideal samples
whatever their ``dec_valid`` was, since ``U`` is then 0 for cycle m anyway.

The estimate ``b`` and the lane copies ``c`` follow their accumulators one edge
later, so an update at edge d+4 reaches ``b`` and ``c`` at edge d+5 and the
output register at edge d+6. Decisions on the pins in cycle m are captured at
edge m, so the updated estimate is on the outgoing samples in cycle m+7:
decision in to updated baseline is 7 cycles, within the 8 allowed.

The regressor ``s_i`` is the sign of the ideal sample's magnitude against the
programmed level. It equals the sign of ``ideal^2`` minus ``LEVEL^2``, so with
``LEVEL`` near the root mean square of the ideal samples its mean is small and
the coefficient does not act as a second baseline integrator. Ideal samples
take few levels, so the mean is not exactly zero (about -1/4 for the reset
target at ``LEVEL`` = 51), and the baseline loop removes the mean error that
remains.

``S`` is in internal codes, so the coefficient loop gain doubles with each bit
of W. Raising ``KC`` by one for each bit of W above 10 keeps the loop speed.
The baseline and table loop gains do not depend on W.

The baseline loop moves ``b`` by ``2^-k`` of its error each cycle, and a change
of ``b`` returns as error after a loop delay of ``D = L + 6`` cycles (one edge to
the outgoing samples, L to their decisions, four to the accumulator and one to
``b``). Such a loop is stable only while ``2^-k < 2 sin(pi / (4D + 2))``, which
allows ``k`` = 4 up to L = 18, ``k`` = 5 up to L = 43 and ``k`` = 6 at every
legal L. The reset gains (``KB_NORM`` = 6, ``KB_FAST`` = 5) are stable at the
reset latency of 24, and software must raise ``KB_FAST`` to 6 for L above 43.

The tables' common offset and the estimate ``b`` act on the output alike, since
the output is ``x - b`` plus the entry. Both integrate the same error, so the
error cannot tell them apart. A thermal asperity moves ``b`` while the tables
are frozen, and the shift that remains when the flag drops decays with both
loops active, so the tables keep a part of it. Asperities of one polarity add
these parts, and ``b`` follows them. The slicer and the squarer see ``x - b``
and would drift with it. The table leak of section 3.5 pulls every entry toward
zero, and the baseline loop holds the mean error at zero meanwhile, so the
common offset returns to the estimate.

3.5 Table update order
----------------------

Table updates take effect in decision order. Each update reads the entry's
value after every earlier update, however close together they come: the update
pipeline reads the adaptation copy 3 edges before it writes (read at edge d+2,
write at edge d+5), and every pending update of the same entry at distance 1, 2
or 3 is forwarded. A lookup whose read edge (stage 8) is t sees every write of
an edge up to and including t; a write on edge t to the looked-up entry is
passed to the lookup by bypass.

Each reader counts its table updates (decision cycles with U, ``TABLE_EN`` and
not F) from core reset, modulo 2^15. A write of ``DEC_LATENCY`` leaves the count
as it is, and window writes are not counted. An update is a leak update when
``LEAK_EN`` is 1 and the low ``KL`` bits of the count before it are all 0, so
one update in ``2^KL`` leaks, the first after reset included. In a leak update
every nonzero lane moves one step (1/16 internal code) toward zero besides its
normal step. The sign is taken of the value after every earlier update, the same
forwarded value that the update uses. At ``KT`` = 8 and ``KL`` = 4 the leak
stands against a mean error of ``2^(KT-4-KL)`` = 1 internal code in an entry,
and it removes a common offset at 1/16 internal code for every 16 updates of
each entry. An asperity that leaves a shift ``s`` (internal codes) when its flag
drops needs a quiet stretch of about ``s * 2^(KB_NORM - KT + KL + 4)`` cycles for
the leak to take back its part. At W = 13 and the reset gains, a shift of 40 ADC
codes (1,280 internal codes) needs about 82,000 cycles. Denser asperities call
for a smaller ``KL``, at the cost of a larger mean error in each entry.

3.6 Register access to the table
--------------------------------

A reader's table can be read and written through the register window only while
its ``TABLE_EN`` is 0 and its update pipeline holds no update. A window write
replaces the whole entry in both copies and passes through the update pipeline,
so the lookup bypass covers it. A window read returns the adaptation copy.

4 Reset, clear and valid
========================

Every register of the core domain resets synchronously from the released core
reset. After release the table is cleared: zero is written to entries j and
j+128 of both copies of both readers at 128 consecutive edges. A valid bit
enters stage 7 with the first group whose stage-7 edge follows the last clear
write, and ``out_valid`` carries it to the east edge. The fill count of section
3.4 restarts at the same point. The core is ready for register access when the
clear has ended.

The release of ``rst_n`` passes a two-stage synchroniser and a retiming
stage. Counting the first rising edge of ``clk`` that samples ``rst_n`` high as
edge 1, the core leaves reset after edge 3 and the clear writes at edges 4 to
131. ``out_valid`` rises with edge 136 and is first high in the cycle after it.
A release within the setup window of an edge may be taken one edge later.
``out_valid`` is low from the assertion of ``rst_n`` until then, and stays high
while ``rst_n`` is high.

The assertion of ``rst_n`` clears the synchroniser at once, and the retiming
stage passes it to the registers on the next rising edge of ``clk``. The
registers therefore reset together on the second rising edge after the
assertion. ``out_valid`` is forced low from the assertion itself. Every
register of the sample path resets to 0, so ``out_*_data`` and ``out_*_erase``
are 0 from the second edge after the assertion.

5 Memories
==========

All ten memories are the kit's register-file macros, 1R1W with a write mask,
each behind a wrapper. Both clock pins of every macro take ``clk``.


.. list-table:: Memories of one reader
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Contents
   * - lookup copy
     - ``fakeregfile_128x64``
     - 2
     - entries 0-127 and 128-255
   * - adaptation copy
     - ``fakeregfile_128x64``
     - 2
     - entries 0-127 and 128-255
   * - delay buffer
     - ``fakeregfile_64x64``
     - 1
     - 64 groups

A table entry holds the four 16-bit offsets, lane i in bits 16i+15:16i. The
macros' Liberty has a single typical view, so slacks through them are estimates
and sign-off derates them by 10%.

6 Clocks and modes
==================


.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 941 ps
     - datapath, register bank, all ten macros
   * - ``reg_clk``
     - 4 ns
     - register chain stage and its side of the handshake

The clocks are asynchronous. They may have any ratio of periods, and the
master's 64-cycle time-out covers a chain of two macros while the ``clk`` period
is at most the ``reg_clk`` period. They cross only through the register
handshake and the core-ready level, both through two-stage synchronisers. The
timing modes are ``func`` (``scan_en`` = 0, periods above) and ``shift``
(``scan_en`` = 1, both clocks at 10 ns). Setup uncertainty is 28 ps and hold
uncertainty 8 ps on every clock, with 5% on-chip variation, at the SS, TT and
FF corners.

The adaptation logic of each reader and the register bank are clock-gated. Each
gate's enable is ORed with its domain's reset, so gated registers reset too, and
its test enable is ``scan_en``.

Every synchronous reset and every gate enable takes the reset from the
retiming stage of its domain, never straight from the synchroniser. The
synchroniser's clear arrives at any time, and taken raw it would reach the
registers' inputs at different times around an edge, so that only part of a
register set would reset on that edge. Only the forcing of ``out_valid`` low by
the core reset uses the synchroniser output itself, and the forcing of the
``rs_`` pins takes the retimed register reset (*Laredo-NLC interface*, section
4.2). The payload registers of the handshake (the held request and the
response) have no reset and change only when an access loads them, so a level
seen across a reset in the other domain always comes with the payload that it
stood for.

7 Floorplan
===========

The outline is a rectangle of about 1.4 to 1, wide west to east, at 53%
starting utilisation of standard cells and macros over the core. Reader A takes
the north half and reader B the south half, as mirror images. Each reader's
five macros stand in one row against its outer edge, pairs facing their pins
into a shared channel that holds their address, data and read registers. Data
flows west to east in each half. The register bank and port sit at the west end
of the centre band beside the clock pins, and the register chain and scan pins
in the west part of the north and south edges.

The sizes follow from the netlist synthesized at W = 13 at RTL freeze. The table gives the
derivation.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard-cell area
     - 3,342 um2
     - synthesized, 23,182 cells
   * - Macro area
     - 2,715 um2
     - 8 x (8.36 x 33.6) + 2 x (8.36 x 28.0)
   * - Core
     - 11,429 um2
     - (3,342 + 2,715) / 0.53
   * - Die
     - 128.9 x 92.3 um
     - core at 1.4 to 1, plus 20 sites and 4 rows of margin
   * - Pair channel
     - 10 um
     - address, data and read registers of two macros
   * - Delay-buffer gap
     - 6 um
     - the registers of one macro
   * - East margin
     - 13 um
     - 49 east pins per reader at 0.672 um spread over 33 um of its
       half-edge, with room for the output registers
   * - North and south pin band
     - 45 um
     - 80 register chain and 9 scan pins on each edge

The outline is fixed from RTL freeze on. The fixes of the second design
review raised the synthesized netlist to 24,659 cells and 3,468 um2, so the
starting utilisation in the same outline is 54.1% (run r07), within the 2
points that the floorplan check allows.

8 Latency summary
=================


.. list-table:: Fixed latencies
   :header-rows: 1

   * - Path, in cycles from pin to pin
     - Design
     - Allowed
   * - sample in to sample out
     - 12
     - 13
   * - decision in to updated baseline
     - 7
     - 8

9 Size
======

The internal sample width is the parameter that moves area most. It is chosen
within 10 to 13 bits from the first synthesis count to come nearest the planned
size. The throughput does not depend on it.

The plan estimated 47,000 cells from unit sizes taken before any synthesis.
The first synthesis gave 22,208 cells at 12 bits and 23,448 at 13, because the
squarers and products of the asymmetry corrector came out at about a quarter
of their estimate. The planned size was therefore corrected at that synthesis
to about 25,000 cells at 13 bits, the width chosen, and the sign-off ceiling
is twice that, 50,000 cells. No logic is added to reach a size.

The outline is fixed at RTL freeze at 128.898 x 92.340 um (11,902.5 um2),
which the sign-off holds as a goal.

10 Speed grades
===============

The block is built in two speed grades from the same RTL function, in the
same outline and with the same pins, so that either drops into the chip's
floorplan by abutment. The table gives what differs.

.. list-table:: Speed grades
   :header-rows: 1

   * - Quantity
     - 1.0625 GHz part
     - 1.2 GHz grade
   * - Core clock ``clk`` in ``func``
     - 941 ps
     - 833 ps
   * - Throughput per macro
     - 8.5 GS/s
     - 9.6 GS/s
   * - RTL
     - release 1.0, with ECO 1 in the layout
     - release 1.1 (the frozen RTL with ECO 1's patch), synthesized afresh
   * - Register file in the drop analysis
     - 3 mW
     - 3.4 mW (3 mW scaled by 941/833)
   * - Crossing bound, both modes
     - 941 ps
     - 833 ps
   * - Port budgets
     - 380, 470 and 420 ps, register chain 1.8 ns
     - the same

The crossing bound is one functional core period in both modes, so the shift
mode keeps its grade's bound. The port budgets stay in ps, because the
neighbours' own delays do not shrink with the period, so the inside of each
port path has 108 ps less in the grade. The latencies (12 and 7 cycles) and
``out_valid`` rising with edge 136 hold in both grades, because the grade
adds no stage.

10.1 Period budget
------------------

The table splits the period of each grade's worst register path at SS with
the 5% derate, as the sign-off times it on the final layout. The skew is the
launch clock's arrival less the capture clock's and the reconvergence credit.
The part's path runs from ``u_reader_b.u_baseline.r_1[1][1]`` to
``u_reader_b.u_asym.q[1][7]`` through 18 cells (13 LVT, 4 RVT, 1 SLVT), the
grade's from ``u_reader_b.u_asym.q[2][1]`` to ``u_asym.partial_lo[2][14]``
through 24 cells (17 LVT, 1 RVT, 6 SLVT).

.. list-table:: Worst path at SS, ps
   :header-rows: 1

   * - Share
     - Part (941 ps)
     - Grade (833 ps)
   * - Clock to output of the launching flop
     - 99.5
     - 68.1
   * - Logic and wires
     - 737.2
     - 662.2
   * - Setup of the capturing flop
     - 22.8
     - 32.1
   * - Uncertainty
     - 28.0
     - 28.0
   * - Skew, less reconvergence
     - 9.6
     - 7.1
   * - Slack
     - 43.9
     - 35.5

The part's launching flop drives 12 loads and the grade's 2, which gives
the 31 ps between their clock-to-output delays. At placement (ideal clocks, estimated
wires) the part's worst paths are the table offset add and the baseline
coefficient step at 941 ps. In the grade the coefficient step
(``u_baseline.error_2`` to ``coef_step``), 26.6 ps short, is the worst, 3.2%
of the period, and the asymmetry corrector's partial products follow with
3.6 ps to spare. The single-cycle loops keep at least 31 ps at placement:
the baseline accumulate 46.0 ps, the table forwarding 75.8 ps and the whole
table update 31.1 ps. The table reads are registered before the offset add,
which keeps 101.6 ps. Of the ports, which keep the part's budgets, the
decision inputs keep 163.8 ps and ``out_valid`` 85.9 ps at placement, and
138.4 and 125.1 ps on the final layout, where the sample outputs have the
least (82.1 ps). ``make path-classes`` gives these figures for either
grade.

10.2 Reaching the grade
-----------------------

Synthesis at 833 ps with the part's settings grows the logic by 116 um2 and
the starting utilisation to 55.1%, outside the 53% plus or minus 2 points
that the outline allows. The grade's synthesis therefore prices SLVT at a
third of the part's (a leak price of 0.1 against 0.3), since the Vt flavours
share their footprints. The logic is then 38 um2 larger than the part's, at
54.4% starting utilisation, and 10.4% of the final cells are SLVT against
4.98% in the part, within the 28% limit. Floorplan, macro placement, clock
tree, repair margins and every layout setting are the part's. The clock tree
and the repair behind it close the placed misses, and no RTL change is made.

10.3 Cost of the grade
----------------------

Both grades were measured on the workload at their own period, with 3 mW
(part) and 3.4 mW (grade) for each register file. The table gives the
sign-off's power at TT (runs s14 and g03) and the project's own figures at
SS from the same activity (``make power-corners``, run record g02).

.. list-table:: Power at the workload
   :header-rows: 1

   * - Figure
     - Part (941 ps)
     - Grade (833 ps)
   * - Total at TT
     - 48.7 mW
     - 55.3 mW
   * - Leakage at TT
     - 0.016 mW
     - 0.029 mW
   * - Total at SS
     - 45.2 mW
     - 51.6 mW
   * - Leakage at SS
     - 0.137 mW
     - 0.218 mW
   * - Static drop, worst rail
     - 0.92% (VSS)
     - 0.97% (VDD)
   * - Cells LVT, RVT and SLVT
     - 19.9%, 75.1%, 4.98%
     - 24.1%, 65.5%, 10.4%
   * - Cell area, final
     - 4,120 um2
     - 4,156 um2

The grade's SLVT cells raise its leakage by 80% at TT and 60% at SS, which
remains under 0.5% of its power. The rest of the 6.6 mW is switching at the
higher clock rate and the register files' 4 mW.

11 Revision B
=============

Neither speed grade carries spare cells, so a change of function after
tape-out would need new base masks. Revision B is the 1.0625 GHz part built
again with spare cells and a version field that metal can set, so that later
fixes need new metal masks only. It is release 1.1's RTL (the frozen RTL with
ECO 1's patch) with one change, made as a patch that make applies to a copy,
and it keeps the part's clock, outline, pins, power grid, floorplan and flow
settings. Its level is ``laredo_nlc_revb``, and its sign-off limits are the
part's. The RTL of release 1.0, and the layouts of the part, ECO 1 and the
grade, are unchanged and still rebuild bit for bit.

ECO 2 is the first fix of this kind. It adds two bits to ``STATUS`` in metal
alone (*Laredo-NLC interface*, section 3.4), and the integration notes give
the procedure that it and every later fix follow.

11.1 Version field
------------------

Bits 15:8 of ``ID`` are read from ``nlc_revision`` in the register bank. Each
of its eight bit cells is a tie-high cell (``g_bit[k].u_high``) and a tie-low
cell (``g_bit[k].u_low``) placed side by side and kept through synthesis and
layout. The net of bit k is on one of the two, and a bit reads 1 when it is
on the tie-high cell. A via or a short wire moves the net to the other cell,
so a fix sets the version without a change of cells. Revision B
reads version 0x03, and the part and the grade read 0x02.

11.2 Spare cells
----------------

The spare cells stand in clusters, each of which holds the cells that a small
fix needs, listed below. Every cell is the kit's x1 drive of its kind, the
smallest that the flow uses, and the widths count sites of 0.054 x 0.270 um
(0.01458 um2).

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - Cell
     - Count
     - Width, sites
     - Area, um2
     - Connection
   * - ``NAND2x1``
     - 2
     - 6
     - 0.175
     - inputs tied low, output open
   * - ``NOR2x1``
     - 2
     - 6
     - 0.175
     - inputs tied low, output open
   * - ``INVx1``
     - 2
     - 3
     - 0.087
     - input tied low, output open
   * - ``AO22x1``
     - 1
     - 9
     - 0.131
     - inputs tied low, output open
   * - ``XOR2x1``
     - 1
     - 12
     - 0.175
     - inputs tied low, output open
   * - ``SDFHx1`` scan flip-flop
     - 2
     - 25
     - 0.729
     - ``clk``, D tied low, scan chain 0 to 7
   * - ``TIELOx1``
     - 1
     - 3
     - 0.044
     - drives every gate input and D of the cluster
   * - ``TIEHIx1``
     - 1
     - 3
     - 0.044
     - output open, for a fix that needs a 1
   * - Cluster
     - 12
     - 107
     - 1.560
     -

A cluster at the register port also holds one ``SDFHx1`` on ``reg_clk``, with
its D tied low and its scan path in chain 8, and takes 132 sites (1.925 um2).
A fix in the register port, such as ECO 1, can then add a ``reg_clk``
register without a change to the ``reg_clk`` tree or a ``reg_clk`` flop in a
core chain.

The spare flip-flops are sinks of the ungated core clock like any other
register, and their scan enable is ``scan_en``. They have no reset pin. The
clusters are inserted after global placement and before the chains are
stitched, so the tree and the stitching take the spare flip-flops as they
take every other register, and a fix that uses one changes neither the tree
nor a chain. Every spare gate and bit cell is kept through repair, so none is
resized or removed.

Revision B holds about 1% of the logic's cells as spares. Release 1.1's RTL
synthesizes to about 24,700 cells, so about 250 spare cells, or 25 clusters
of ten, are planned. The clusters stand at the points of a grid over the
standard-cell rows, none in a macro channel or a macro's halo. The grid is
denser where control logic sits, which is the register bank and port at the
west end of the centre band and each reader's asperity detector and
adaptation control, since small fixes fall mostly there.

The built layout has 26 clusters, two of them at the register port, with
262 spare gates and flip-flops and 52 tie cells (run b02).

11.3 Area and starting utilisation
----------------------------------

The outline is fixed, so the spare and bit cells count in the starting
utilisation, which must stay within 53% plus or minus 2 points. The table
derives their budget.

.. list-table:: Area budget of the spare and bit cells
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Core
     - 11,429 um2
     - 126.738 x 90.180 um
   * - One point of utilisation
     - 114 um2
     - 1% of the core
   * - Part at the start
     - 54.1%
     - (3,468 + 2,715) / 11,429 (section 7)
   * - Room up to 55%
     - 103 um2
     - 0.9 points
   * - Allowed to spare and bit cells
     - 90 um2
     - 13 um2 stays free for synthesis of revision B's RTL, which may come out larger than the part's
   * - Bit cells
     - 0.70 um2
     - 16 tie cells of 3 sites
   * - Planned spare cells
     - 39 to 47 um2
     - 25 to 30 clusters of 1.560 um2, plus 0.365 um2 for each register-port cluster
   * - Planned start
     - 54.4% to 54.5%
     - 54.1% plus 40 to 48 um2 at 114 um2 per point

In the built layout the spare cells take 41.3 um2 and the bit cells
0.70 um2, 42.0 um2 in
all, and the starting utilisation with them counted is
54.40% (run b02).

11.4 Fixed base of ECO 2
------------------------

Revision B's layout is released with release 1.3, and its final DEF and GDS
are then the fixed base of ECO 2. Their checksums are kept in the repository.
The layout's thread count is pinned, so that the router repeats its wires,
and the GDS is written with fixed timestamps, so that a rebuild from the same
DEF is byte-equal. Before ECO 2, make compares the rebuilt DEF and GDS with
the released checksums and stops when either differs. A rebuild that moved a
single cell would give the ECO a start that the released base masks do not
hold, and the frozen-layout check, which compares the ECO with the database
that it started from, would not see the move.

12 Revision C
=============

Revision C is the next full-mask revision of the 1.0625 GHz part. Its RTL is
ECO 2's (release 1.1's RTL with revision B's and ECO 2's patches) with the
power changes below, as a patch that make applies to a copy, and the version
field reads 0x05. ``STATUS`` bits 5 and 6 are ordinary registers of the
register bank, placed and routed as any other. Function, throughput (8
samples a cycle), latencies (12 and 7 cycles), outline and pins are the
part's, and so are the sign-off limits of the level ``laredo_nlc_revc``.
Revision B's floorplan, pins, grid, spare stage and flow are kept, with the
flow changes below. The earlier layouts and ``rtl/`` are unchanged.

The figure of merit is the standard cells' power on the workload, the
sign-off's ``power_mw`` less ``macro_power_mw``. ECO 2's layout gives
48.73 mW, of which the register files count 30.14 mW, so 18.59 mW for the
cells. Revision C must bring it to 16.73 mW or less, 90% of ECO 2's, with
worst setup slack in the functional mode at SS of +20 ps or more, so that a
later metal fix has room, hold met at FF in both modes, and the SLVT share
and the leakage at SS not above ECO 2's.

12.1 Where the power goes
-------------------------

Run c01 broke down ECO 2's workload power. Registers take 8.9 mW, two thirds
of it in their clock pins, which draw 1.29 uW a register at 1.0625 GHz
whether the data moves or not. The clock tree takes 2.7 mW, logic 5.9 mW,
hold buffers 0.54 mW and setup repair's rebuffer cells 0.35 mW. Leakage is
under 0.1% of the total, so the recovery is in dynamic power.

On the workload, decisions return in every cycle and adaptation runs, so the
ten gates of the readers are open in 98% to 99.6% of the cycles. A new gate
whose enable is high in nearly every cycle saves nothing and adds the power
of its own clock pin. The register-file read enables are not changed for
power either, because the register files count at a fixed 3 mW each and no
saving would show.

12.2 Measures and their estimates
---------------------------------

The measures were chosen from that breakdown, and their estimates were
recorded before any was built. An estimate counts 1.29 uW for each register
bit in a cycle in which its clock is stopped, 0.25 uW of the tree's
switching for its clock pin, and 0.4 uW (closed) to 2.6 uW (open) for each
new gate.

.. list-table:: Measures of revision C
   :header-rows: 1

   * - Measure
     - What changes
     - Estimate, mW
   * - C1 gates on load-enable registers
     - Core-clock registers that already hold under a load enable and load
       rarely on the workload get a gate on that enable: the register bank's
       response and command registers on ``clk`` and the clear and fill
       counters, about 135 bits.
     - 0.20
   * - C2 change-enable gates
     - Quiet registers that load in every cycle get a gate whose enable is
       "the value to be loaded differs from the value held": the baseline's
       and detector's configuration copies, the gain selections and the
       erase-flag carries (about 330 bits), and the asymmetry coefficient's
       lane copies, whose lane gate is open 98% of the time but whose value
       changes in under a quarter of the cycles (96 bits).
     - 0.58
   * - C3 ring for the pattern unit's sample delay
     - The four 52-bit registers that carry a group from stage 5 to stage 9
       become a ring of four entries, one written in each cycle behind its
       own gate and read four cycles later, so one entry is clocked a cycle
       in place of four.
     - 0.36
   * - C4 clock tree
     - Leaf buffers and leaf load set from the tree's own report, with fewer
       and smaller leaf buffers within the insertion-delay and skew limits.
     - 0.30
   * - C5 hold repair
     - The kit's delay cells for hold repair, and a lower skew between the
       registers of the paths that need it, in place of chains of BUFx2 and
       BUFx4.
     - 0.27
   * - C6 sizing after closure
     - Cells on paths with setup slack beyond the kept margin are downsized,
       and rebuffer cells that are no longer needed removed.
     - 0.30
   * - C7 rings for the other delay lines
     - The same ring for the asperity detector's window stages (4 x 40
       bits, read all at once), the corrector's raw-sample delay (3 x 52
       bits) and the baseline estimate's carries (10 x 13 bits).
     - 0.73
   * - Total
     - 
     - 2.74

C1 to C6 add up to 2.01 mW, 8% above the 1.86 mW needed. C7 was added once
C3's sequential proof had passed, and brings the margin to 47%. Where the
built measures fall short, the next set comes from the same breakdown,
taken again on revision C's layout.

12.3 Rules for a new gate
-------------------------

Each new gate is an ``nlc_icg`` instance, as the present ones are. Its
enable is ORed with its domain's retimed reset, so that a reset loads the
registers behind it, and its test enable is ``scan_en``, so that shift
clocks every register. The enable must arrive before the gate's own clock
edge, which leads the registers' by the tree below the gate, and the clock
gating checks are part of setup.

A gate goes only on a register that already holds its value under the same
enable in ECO 2's RTL. The register's next-state function is then unchanged,
and the register-matched proof against ECO 2's RTL stands. A change-enable
(C2) meets the rule in every state: where the enable is low the value to be
loaded equals the value held, so loading and holding agree. Its mutant that
holds the gate open behaves exactly as ECO 2's RTL, and the proof shows it
equivalent. A mutant that holds a C1 gate open changes the function wherever
the register's input differs from its value, and the bench must catch it.

A gate on any other register changes the register's next-state function.
It needs a sequential proof at the unit's ports, and it is built only where
the breakdown shows a saving worth that proof. C3 and C7 are such changes.

Where a stage of the decision path or of the table is gated, its enable
follows the stage that consumes its data. The decision register and its
one-cycle history load on ``dec_valid`` alone, the baseline's update stages
take the loop's update condition without the freeze term, since flagged
errors still update the baseline at its fast gain, and the freeze term stays
on the asymmetry coefficient's and the table update's gates. The adaptation
copy's read registers and read enable are enabled by an update in flight or
by an accepted register read of the table, which uses that copy's read port.
Revision C gates none of these stages, because their enables are high in
nearly every cycle of the workload (section 12.1). The single-cycle loops
(baseline accumulate and table forwarding) keep their structure.

12.4 Results
------------

Revision C was built with every measure of section 12.2 and signed off at
the part's limits (run c03). Its layout was built again after the 12
register-port cells with one input on two pins were remapped (run c06), and
the table gives that layout's figures against the targets of this section
and ECO 2's.

.. list-table:: Revision C's results
   :header-rows: 1

   * - Figure
     - Target
     - ECO 2
     - Revision C
   * - Standard cells' power on the workload
     - 16.73 mW or less
     - 18.59 mW
     - 15.14 mW (18.6% less)
   * - Worst setup slack, functional mode, SS
     - +20 ps or more
     - +29.1 ps
     - +23.0 ps
   * - Worst hold slack, both modes, FF
     - 0 ps or more
     - +11.9 ps
     - +4.1 ps
   * - SLVT share
     - ECO 2's or less
     - 4.63%
     - 2.56%
   * - Leakage at SS
     - ECO 2's or less
     - 0.133 mW
     - 0.106 mW

In run c03 the measures saved 3.50 mW against the 2.74 mW estimated. The registers'
power fell from 8.92 to 6.55 mW, the clock tree's from 2.70 to 1.94 mW and
the hold buffers' from 0.54 to 0.12 mW, while logic stayed at 5.9 mW. The
rings cost selection logic, and the worst path of revision C runs through
the asymmetry ring's selection with 26 ps to spare in that run. Revision C adds 66
clock gates to ECO 2's 12.

13 The abutted pair
===================

The chip places two copies of revision C stacked north to south by
abutment, one for each actuator. The pair is a level of its own,
``laredo_nlc_pair``, so that the sign-off judges the seam as the chip
builds it. Its top holds the north copy ``u_north`` and the south copy
``u_south``, each revision C's ``laredo_nlc`` with no parameter override
(``SAMPLE_W`` is 13 by default, the hardened width), and no other logic.
Revision C's RTL, layout and views are unchanged, and the pair is laid out
from its hand-off LEF, GDS and Liberty models.

13.1 Ports
----------

Each copy's west and east ports, clock, reset and test pins become pair
ports under the copy's prefix, ``n_`` for the north copy and ``s_`` for the
south copy (``n_adc_a_data[31:0]``, ``s_out_b_erase[3:0]``, ``n_clk``,
``s_reg_rst_n``, ``n_scan_en``). The register chain enters at the north
copy's ``rn_`` pins and leaves at the south copy's ``rs_`` pins, and
``scan_in[8:0]`` enters the north copy and ``scan_out[8:0]`` leaves the
south copy, all under their own names. The 89 seam nets, each ``rs_`` output
of the north copy to its ``rn_`` twin of the south copy and each
``scan_out[k]`` to ``scan_in[k]``, have no port. Clock, reset and test pins
are not shared between the copies: the copies obstruct M1 to M7 over the
whole outline and their pins lie 92 um apart on the west edge, so the
chip's clock tree and reset drivers feed each pin. The pair has 512 signal
ports.

13.2 Floorplan
--------------

The outline is 128.898 x 184.680 um (23,805.0 um2), the two copies' outlines
with nothing between or around them. Both copies are in orientation N at
x = 0, the south copy at y = 0 and the north copy at y = 92.340 um, so each
``rs_`` pin on the north copy's south edge meets its twin on the south copy's
north edge at the same x, layer (M3) and width. Each pair port takes its
copy's pin shapes at the same place and layer, so the top adds no wire to a
port path. The top has no rows and no standard cells.

The copies meet by abutment, so no net needs a wire and the router draws
none. The sign-off's extraction annotates only nets that have wiring, so
each seam net carries one M3 segment that lies exactly on its two twins'
pin metal (89 segments, 0.782 um each), and the drawn metal is the pins'
own. A port net carries none, since its pin lies on the copy's pin and the
extractor stops on a wire that ends inside both (ODB-0420).

13.3 Power grid
---------------

The chip's grid over the pair uses V7, M8, V8 and M9 and joins both copies'
M7 straps, which line up because the copies share x. Each copy draws its own
run's power on the workload, 45.28 mW at TT (run c06), so each rail carries
64.7 mA per copy and 129.4 mA for the pair at 0.7 V.

.. list-table:: Straps of the pair's grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Placement
   * - M7 (each copy's supply pins)
     - north to south
     - 0.544 um
     - 10.8 um per rail
     - VSS centred at x = 3.080 um and VDD at 3.880 um, then every 10.8 um
   * - M8
     - west to east
     - 1.6 um, 1.0 um apart
     - 10.26 um per pair
     - nine VSS and VDD pairs in each copy, VSS centred 3.83 um above each 10.26 um step
   * - M9 (the pair's supply pins)
     - north to south
     - 1.6 um
     - 10.8 um per rail
     - VSS centred on each VSS M7 strap, VDD 5.4 um east of it

The sizes follow from the copies and the kit. M9 takes the copies' 10.8 um
strap pitch, so every VSS M7 strap has a VSS M9 strap over it and every VDD
M7 strap has a VDD M9 strap 4.6 um to the east (and all but the westmost
another 6.2 um to the west). M8
repeats nine times in each copy's 92.34 um, so both copies see the same grid
and no M8 strap lies over the seam, where the M7 straps end 1.07 um short of
each copy's edge. The M8 and M9 straps are 1.6 um wide, inside the kit's
2.0 um maximum on both layers, and 1.0 um apart, the kit's spacing for lines
over 1.0 um wide that run side by side.

Each rail of a copy meets the grid at 108 V7 arrays (12 straps by 9 M8
straps, 21 by 7 cuts each), so each array carries 0.60 mA. The current of a
VSS array rises straight through V8 to M9, and that of a VDD array crosses
at most 4.6 um of a 1.6 um M8 strap, 2.9 squares, before it reaches M9.
At the kit's 0.4 ohm a square on M8 and M9 and 8.2 ohm a V7 cut, an array
and its strap drop about 0.7 mV (0.1%) with the current spread over every
array. Were a whole copy's 64.7 mA to enter through one array, its 147 cuts
alone would drop 3.6 mV (0.5%). Both stay within the 0.8% per rail (5.6 mV)
that the pair's grid may drop from its M9 pins to the M7 straps, which with
revision C's own 1.20% (run c06) keeps the specified 2%, since the drops of
the levels add. Narrower or sparser straps would eat into that margin. The supply pins are the 24 M9
straps over the whole height of the pair, so the chip's bumps may land
anywhere along them.

13.4 Clocks and constraints
---------------------------

.. list-table:: Clocks of the pair
   :header-rows: 1

   * - Mode
     - Clock
     - Pins
     - Period
   * - func
     - ``clk_n``, ``clk_s``
     - ``n_clk``, ``s_clk``
     - 941 ps each, unrelated phases
   * - func
     - ``reg_clk``
     - ``n_reg_clk`` and ``s_reg_clk``
     - 4 ns
   * - shift
     - ``clk_n``, ``clk_s``, ``reg_clk``
     - all four
     - 10 ns, one tester clock

In the functional mode each core clock comes from its own actuator's timing
recovery, so ``clk_n`` and ``clk_s`` have unrelated phases and no functional
path joins them. ``reg_clk`` is one clock on both copies, because the hop from
the north copy's ``rs_`` registers to the south copy's ``rn_`` registers is a
synchronous path that the chip balances. In scan shift the three clocks are
one tester clock, timed as synchronous, because chain k leaves the north
copy on one clock and enters the south copy on another. Uncertainty (28 ps
for setup, 8 ps for hold) and 5% OCV are the copy's.

Chains 0 to 7 leave the north copy on its core clock and enter the south
copy on the other, and the scan flip-flops' scan-input checks hold whatever
the scan enable is, so the timer sees eight seam paths from ``clk_n`` to
``clk_s`` in the functional mode too. They are scan paths only: there
``scan_en`` holds every scan flip-flop on its functional input, so the south
copy never takes ``scan_in``. They are listed as such, timed as if the
clocks were related, and no other path joins the two clocks.

The ports keep the copy's budgets by interface (``n_adc_`` and ``s_adc_``
380 ps, ``n_dec_`` and ``s_dec_`` 470 ps, ``n_out_`` and ``s_out_`` 420 ps,
``rn_`` and ``rs_`` 1.8 ns on ``reg_clk``, every other port 45% of its
clock, and every port 45% in shift), with the copy's drivers and loads. A
copy's budgets count from the mean clock arrival at its registers, which the
chip's tree balances with the front end, the detector and the register
master. Where the copies are read as timing models, that arrival is hidden,
so each interface is timed from a virtual clock at the reference edge, and
each copy's clock reaches its pins early by the copy's own mean arrival at
the corner, from revision C's sign-off run (``constraints/pair/copy_arrival.tcl``,
written by ``scripts/copy_arrival.py`` and compared with the run at each
sign-off). Read flat, the copies' registers give the arrival directly.

.. list-table:: Revision C's mean clock arrival at its registers (run c06)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 177.8 ps
     - 132.0 ps
     - 106.8 ps
   * - ``reg_clk``
     - 85.6 ps
     - 63.4 ps
     - 51.3 ps

13.5 Results
------------

The pair was signed off in run a04 at commit 837db7a, on revision C's
final DEF unchanged (``1b4254af4124534d``). The table
gives its figures and those of the pair's own checks of the same layout.

.. list-table:: Figures of the pair
   :header-rows: 1

   * - Figure
     - Value
     - Limit or goal
     - Source
   * - Die area
     - 23,805 um2
     - at most 23,805.0 um2
     - run a04
   * - Worst setup slack, top paths, every mode and corner
     - +94.0 ps (``u_north/out_valid`` to ``n_out_valid``, SS)
     - at least 0
     - run a04
   * - Worst hold slack, top paths, every mode and corner
     - +13.6 ps
     - at least 0
     - run a04
   * - Samples per cycle, both copies
     - 16.000
     - at least 16
     - run a04, ``test=workload``
   * - Line and branch coverage
     - 99.8% and 99.7%
     - at least 90%
     - run a04
   * - Mutants caught, all and control
     - 29 of 30 and 19 of 20
     - at least 85% and 70%
     - run a04
   * - Register hop, setup at SS and hold at FF, flat
     - 2999.8 ps and 93.6 ps
     - at least 0
     - ``make pair-flat-timing`` (run record a02)
   * - Scan hop, hold at FF, flat, worst chain
     - 73.2 ps (chain 0)
     - at least 0
     - ``make pair-flat-timing`` (run record a02)
   * - Drop of the pair's grid, VDD and VSS
     - 0.735% and 0.518%
     - at most 0.8% per rail
     - ``make pair-grid-drop`` (run record a04)
   * - Drop of revision C and the grid, VDD and VSS
     - 1.932% and 1.606%
     - at most 2% per rail
     - ``make pair-drop-sum`` (run record a04)

The run gave SIGNOFF OPEN, with four items open. The sign-off does not count the
copies' own port buffers, which lie inside the copies, and its extractor
stops on a wire that ends inside both a pair pin and the copy pin under it,
so the 512 port nets carry no parasitics. The specification's limits give
the register files a power of their own at the pair, though they lie inside
the copies, so the power and drop checks do not run there. Each of these has
an own check that stands in for it (``make pair-port-buffers``,
``make pair-pin-match`` and ``make pair-grid-drop``). The sign-off's DRC
judges 50 of the pair's 247 windows, and four more draws of it judge the
rest of the 13 windows that hold the seam (``make pair-seam-drc``, run
record a03).

The flat timing reads both copies' final netlists and parasitics under
their instance paths and times every hop across the seam in both modes at
SS and FF. Its hop slacks equal the sign-off's top timing of the same paths
within 0.9 ps. The chip must hold the skew between the copies' ``reg_clk``
pins within -2999.8 ps and +93.6 ps in the functional mode, and between
their clock pins within -9537.6 ps and +73.2 ps in scan shift (the south
copy's pin later than the north copy's counts as positive).
