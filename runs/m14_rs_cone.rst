.. ---------------------------------------------------------------------------
.. m14_rs_cone.rst : the rs_ pins' asynchronous cone on the mended layouts
.. ---------------------------------------------------------------------------

======================================================================
Run m14: the ``rs_`` pins' asynchronous cone, and the own checks again
======================================================================

1 Why
=====

ECO 3's seam test (``make eco3-rs-reset``) runs the mended RTL with one
fixed lag of the seam's control nets. No static timing sees the fault that
ECO 3 mends, since an asynchronous clear is no timed data path (run record
m01, section 1), and no simulation with the layout's seam delays was run.
What the layout itself does is therefore read from each mended final
netlist.

2 The check
===========

``scripts/rs_async_cone.py`` reads a flat final netlist and the kit's SS
Liberty (standard cells of the three threshold voltages and the register
files), and walks back from each of the 80 ``rs_`` output ports. Through a
gate it takes every input; at a flip-flop it stops on the data and clock
pins and goes on through the set and clear pins named by the cell's
Liberty, since those change the output without a clock edge. The walk
fails on an input port, a latch, a clock gate's output or an undriven net,
and each flip-flop or register file at its edge must be clocked on the
rising edge of ``reg_clk``, through buffers, an even number of inverters and
clock gates. A cell without Liberty that has pins, a net with two drivers
and any text that the reader does not take end the check with exit 2. Fill
and tap cells, which have no pins, are not read.

``make eco3-NAME-eco3-rs-cone`` runs it on a copy of the mended final
netlist; ``make eco3-NAME-test-eco3-rs-cone`` runs it on the base's final
netlist, where it must fail on ``reg_rst_n``. Both are own checks of each
mended layout from commit 49b7cc7. ``tests/scripts/test_rs_async_cone.py``
gives the check 15 small netlists over a Liberty of its own: three that
pass, nine that must fail (a clear from an input port, a port through a
gate and through an assign, a falling-edge flop, an odd count of clock
inverters, another clock, a gate of two inputs on the clock, a latch, an
undriven net) and three that must not be read; they run in CI with the
model's tests.

3 Results
=========

At commit 49b7cc7, on layouts built by ``make all`` in a build folder of
this machine, whose final DEFs and GDS have the checksums of run record
m01 (part ``f316bc3a151e2cac``, grade ``fd925f7fb716afe4``, revision B
``11fe31b86e1ffae3``, revision C ``1a6094c75797af95``, first 16 of the
DEF's SHA-256; the GDS likewise):

.. list-table::
   :header-rows: 1

   * - Layout
     - Mended netlist
     - Base's netlist
   * - Part (ECO 1)
     - PASS: 80 ``SDFHx1`` and 1 ``DFFHQNx1`` (the retimed reset), 165
       gates, no set or clear pin
     - FAIL: ``reg_rst_n`` in the cone of 80 of 80 ports, through the
       synchroniser's ``DFFASRHQNx1``
   * - 1.2 GHz grade
     - PASS: 81 registers, 165 gates
     - FAIL, the same
   * - Revision B with ECO 2
     - PASS: 81 registers, 166 gates
     - FAIL, the same
   * - Revision C
     - PASS: 81 registers, 166 gates
     - FAIL, the same

On revision C the report reads:

.. code-block:: text

    Asynchronous cone of 80 output ports (rs_*) in build/eco3/revc/checks/in/final.v
    clock reg_clk, rising edge
    166 combinational cells, 81 registers and macros at its edge:
          1 DFFHQNx1_ASAP7_75t_R
         80 SDFHx1_ASAP7_75t_R
    registers whose set or clear pins are in the cone:
      none
    faults: 0

and on the part's base:

.. code-block:: text

    registers whose set or clear pins are in the cone:
      u_rst_sync_reg.sync$_DFF_PN0_: RESETN SETN
    faults: 1
      input port reg_rst_n, with no register between, in the cone of 80 of 80 ports: ...

So on each mended layout the ``rs_`` pins change only after rising
``reg_clk`` edges, on register-to-output paths that the sign-off's timing
and the pair's flat timing hold across the seam.

``make LAYOUT=eco3 own-checks`` with the grade's and revisions' settings,
two threads each, the four side by side from 01:37 UTC, passed 33 of 33
(part), 37 of 37 (grade), 35 of 35 (revision B with ECO 2) and 47 of 47
(revision C), in 15, 15, 15 and 21 minutes: the checks of run record m01
and the two above.

4 What is not shown
===================

* The check reads structure, not delays: it shows that every change of the
  pins follows a rising ``reg_clk`` edge, and static timing bounds when. A
  glitch after the edge, while the gates settle, is within the clock-to-
  output time that timing holds and is not looked for.
* No simulation with the layout's delays of the seam was run.
* The walk trusts the Liberty's ``clear`` and ``preset`` expressions to name
  every asynchronous pin, and a clock gate's named clock pin to be the only
  path of its clock.
* The sign-offs were not run again: the layouts are the ones that runs m02
  to m05 and the release runs m06 to m13 signed off.
