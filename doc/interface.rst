.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and register chain
.. ---------------------------------------------------------------------------

=====================
Laredo-NLC interface
=====================

1 Ports
=======

Ports are grouped by interface, and each group sits on one edge of the macro.
Every port is synchronous to the clock named in the table. The functional
budgets are the part of the clock period that the outside logic uses, counted
from the clock's mean arrival at the macro's registers.


.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Budget (func)
   * - ``adc_a_data[31:0]``
     - in
     - west
     - clk
     - input 380 ps
   * - ``adc_b_data[31:0]``
     - in
     - west
     - clk
     - input 380 ps
   * - ``clk``
     - in
     - west
     -
     - clock, 941 ps
   * - ``reg_clk``
     - in
     - west
     -
     - clock, 4 ns
   * - ``rst_n``
     - in
     - west
     -
     - asynchronous
   * - ``reg_rst_n``
     - in
     - west
     -
     - asynchronous
   * - ``scan_en``
     - in
     - west
     - clk
     - 45% of period
   * - ``out_a_data[39:0]``
     - out
     - east
     - clk
     - output 420 ps
   * - ``out_a_erase[3:0]``
     - out
     - east
     - clk
     - output 420 ps
   * - ``out_b_data[39:0]``
     - out
     - east
     - clk
     - output 420 ps
   * - ``out_b_erase[3:0]``
     - out
     - east
     - clk
     - output 420 ps
   * - ``out_valid``
     - out
     - east
     - clk
     - output 420 ps
   * - ``dec_a_bits[3:0]``
     - in
     - east
     - clk
     - input 470 ps
   * - ``dec_b_bits[3:0]``
     - in
     - east
     - clk
     - input 470 ps
   * - ``dec_valid``
     - in
     - east
     - clk
     - input 470 ps
   * - ``rn_req``, ``rn_write``
     - in
     - north reg_clk
     -
     - input 1.8 ns
   * - ``rn_hop[1:0]``
     - in
     - north reg_clk
     -
     - input 1.8 ns
   * - ``rn_addr[9:0]``
     - in
     - north reg_clk
     -
     - input 1.8 ns
   * - ``rn_wdata[31:0]``
     - in
     - north reg_clk
     -
     - input 1.8 ns
   * - ``rn_ack``, ``rn_err``
     - in
     - north reg_clk
     -
     - input 1.8 ns
   * - ``rn_rdata[31:0]``
     - in
     - north reg_clk
     -
     - input 1.8 ns
   * - ``rs_*`` (same names)
     - out
     - south reg_clk
     -
     - output 1.8 ns
   * - ``scan_in[8:0]``
     - in
     - north
     -
     - 45% of period
   * - ``scan_out[8:0]``
     - out
     - south
     -
     - 45% of period

Sample i of a group is carried in bits 8i+7:8i of ``adc_*_data`` and in bits
10i+9:10i of ``out_*_data``, with sample 0 the oldest. ``out_*_erase[i]`` is the
erasure flag of output sample i, and ``dec_*_bits[i]`` the decision of sample i
(1 for +1). ``out_valid`` and ``dec_valid`` cover both readers.

Each ``rn_`` pin and its ``rs_`` twin, and ``scan_in[k]`` and ``scan_out[k]``,
have the same x offset, layer and width, so that two macros abut north to south.

2 Register chain
================

2.1 Transfers
-------------

The register chain runs north to south through every macro on ``reg_clk``. A
master drives the ``rn_`` pins of the northmost macro and receives responses at
the ``rs_`` pins of the southmost one. Requests and responses both pass each
macro through one register stage.

A request is ``rn_req`` high for one cycle with ``rn_write``, ``rn_hop``,
``rn_addr`` and ``rn_wdata`` valid in that cycle. ``rn_hop`` counts the macros
to pass before the target.

* A request with ``rn_hop`` = 0 is for this macro. It is taken and answered
  later with one cycle of ``rs_ack`` high, with ``rs_rdata`` and ``rs_err``
  valid in that cycle.
* A request with ``rn_hop`` > 0 leaves on the ``rs_`` pins one cycle later with
  the hop count reduced by one. The other request fields pass unchanged.
* A response on ``rn_ack`` leaves on ``rs_ack`` one cycle later with its
  ``rn_err`` and ``rn_rdata``.

In a cycle with ``rs_ack`` low, ``rs_err`` and ``rs_rdata`` are 0. In a cycle
with ``rs_req`` low, ``rs_write``, ``rs_hop``, ``rs_addr`` and ``rs_wdata`` are
0.

The master keeps one request outstanding and must time out a request that gets
no response. A time-out of 64 ``reg_clk`` cycles covers a chain of two macros.
A request whose hop count exceeds the chain leaves the southmost macro as a
request and is never answered.

2.2 Response contents
---------------------


.. list-table:: Outcomes of a request for this macro
   :header-rows: 1

   * - Case
     - rs_err
     - rdata
     - Effect
   * - read of a mapped register
     - 0
     - value
     - none
   * - write of a writable register, legal value
     - 0
     - 0
     - written
   * - unmapped address, read or write
     - 1
     - 0
     - none
   * - write of a read-only register
     - 1
     - 0
     - none
   * - ``DEC_LATENCY`` write outside 1 to 63
     - 1
     - 0
     - none
   * - table window access not allowed (3.3)
     - 1
     - 0
     - none
   * - macro busy with an earlier request
     - 1
     - 0
     - none
   * - core not ready (core reset or clear)
     - 1
     - 0
     - none

2.3 Timing of a request
-----------------------

The register port passes a taken request to the core by a four-phase
handshake on synchronised levels, with address, data and direction held in
registers that load only while the port is idle. A read or write takes about 6
``reg_clk`` cycles from ``rn_req`` to ``rs_ack`` at the nominal clocks. The
master must not rely on the exact count. A request refused because the macro
is busy or the core not ready is answered in the next free response cycle
after it arrives, without a handshake.

2.4 Requests that meet
----------------------


.. list-table:: Requests and responses that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - a second request for this macro while the first is in progress (until its answer is on ``rs_ack``; a request in that cycle is taken)
     - the second is answered with ``rs_err`` and has no effect; the first completes unchanged
   * - a passing response and this macro's own response in one cycle
     - the passing response leaves first; the own response leaves in the next cycle with no passing response
   * - a refusal and this macro's own response ready for one cycle
     - the refusal leaves first, and the own response leaves in the next free cycle
   * - a refusal while an earlier own response still waits to leave
     - the refusal is dropped and the request is not answered
   * - two writes of one table entry by updates on consecutive cycles
     - both take effect, in decision order (spec section 3.5)
   * - a table lookup and a write of its entry on one edge
     - the lookup returns the written value
   * - a table update and a window access
     - cannot meet: window access is refused unless adaptation of that reader is off and drained
   * - a ``COEF`` write and a coefficient update on one edge
     - the written value stands; the update is dropped
   * - a ``DEC_LATENCY`` write in mid-traffic
     - the new latency applies and adaptation pauses until the fill condition holds again
   * - a set of ``STATUS`` bit 5 or 6 on the edge of a ``STATUS`` read that clears it (ECO 2 of revision B, revision C)
     - the set is kept for the next read (section 3.4)

3 Registers
===========

3.1 Map
-------

The 10-bit address selects a 32-bit word. Reader A's registers are at
``0x100`` and reader B's at ``0x200``, with the same offsets. Reset values
apply after a core reset. Fields not listed read 0 and ignore writes.

The map holds for every release, and only ``ID`` and ``STATUS`` differ
between them, as their rows state. The releases are the part and the 1.2 GHz
grade (releases 1.0 to 1.2), revision B (release 1.3), ECO 2 of revision
B (release 1.3's ECO 2 layout) and revision C (release 1.4).

The table gives what software sees of each release, with the power that it
draws on the workload at TT, ten register files of 3 mW each included
(3.4 mW each in the grade).

.. list-table:: Releases as software sees them
   :header-rows: 1

   * - Release
     - Version in ``ID``
     - ``STATUS`` bits 5 and 6
     - Power on the workload
   * - Part, 1.0625 GHz (releases 1.0 to 1.2)
     - 0x02
     - read 0
     - 48.7 mW (run e01)
   * - Grade, 1.2 GHz
     - 0x02
     - read 0
     - 55.3 mW (run g03)
   * - Revision B
     - 0x03
     - read 0
     - 48.7 mW (run b02)
   * - ECO 2 of revision B
     - 0x04
     - asperity record (section 3.4)
     - 48.7 mW (run e02)
   * - Revision C
     - 0x05
     - asperity record (section 3.4)
     - 45.3 mW (run c06)


.. list-table:: Common registers
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4E4C, [15:8] version, [7:0] ``SAMPLE_W``. The version is 0x02 in the part and the grade, 0x03 in revision B, 0x04 in ECO 2 of revision B and 0x05 in revision C
   * - 0x001
     - ``STATUS``
     - RO
     - [0] core ready, [1] reader A flag state, [2] reader B flag state, [3] reader A table window open, [4] reader B table window open, [5] reader A asperity seen, [6] reader B asperity seen. Bits 5 and 6 are those of ECO 2 of revision B and of revision C (section 3.4) and read 0 in every earlier release
   * - 0x002
     - ``DEC_LATENCY``
     - RW
     - [5:0] L, legal 1 to 63, reset 24


.. list-table:: Registers of one reader (offset from 0x100 or 0x200)
   :header-rows: 1

   * - Offset
     - Name
     - Kind
     - Fields
     - Reset
   * - 0x00
     - ``CONTROL``
     - RW
     - [0] ``BASE_EN``, [1] ``ASYM_EN``, [2] ``TABLE_EN``, [3] ``TA_EN``, [4] ``LEAK_EN``
     - 0x1F
   * - 0x01
     - ``GAINS``
     - RW
     - [3:0] ``KB_NORM``, [7:4] ``KB_FAST``, [11:8] ``KC``, [15:12] ``KT`` (right shifts), [19:16] ``KL`` (one table update in ``2^KL`` leaks)
     - 0x48656
   * - 0x02
     - ``TARGET``
     - RW
     - [7:0] h0, [15:8] h1, [23:16] h2, [31:24] h3, each signed
     - 0x10202010
   * - 0x03
     - ``TARGET_TAIL``
     - RW
     - [7:0] h4 signed, [15:8] ``LEVEL`` unsigned
     - 0x3000
   * - 0x04
     - ``TA_THRESH``
     - RW
     - [11:0] ``TA_ON``, [27:16] ``TA_OFF``, unsigned
     - 0x03000400
   * - 0x05
     - ``COEF``
     - RW
     - [11:0] coefficient ``c``, read sign-extended
     - 0
   * - 0x06
     - ``BASELINE``
     - RO
     - estimate ``b``, sign-extended
     - 0
   * - 0x08
     - ``TABLE_INDEX``
     - RW
     - [7:0] entry of the table window
     - 0
   * - 0x09
     - ``TABLE_LO``
     - RW
     - [15:0] lane 0, [31:16] lane 1
     - --
   * - 0x0A
     - ``TABLE_HI``
     - RW
     - [15:0] lane 2, [31:16] lane 3
     - --

3.2 Coefficient
---------------

A write of ``COEF`` loads the coefficient accumulator with ``c * 256``, and the
lane copies take ``c`` at the next edge. A read returns the lane copy.

A write of ``DEC_LATENCY`` is legal only if the whole 32-bit word is 1 to 63.
A refused write changes nothing and does not restart the fill count.

3.3 Table window
----------------

``TABLE_INDEX`` selects an entry of the reader's 256. A read of ``TABLE_LO`` or
``TABLE_HI`` reads the entry from the adaptation copy and returns two of its
lanes. A write of ``TABLE_LO`` holds its lanes in a staging register. The
staging register keeps its lanes until the next ``TABLE_LO`` write, and a core
reset clears it to 0. A write of ``TABLE_HI`` writes the whole entry, the staged
lanes 0 and 1 and the written lanes 2 and 3, into both copies through the update
pipeline. The window is open when the reader's ``TABLE_EN`` is 0 and its
update pipeline holds no update. Each access of ``TABLE_LO`` or ``TABLE_HI``
while the window is closed is answered with ``rs_err`` and has no effect, and
``TABLE_INDEX`` is always accessible.

3.4 Asperity record
-------------------

In ECO 2 of revision B and in revision C, ``STATUS`` bit 5 (reader A) and
bit 6 (reader B) record that the reader's asperity detector raised an erasure flag since the
bit was last read. Software that polls the register chain then sees an
asperity even when it is shorter than the polling interval.

The bit is set from the OR of the four flags of a group, not from the held
flag state of bit 1 or 2. A group whose flags are 1, 1, 0, 0 therefore sets
it, although the held state ends at 0. The detector holds the flags of group
n in its flag register from edge n+3 (spec section 2.3), so a group with any
flag at 1 sets the bit at edge n+4. The bit is 1 from cycle n+5 on, seven
cycles before the group's flags are on ``out_*_erase`` in cycle n+12.

The register bank performs a read at one core edge, the edge at which it
takes the value to be returned. That edge falls after the request is on
``rn_req`` and before the answer is on ``rs_ack``, and cannot be located
more closely from the pins. The table gives the effect of each access and
event on bits 5 and 6.

.. list-table:: Effects on STATUS bits 5 and 6
   :header-rows: 1

   * - Access or event
     - Effect
   * - any flag of group n at 1
     - the reader's bit is set at edge n+4
   * - read of ``STATUS`` performed at edge e
     - returns both bits as they are in the cycle that ends at edge e, and clears both at edge e, except a bit that is set at edge e, which stays 1
   * - write of ``STATUS``
     - refused with ``rs_err`` (section 2.2), no effect on the bits
   * - read or write of any other register
     - no effect
   * - request that passes this macro for another one on the chain
     - no effect
   * - read of ``STATUS`` refused because the macro is busy or the core not ready
     - no effect

A set is therefore taken by the first read of ``STATUS`` that the core
performs at a later edge. That read returns it, unless a register reset cuts
off its answer, and no later read returns it again. Sections 4.1 and 4.2
give what each reset does to the bits.

4 Resets
========

Each clock domain has its own active-low reset. Its assertion clears the
domain's reset synchroniser at once, and a retiming stage passes it on, so the
registers reset together on the second rising edge of the domain's clock after
the assertion. The release passes the synchroniser and the retiming stage.
All registers outside the synchroniser reset synchronously, so a reset is
effective only while its clock runs.


.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``, with ``reg_clk`` running

4.1 Core reset alone
--------------------

``rst_n`` resets the datapath, the three loops, the register bank to its reset
values and the table control, and starts the table clear on release. ``out_valid``
falls with the reset and rises once the clear has ended (spec section 4). The
decision pins are ignored while ``out_valid`` is low. The register chain keeps
forwarding requests and passing responses. A request for this macro is
answered with ``rs_err`` while the core is not ready. A handshake in progress
when the core reset arrives is answered either with its true result, when the
core had answered before the reset took effect (a read then returns the value
read before the reset), or with ``rs_err``. It is never answered with other
data, and the answer does not wait for the core to be ready again, so it
comes within the master's time-out however long the reset lasts. After
release the core takes a request only once it has seen the request level low,
so no access is repeated. A request in the first cycle after ready is seen is
served normally. The core is ready from edge 132 (spec section 4), and the port
takes a request captured at the third rising edge of ``reg_clk`` after it, or
the fourth when its synchroniser resolves late, and at every later edge.

In ECO 2 of revision B and in revision C the core reset clears ``STATUS``
bits 5 and 6 on the
same edge as the other registers of the core. The detector resets with them,
so groups in flight at the reset set nothing afterwards.

4.2 Register reset alone
------------------------

``reg_rst_n`` resets the chain stage and the register port's side of the
handshake. The ``rs_`` outputs are 0 from the first rising edge of ``reg_clk``
after the assertion until the third rising edge after ``reg_rst_n`` rises, and
they change only at rising edges of ``reg_clk``. Until that first edge they
show what the port's stages hold, so the next macro or the master takes a
transfer already on them whole at that edge. The port's registers reset on the
second rising edge after the assertion, so a request for this macro on the
first edge may still be taken and performed. Every other request and response
that arrives from the first edge on while ``reg_rst_n`` is low is lost. The
datapath and the register bank are not affected. An access in progress whose
answer is not yet on the ``rs_`` outputs is performed once or not at all, at
its own address and with its own data, and is not answered. The release passes
a two-stage synchroniser and a retiming stage, so requests and responses that
arrive on the first three rising edges of ``reg_clk`` after ``reg_rst_n`` rises
are lost, and a request on the fourth edge, the first cycle out of reset, is
taken normally.

In ECO 2 of revision B and in revision C a register reset alone leaves
``STATUS`` bits 5 and 6 as they are. A read of ``STATUS`` that the core performs and whose answer the
register reset cuts off clears the bits without returning them, so the
asperities that they recorded are not reported.

4.3 Register resets in the pair
-------------------------------

The chip's pair of copies (*Laredo-NLC nonlinear compensation macro*,
section 13) passes every request through the north copy's chain stage and
every response through the south copy's, so each copy's register reset acts
on the other copy's traffic as well. The table gives the outcome of a
register reset of one copy while the other copy's register reset is high.

.. list-table:: One register reset of the pair alone
   :header-rows: 1

   * - Reset low
     - Request for the north copy (hop 0)
     - Request for the south copy (hop 1)
   * - ``n_reg_rst_n``
     - lost, as in section 4.2
     - served normally if it is on the north copy's ``rs_`` pins when ``n_reg_rst_n`` falls, otherwise lost in the north copy's stage
   * - ``s_reg_rst_n``
     - taken and performed by the north copy, its response is lost if it reaches the south copy's stage before the fourth rising edge of ``reg_clk`` after ``s_reg_rst_n`` rises
     - lost, as in section 4.2

With ``n_reg_rst_n`` alone low, the south copy takes the transfer on the
north copy's ``rs_`` pins whole at the first rising edge of ``reg_clk`` after
the fall. If it is a request for the south copy, the south copy serves it
normally, and if it is a response of the north copy, it leaves through the
south copy. A transfer that the north copy's stage takes on that edge or
later is lost.

With ``s_reg_rst_n`` alone low, a read of the north copy's ``STATUS`` is
performed, and its response is lost if it reaches the south copy's stage
before the fourth rising edge of ``reg_clk`` after ``s_reg_rst_n`` rises.
Bits 5 and 6 are then cleared without being returned, the master's time-out
expires, and a read after the release returns 0 for both bits. A write to
the north copy takes effect and in that case is not answered. A core reset
of either copy affects only that copy's own registers, as in section 4.1.

So that only an access in flight at the assertion can be performed without
an answer, the chip drives ``n_reg_rst_n`` and ``s_reg_rst_n`` from one
source, or sends no register request while either is low. With the two
resets joined, the south copy still takes what the north copy's ``rs_`` pins
show at the first rising edge of ``reg_clk`` after the assertion, and its
own registers reset on the second. A request for the south copy that arrives
at that edge may be performed by the south copy's core, once and whole, and
is not answered, as a request for the north copy on that edge may be by the
north copy (section 4.2). A response or a passing request taken there is
lost. The first request in the first cycle after the release (the fourth
rising edge of ``reg_clk``) is taken normally by either copy.
