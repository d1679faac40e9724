.. ---------------------------------------------------------------------------
.. integration.rst : placing and timing the macro on the chip
.. ---------------------------------------------------------------------------

================================
Laredo-NLC integration datasheet
================================

``laredo_nlc`` is a flat hard macro in the ASAP7 kit. The chip holds two
copies, one per actuator, stacked north to south by abutment between the ADC
front end on the west and the detector on the east. The register chain and the
scan chains pass from the north copy into the south copy through the abutted
edge, so the pair needs no routing between its copies.

Figures marked run h01 were measured on release 1.0's final layout (commit
4193e9b, the DEF, SPEF, GDS and the views written from them). The final
layout is that one with ECO 1, which replaces one gate of the register port
by six beside it and reroutes 13 nets (run record e01). Other figures name
the run that produced them.

1 Placement
===========

1.1 Outline and rows
--------------------

The outline and rows of one copy are given below (run h01, final DEF).

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 128.898 x 92.340 um, origin at the south-west corner
   * - Core
     - 1.080 to 127.818 um (x), 1.080 to 91.260 um (y)
   * - Rows
     - 334 rows of 0.270 um, site ``asap7sc7p5t``, bottom row N, top row FS
   * - Margin at the north and south edges
     - 4 rows (1.080 um) without cells or rails
   * - Margin at the west and east edges
     - 20 sites (1.080 um)

The die height is 342 row heights, an even number, so the rows of both copies
lie on one row grid. VSS rails stand at even multiples of 0.270 um from the
south edge and VDD rails at odd ones in both copies, and the outermost rail of
each core is VSS. Across the seam the two cores are 8 rows (2.160 um) apart,
and that band holds pins and their wires only.

1.2 Stacking
------------

Both copies are placed in orientation N at the same x. The south edge of the
north copy abuts the north edge of the south copy. Each ``rs_`` pin of the
north copy then lands on its ``rn_`` twin of the south copy, and each
``scan_out[k]`` on ``scan_in[k]``, because twins have the same x offset, layer
and width (89 of 89 pairs, ``make pin-match``, run h01). The chip's register
master drives the ``rn_`` pins of the north copy and takes responses from the
``rs_`` pins of the south copy. Hop count 0 addresses the north copy and hop
count 1 the south copy. Scan chain k runs through the north copy and then the
south copy.

The pair is also a level of its own, ``laredo_nlc_pair`` (*Laredo-NLC
nonlinear compensation macro*, section 13), built from revision C's hand-off
views with the chip's grid over it and signed off across the seam. Its
hand-off (``make pair-handoff``) holds the pair's GDS, LEF, netlist and an
SDC for each mode.

1.3 Pins
--------

Every signal pin is a rectangle that touches its edge, on the layer given
below (run h01, LEF abstract).

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
     - Shape
   * - West
     - M4
     - 64 samples at 1.008 um pitch, ``scan_en``, ``rst_n``, ``clk``,
       ``reg_clk``, ``reg_rst_n`` at 2.016 um pitch about the centre
     - y 8.940 to 83.436 um (``clk`` 46.188, ``reg_clk`` 48.204)
     - 0.400 x 0.024 um
   * - East
     - M4
     - 89 outputs and 9 decision inputs at 0.672 um pitch
     - y 13.260 to 79.116 um
     - 0.400 x 0.024 um
   * - North
     - M3
     - 80 ``rn_`` and 9 ``scan_in`` at 0.468 um pitch
     - x 1.989 to 43.173 um
     - 0.018 x 0.400 um
   * - South
     - M3
     - 80 ``rs_`` and 9 ``scan_out``, at the x of their twins
     - x 1.989 to 43.173 um
     - 0.018 x 0.400 um

The LEF abstract obstructs M1 to M7 over the whole outline, with an opening
around each pin and each supply strap. An opening is the pin shape grown by
the spacing that the layer asks for at the pin's width (0.018 um on M3,
0.024 um on M4, 0.072 um around the M7 straps), so the chip reaches a pin on
its own layer from outside the edge. ``make check-lef`` shows for every pin
that it touches its planned edge on its planned layer with no obstruction
between the pin and the edge, and that no obstruction lies on M8 or M9
(run h01, 345 signal pins and 24 strap shapes).

1.4 Power straps and upper layers
---------------------------------

The grid of one copy is listed below (run h01, final DEF). Positions count
from the die's south-west corner.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Extent
   * - M1, M2
     - east-west
     - rails of 0.018 um on every row boundary
     - the core
   * - M5
     - north-south
     - 0.120 um at 5.4 um pitch, VSS at x = 1.380 um and VDD at 1.572 um
       plus multiples of 5.4 um, and 0.120 um at 2.7 um pitch over the
       register files
     - within y 1.057 to 91.283 um
   * - M6
     - east-west
     - 0.288 um at 5.4 um pitch, VSS at y = 1.593 um and VDD at 1.977 um
       plus multiples of 5.4 um
     - x 1.320 to 125.832 um
   * - M7
     - north-south
     - 0.544 um at 10.8 um pitch, VSS at x = 3.080 um and VDD at 3.880 um
       plus multiples of 10.8 um, 12 of each
     - y 1.071 to 91.269 um

With both copies at the same x, their M5 and M7 straps line up, but they stop
more than 1 um short of each edge, so they do not touch across the seam. The M6
straps of the south copy continue at a 0.540 um offset in the north copy,
because the die height is not a multiple of 5.4 um. They lie inside each copy
and need no alignment. The chip's grid joins each copy from M8, through V7 onto
the M7 straps. Nothing is drawn on V7, M8, V8 or M9 in the DEF or the GDS (run
h01), and these layers are free for the chip over the whole outline.

2 Clocks
========

Both clock pins are on the west edge. Each drives only the input of one
``BUFx16f_ASAP7_75t_L`` beside it, which drives the wire to the root of the
macro's tree. The buffer stands 2.5 um from the ``clk`` pin and 3.0 um from
the ``reg_clk`` pin (run h01). The table gives the arrivals of the rising edge
at every sink, register-file clock pins included, with the pin driven by
``BUFx4_ASAP7_75t_R``. The latest sink is taken with the late derate, and the
mean and the skew on the mid-point of the early and late arrivals. The pin
capacitance is that of the Liberty model (run h01, ``scripts/clock_report.tcl``
and the models).

.. list-table:: Clock insertion delay
   :header-rows: 1

   * - Clock
     - Corner
     - Latest sink
     - Mean at registers
     - Skew
     - Pin capacitance
   * - ``clk``
     - SS
     - 211.4 ps
     - 171.7 ps
     - 32.9 ps
     - 2.55 fF
   * - ``clk``
     - TT
     - 157.1 ps
     - 127.6 ps
     - 24.8 ps
     - 2.73 fF
   * - ``clk``
     - FF
     - 126.7 ps
     - 103.3 ps
     - 21.0 ps
     - 3.01 fF
   * - ``reg_clk``
     - SS
     - 88.9 ps
     - 81.0 ps
     - 1.3 ps
     - 2.61 fF
   * - ``reg_clk``
     - TT
     - 66.1 ps
     - 60.3 ps
     - 1.3 ps
     - 2.79 fF
   * - ``reg_clk``
     - FF
     - 53.6 ps
     - 49.0 ps
     - 1.3 ps
     - 3.06 fF

The port budgets of the interface (*Laredo-NLC interface*, section 1) count
from the mean arrival at the registers, so the chip balances the front-end
and detector clocks to that figure. The specified limits of 350 ps insertion
delay and 80 ps skew apply to ``clk`` at SS.

3 Timing models
===============

3.1 Corners and modes
---------------------

The hand-off holds one Liberty model for each corner and mode, written from
the routed layout and its extracted parasitics, one corner a session. The
file names are ``laredo_nlc_CORNER_MODE.lib``.

.. list-table:: Models
   :header-rows: 1

   * - Mode
     - Clocks
     - Scan enable
     - Corners
   * - ``func``
     - ``clk`` 941 ps, ``reg_clk`` 4 ns
     - 0
     - SS, TT, FF
   * - ``shift``
     - both 10 ns
     - 1
     - SS, TT, FF

3.2 On-chip variation
---------------------

The macro is timed with a 5% derate, early and late, on cells and nets. The
setup and hold arcs of the models already hold it. The clock-to-output arcs
are written without it, so the chip's timing must apply its 5% cell derate to
this macro as to any cell. A derate on the setup and hold arcs would count the
variation twice. The register files inside have a typical view only and carry
10% in the macro's own timing.

3.3 Drivers and loads
---------------------

The models are written without driving cells, so each arc is indexed by the
transition at the pin and the load on the output as the chip applies them.
The macro itself was closed with ``BUFx2_ASAP7_75t_R`` on every data input,
``BUFx4_ASAP7_75t_R`` on both clocks and 5 fF on every output. The hand-off
SDC files keep these settings, with the shared constraints inline, and read
the sign-off helper that places each budget at the mean clock arrival. The
resolved copies (``func_resolved.sdc`` and ``shift_resolved.sdc``) need no
helper: the timer wrote them with the register that stands for the mean
arrival named, chosen at SS on the routed parasitics.

3.4 Accuracy
------------

Every arc of a model is compared with the macro's own routed timing in the
same corner and mode, and must agree within 5 ps or 2%. The table gives the
result on the final layout, release 1.0 with ECO 1 (run e01,
``make liberty-check``).

.. list-table:: Model against routed timing, run e01
   :header-rows: 1

   * - Model
     - Arcs compared
     - Over the limit
     - Largest difference
     - Least margin
   * - SS func
     - 1364
     - 0
     - +1.30 ps, hold ``rn_wdata[4]``
     - 3.70 ps
   * - SS shift
     - 1364
     - 0
     - +1.30 ps, hold ``rn_wdata[4]``
     - 3.70 ps
   * - TT func
     - 1364
     - 0
     - +1.50 ps, hold ``rn_wdata[3]``
     - 3.50 ps
   * - TT shift
     - 1364
     - 0
     - +1.50 ps, hold ``rn_wdata[3]``
     - 3.50 ps
   * - FF func
     - 1364
     - 0
     - +0.67 ps, clock-to-output ``rs_rdata[2]``
     - 4.37 ps
   * - FF shift
     - 1364
     - 0
     - +0.67 ps, clock-to-output ``rs_rdata[2]``
     - 4.37 ps

On release 1.0's layout the hold of ``rn_ack`` in the SS shift model was
6.1 ps stricter than the routed timing. The model writer shortened the
port's minimum data delay in shift, where ``rn_ack`` reached ``err_stage``
both directly and through the response stage's branch priority, whose other
inputs come from scan flops whose scan enables the shift mode holds at 1.
ECO 1 rebuilt that select so that ``rn_ack`` enters it once, and the func and
shift models now agree on the port (run record e01). A later change that gives
a port the same kind of cone can bring the difference back, and the Liberty
check is the check that catches it.

3.5 Arcs not modelled or not compared
-------------------------------------

Each model has 8 arcs that no port path of the routed timing can confirm, and
which are therefore not compared: the high and low pulse width and the
minimum period of each clock pin, and the earliest and latest clock-tree path
of each clock. The chip's timing checks the first two against its clocks.
``scan_en`` has no arc in either mode, because each mode holds it constant,
so its change between shift and capture is not timed by the models. The paths
between registers inside the macro and the crossings between ``clk`` and
``reg_clk`` are closed inside and not modelled.

3.6 Start points of ``out_valid``
---------------------------------

``out_valid`` is formed from both readers' valid registers and the core reset
synchroniser flop, whose inverted output forces it low during a core reset.
The table gives the latest arrival at the pin from the synchroniser and from
the later reader register, counted from the ``clk`` edge at its driving cell
(run o01, ``make out-valid-paths``).

.. list-table:: Latest arrival at ``out_valid``, run o01
   :header-rows: 1

   * - Corner
     - Synchroniser, rise
     - Reader register, rise
     - Reader minus synchroniser, rise
     - Reader minus synchroniser, fall
   * - SS
     - 480.3 ps
     - 402.4 ps
     - -77.9 ps
     - -89.4 ps
   * - TT
     - 344.7 ps
     - 279.9 ps
     - -64.8 ps
     - -71.6 ps
   * - FF
     - 267.5 ps
     - 212.5 ps
     - -55.0 ps
     - -59.8 ps

The synchroniser's path is the latest at every corner, and the models carry
it within 0.5 ps of the routed timing. The earliest path starts at a reader
register. The rising arc belongs to the release of the core reset. The late
falling arc also comes from the synchroniser, although that flop only returns
to 0 through its asynchronous clear, so the arc is pessimistic by up to
89.4 ps. The assertion of ``rst_n`` clears the flop and forces ``out_valid``
low without a clock, at most 467.8 ps after ``rst_n`` at SS and at least
206.2 ps after it at FF. The models hold no arc from ``rst_n``, so the chip's
timing does not see this fall.

4 Power
=======

The supply pins are the 24 M7 straps of section 1.4, 12 on VDD and 12 on VSS.
The macro's own static drop is 0.92% on VSS (6.43 mV) and 0.88% on VDD at
48.7 mW in sign-off run s08, against the specified 2% per rail. The analysis
counts 3 mW for each of
the ten register files and feeds each supply over its 12 strap shapes as ideal
sources. The drops of the macro and of the chip's grid add, so the chip's grid
may drop at most 1.08% from its bumps to the M7 straps.

The pair (*Laredo-NLC nonlinear compensation macro*, section 13.3) brings
its own share of the chip's grid, on V7, M8, V8 and M9, with its supply pins
on the 24 M9 straps. With each copy drawing its own 45.28 mW at TT (run
c06), the pair's grid drops at most 0.735% on VDD and 0.518% on VSS from its
M9 pins to the copies' M7 straps (``make pair-grid-drop``, the worse of two
analyses, run record a04), against 0.8% per rail. With revision C's own
1.197% and 1.089% the sum is 1.932% on VDD and 1.606% on VSS, within the
specified 2% (``make pair-drop-sum``). The chip's grid above M9 must then
keep its own drop to the M9 straps within 0.068% on VDD and 0.394% on VSS.

5 Register chain and resets
===========================

5.1 Hop timing across the pair
------------------------------

A request or response passes each copy through one ``reg_clk`` register
stage, and the abutted pins join the outputs of the north copy to the inputs
of the south copy with no wire between them. The table gives the worst hop
of the pair's flat timing, which reads both copies' final netlists and
parasitics under their instance paths, at the copies' own port conditions
with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty (``make
pair-flat-timing``, run record a02). In scan shift only the scan
flip-flops' scan enable is held, so the clock gates stay timed, and each of
the nine chains is timed across the seam. The sign-off's top timing of the
pair gives the same paths within 0.9 ps.

.. list-table:: One hop between the copies, flat timing
   :header-rows: 1

   * - Check
     - Corner
     - Worst path across the seam
     - Slack
   * - Setup, register chain
     - SS
     - ``rs_ack`` to ``rn_ack``
     - 2999.8 ps
   * - Hold, register chain
     - FF
     - ``rs_wdata[16]`` to ``rn_wdata[16]``
     - 93.6 ps
   * - Hold, scan shift, chains 0 to 7
     - FF
     - ``scan_out[0]`` to ``scan_in[0]``
     - 73.2 ps
   * - Hold, scan shift, chain 8 (``reg_clk``)
     - FF
     - ``scan_out[8]`` to ``scan_in[8]``
     - 112.2 ps

The chip must hold the south copy's ``reg_clk`` pin within 93.6 ps after
the north copy's in the functional mode, and the south copy's ``clk`` pin
within 73.2 ps after the north copy's in scan shift (112.2 ps for the
``reg_clk`` pins). A south pin earlier than the north one is bound by setup
only, at 2999.8 ps and 9537.6 ps. In the functional mode the two ``clk``
pins come from separate sources, and no functional path joins them.

5.2 Resets
----------

Each clock domain has its own reset, and a reset acts only while its clock
runs. A core reset (``rst_n``) leaves the register chain forwarding, and
requests for the copy are answered with ``rs_err`` until the table clear has
ended. The first request after the copy is ready is served normally. A
register reset (``reg_rst_n``) leaves the datapath and register bank running
and loses the chain's traffic from the first rising edge of ``reg_clk`` after
the assertion, and a transfer already on the copy's ``rs_`` pins is taken whole
at that edge. Requests and responses that arrive on the first three rising
edges of ``reg_clk`` after the release are lost, and a request on the fourth
edge is taken normally. Requests reach the south copy through the north copy
and every response leaves through the south copy, so a register reset of the
north copy also stops requests for the south copy, and one of the south copy
stops the responses of the north copy. The minimum reset lengths and the
outcome of an access in flight are specified in *Laredo-NLC interface*,
sections 2 and 4.

With ``s_reg_rst_n`` alone low, a request for the north copy is performed,
and its response is lost if it reaches the south copy's stage before the
fourth rising edge of ``reg_clk`` after ``s_reg_rst_n`` rises. A read of
``STATUS`` then clears bits 5 and 6 unread, and a write takes effect
unanswered (*Laredo-NLC interface*, section 4.3). The chip must therefore
drive ``n_reg_rst_n`` and ``s_reg_rst_n`` from one source, or send no
register request while either is low. With joined resets, only an access in
flight at the assertion can be performed without an answer, as with the reset
of one copy.

6 The 1.2 GHz grade
===================

The 1.2 GHz grade has the part's outline, pins, power straps, register chain
and scan chains, so either grade takes the same place in the chip. Its LEF
abstract is byte for byte the part's, and the pin comparison finds every pin
shape and strap equal (``make g1200-lef-pin-compare``: 347 pins, 369
shapes), so section 1 holds for it unchanged, as does section 5.2. The hop
timing of section 5.1 was measured on the part only. Its hand-off folder,
written by ``make g1200-handoff``, holds the same views with its own
manifest, and its models are written at 833 ps in ``func``.

6.1 Clock arrivals
------------------

The table gives the arrivals of both grades at every sink, measured as in
section 2 (runs e01 and g01, ``make clock-report``).

.. list-table:: Clock insertion delay of both grades
   :header-rows: 1

   * - Clock
     - Corner
     - Part: latest, mean, skew
     - Grade: latest, mean, skew
     - Grade's pin capacitance
   * - ``clk``
     - SS
     - 211.4, 171.7, 32.9 ps
     - 205.4, 168.8, 26.7 ps
     - 2.61 fF
   * - ``clk``
     - TT
     - 157.1, 127.6, 24.8 ps
     - 153.0, 125.6, 21.3 ps
     - 2.79 fF
   * - ``clk``
     - FF
     - 126.7, 103.3, 21.0 ps
     - 124.7, 102.1, 18.3 ps
     - 3.07 fF
   * - ``reg_clk``
     - SS
     - 88.9, 81.0, 1.3 ps
     - 90.9, 82.2, 2.2 ps
     - 2.62 fF
   * - ``reg_clk``
     - TT
     - 66.1, 60.3, 1.3 ps
     - 67.2, 60.7, 2.2 ps
     - 2.81 fF
   * - ``reg_clk``
     - FF
     - 53.6, 49.0, 1.3 ps
     - 54.4, 48.9, 2.5 ps
     - 3.08 fF

The mean arrivals at the registers differ by at most 3 ps between the
grades, so a chip that balances its front-end and detector clocks for one
grade holds for the other within that.

6.2 Port timing
---------------

Both grades keep the interface's budgets in ps. The table gives each
interface's least margin inside its budget on the final layouts, setup at SS
and hold at FF in ``func`` (``make path-classes``, runs s14 and g03
layouts).

.. list-table:: Least port margin of both grades
   :header-rows: 1

   * - Interface
     - Budget
     - Part: setup, hold
     - Grade: setup, hold
   * - West samples ``adc_*`` in
     - 380 ps
     - 353.5, 14.2 ps
     - 239.5, 15.5 ps
   * - Decisions ``dec_*`` in
     - 470 ps
     - 252.0, 17.4 ps
     - 138.4, 15.8 ps
   * - Samples and flags ``out_a_*``, ``out_b_*`` out
     - 420 ps
     - 221.7, 45.7 ps
     - 82.1, 39.6 ps
   * - ``out_valid`` out
     - 420 ps
     - 186.0, 64.3 ps
     - 125.1, 63.6 ps
   * - Register chain ``rn_*`` in
     - 1.8 ns
     - 1584.6, 12.0 ps
     - 1592.6, 17.2 ps
   * - Register chain ``rs_*`` out
     - 1.8 ns
     - 1549.6, 63.8 ps
     - 1549.9, 64.1 ps

The sample outputs have the least setup margin in the grade, because the
108 ps less of the period comes out of the inside of the port path. The
Liberty models of the grade agree with its routed timing within 5 ps or 2%
on all 8,184 arcs (run g01, ``make g1200-liberty-check``).

6.3 Power and drop
------------------

The grade counts 3.4 mW for each register file and runs the workload at
833 ps. Its static drop is 0.97% on VDD (6.82 mV) and 0.91% on VSS
(6.35 mV) at 55.3 mW in run g03, against the part's 0.88% and 0.92% at
48.7 mW. The chip's grid may therefore drop at most 1.02% from its bumps to
the M7 straps under a grade copy, and 1.08% under a part copy. The workload
power at each corner is given in *Laredo-NLC nonlinear compensation macro*,
section 10.3.

7 Revision B
============

Revision B is the 1.0625 GHz part built again with spare cells and a
version field that metal can set (*Laredo-NLC nonlinear compensation
macro*, section 11). It keeps the part's outline, pins, power straps,
register chain and scan chains, so it takes the part's place in the chip,
and sections 1 and 5.2 hold for it. The hop timing of section 5.1 was
measured on the part only. Its LEF abstract, compared with the
part's, gives the same 347 pins in 369 equal shapes (run b02). The spare
flip-flops lengthen the scan chains to 608 or 609 flip-flops in each of chains 0 to 7 (602 or 603 in the part) and 161 in chain 8 (159). Software
tells the releases apart by the version field of ``ID`` (*Laredo-NLC
interface*, section 3.1). ECO 2 is made on revision B's layout by the
procedure of section 8, and its hand-off has the same views as revision
B's.

8 Fixes in metal on revision B
==============================

A fix on revision B's layout changes wiring only. No cell is added,
removed, moved or resized, fill included, so the base masks are used again
and only the changed metal and via masks are made anew. ECO 2 is the first
such fix, and every later fix follows the same procedure.

8.1 Layers
----------

The table gives what a fix may change on each layer of one copy.

.. list-table:: Layers in a fix
   :header-rows: 1

   * - Layers
     - In a fix
   * - Device layers, V0 and the cells
     - held: the same cells in the same places, fill included
   * - M1, V1, M2, V2, M3, V3, M4
     - the fix's nets may change, every other net keeps its wires, and the pin shapes on M3 and M4 are held
   * - V4, M5, V5, M6, V6, M7
     - held, with the power straps and the supply pins
   * - V7, M8, V8, M9
     - nothing drawn (section 1.4)

A fix therefore needs at most four metal masks (M1 to M4) and three via
masks (V1 to V3).

8.2 Spare cells and bit cells
-----------------------------

A fix takes the spare cells nearest to the logic that it changes. The spare
table (section 9) gives each cell's place and whether an earlier fix has
used it.

A spare gate is used by taking its inputs off the cluster's tie-low cell
and wiring them, and its output, to the fix's nets. An input that the fix
needs at 1 goes to the cluster's tie-high cell, and one that it needs at 0
stays where it is.

A spare flip-flop is used by moving its D input from the tie-low cell to the
fix's logic and wiring its output, QN, which is inverted, to the fix's
loads. Its clock, scan enable and scan input stay as they are, and QN keeps
its link to the next flop of its chain, so neither the clock tree nor a scan
chain changes. A register on ``reg_clk`` takes the ``reg_clk`` flip-flop of a
register-port cluster, which sits in chain 8. The spare flip-flops have no
reset pin, so a fix that needs a register with a reset puts a spare gate in
front of D that forces the reset value from the domain's retimed reset, the
reset that every synchronous reset of the design takes.

Used cells keep their instance names. The equivalence check matches a
register of the RTL to a spare flip-flop of another name, and with no
renamed cell the frozen-layout check holds every cell, the used ones
included.

Every fix also sets the next version in ``ID`` bits 15:8. Bit k moves by
taking its net off one cell of its pair, ``u_regs.u_revision.g_bit[k].u_high``
(1) or ``u_regs.u_revision.g_bit[k].u_low`` (0), onto the other, by a via or
a short wire beside the pair. ECO 2 changes the version from 0x03 to 0x04,
which moves bits 0 and 1 to their tie-low cells and bit 2 to its tie-high
cell. A following fix reads 0x05, which moves bit 0 back to its tie-high
cell.

8.3 Checks of a fix
-------------------

Before a fix, make rebuilds revision B and compares its final DEF and GDS
with the released checksums kept in the repository. For ECO 2 this is
``make eco2-base-check``, which stops make before the ECO when either file
differs, and its failure test ``make test-eco2-base-check`` shows it
refusing a base that differs. The rebuild repeats byte for byte because the
layout's thread count is pinned and the GDS is written with fixed
timestamps.

The RTL and bench changes of a fix are patches that make applies to copies,
as for ECO 1, so ``rtl/`` and revision B's patch stay as they are. The
fix's sign-off configuration (``signoff/laredo_nlc_eco2.toml`` for ECO 2)
includes revision B's limits, which are the part's, and adds the fix's own
goals and a ``[frozen]`` table with these settings:

* ``start`` is revision B's released final layout.
* ``keep`` holds ``base_layers``, ``placement``, ``ports``, ``pins``,
  ``pin_order`` and ``outline``.
* ``layers`` holds M5, M6 and M7 and the vias V4, V5 and V6.
* There is no ``except``, so every cell is held, the used spares included.

Setup, hold, crossings, scan shift and every other check must pass on the
fix's layout at the part's limits, and the fix's netlist is proved equal to
its patched RTL.

9 Spare-cell table
==================

Each hand-off folder of revision B and of ECO 2 holds ``spare_cells.tsv``, a
tab-separated table with one row for each spare cell and each tie cell of a
cluster. The table gives its columns.

.. list-table:: Columns of the spare-cell table
   :header-rows: 1

   * - Column
     - Contents
   * - cluster
     - the cluster that holds the cell
   * - cell
     - instance name and master, and for a flip-flop its clock (``clk`` or ``reg_clk``)
   * - place
     - the cell's origin in um from the die's south-west corner
   * - tie
     - the tie net on the cell's inputs (on D for a flip-flop), or the net that a tie cell drives
   * - use after ECO 2
     - free, or the net that ECO 2 drives from the cell

In revision B's hand-off every spare cell reads free. The revision bit cells
are not listed, because each is found by its instance name (section 8.2).

10 Revision C
=============

Revision C is the next full-mask revision of the 1.0625 GHz part. It holds
ECO 2's function in its RTL, keeps revision B's spare cells and bit cells,
and draws less power on the workload (*Laredo-NLC nonlinear compensation
macro*, section 12). Its outline, pins, power straps, register chain and
scan ports are the part's, so it takes the part's place in the chip, and
sections 1, 5.2, 8 and 9 hold for it. Its hand-off has the same 17 views
as revision B's and the spare-cell table, in which every spare cell is
free. The version field of ``ID`` reads 0x05, and ``STATUS`` bits 5 and 6
behave as in ECO 2 (*Laredo-NLC interface*, sections 3.1 and 3.4).

The table gives the figures that differ from ECO 2's layout (runs e02 and
c06). The clock figures come from ``make revc-clock-report`` and from
revision B's ``make revb-clock-report``, whose tree ECO 2 holds.

.. list-table:: Revision C against ECO 2
   :header-rows: 1

   * - Figure
     - ECO 2
     - Revision C
   * - Power on the workload, TT
     - 48.73 mW
     - 45.28 mW
   * - Standard cells' share of it
     - 18.59 mW
     - 15.14 mW
   * - Static drop, worst rail
     - 0.85%
     - 1.20%
   * - ``clk`` latest sink at SS, skew
     - 209.9 ps, 33.3 ps
     - 218.8 ps, 37.1 ps
   * - ``clk`` mean arrival at registers, SS and TT
     - 169.2 ps, 126.0 ps
     - 177.3 ps, 131.5 ps
   * - ``clk`` clock-pin slew at TT, worst sink
     - 36.9 ps
     - 42.4 ps
   * - Worst hold slack, FF
     - +11.9 ps
     - +4.1 ps
   * - Scan chains 0 to 7, chain 8
     - 608 or 609, 161 flip-flops
     - 611 or 612, 160 flip-flops
   * - Clock gates
     - 12
     - 78

The port budgets count from the mean arrival at the registers (section 2),
so a chip that places revision C balances its front-end and detector clocks
to revision C's own figure, which its timing models carry. The leaves of
the tree are aimed at a 60 ps edge, within the 60 ps limit at TT, to save
the power of smaller and fewer leaf buffers.

The asymmetry corrector's four lane copies of the coefficient are clocked
through two gates in series: the lane gate, then a gate that opens only
when the new coefficient differs from a copy. Sign-off times the clock
gating checks of both. In scan shift ``scan_en`` opens every gate, so the
chains shift as before.

Hold is repaired with the kit's delay cells to a 5 ps margin, so the
macro's worst hold slack is +4.1 ps against ECO 2's +11.9 ps. The flat
timing of the abutted pair (section 5.1) finds the worst path of either
copy at +4.4 ps for hold, from ``scan_in[0]`` at FF, and +14.9 ps for
setup, inside the north copy at SS.

The timing models carry every port arc within the Liberty check's bound at
all three corners in both modes (run c06).

11 Not checked
==============

The following were not checked, or rest on estimates:

* The register files have a typical Liberty view only, so every slack and
  model arc through them is an estimate.
* DRC ran on 36 of the 130 windows of the layout (run s08), and 17,564 markers
  in 14 rules that stock blocks also break were not judged.
* The pair's DRC judged 50 of its 247 windows in its sign-off, and with four
  more draws every one of the 13 windows that hold the seam (run record
  a03). The other windows of the pair hold the copies' own layout and the
  grid, and 35,141 markers in rules that stock blocks also break were not
  judged there.
* The kit has no antenna rules and no device-level LVS, so antennas were not
  checked and LVS did not reach the devices inside the cells.
* The pin openings of the abstract were checked as geometry. No chip-level
  router was run on the abstract, so chip-level pin access was not tried.
* The pair's 512 port nets carry no parasitics in its sign-off, and the
  sign-off does not count the copies' own port buffers (``signoff/pending``).
  Their metal is the copies' pin metal, which the copies' parasitics count.
* The sign-off's power and drop checks do not run at the pair. Its grid drop
  comes from the pair's own analysis, in which the layout tool and OpenROAD
  differ sixfold on the same grid (0.13% against 0.735% on VDD), and the
  worse is taken. The chip's own grid above M9 was not analysed.
* The reset sweep across the register handshake ran on both final netlists
  with zero delay (run record t01), so it judges the logic's answer to a
  reset at every phase, not timing inside the netlist; that is the sign-off's
  crossing and timing checks.
* A pair with one copy of each grade was not timed; its copies would both run
  at the part's clock.
