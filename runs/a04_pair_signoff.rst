.. ---------------------------------------------------------------------------
.. a04_pair_signoff.rst : whole sign-off of the abutted pair
.. ---------------------------------------------------------------------------

==========================================
Run a04: the pair's whole sign-off run
==========================================

1 The run
=========

Revision C was rebuilt from commit 8d7ab7f on a new machine, with its final
DEF (``1b4254af4124534d``) and GDS (``0a8f7c73af25301e``) unchanged, and its
own sign-off passed again (``SIGNOFF PASS laredo_nlc_revc``). The pair was
then built (final DEF ``7b96f31ce6725a25``, GDS ``7eb6ee4fddbc10d7``) and
signed off whole with ``--record`` at commit 837db7a:

::

    SIGNOFF OPEN laredo_nlc_pair (not signed off): 26 passed; open: power, ir, parasitics, electrical; not applicable: frozen, antenna, faults, record

Every other check passed: the bench's nine runs, coverage (lines 99.8%,
branches 99.7%), mutants, the netlists at gate level, RTL and equivalence,
the crossings (the eight scan seams from ``clk_n`` to ``clk_s`` as listed
in the configuration), slack (setup +94.0 ps, hold +13.6 ps), clocks,
routing, LVS, DRC on 50 windows, the grid and the levels check against
revision C's own run. The bench gives ``FIGURE samples_per_cycle`` 16.

2 Open items
============

Four items stay open in ``signoff/pending``, each with an own check that
stands in for it.

.. list-table:: Open items of the pair's sign-off
   :header-rows: 1

   * - Item
     - What the run reported
     - Cause
     - Stand-in
   * - ``electrical:port_buffers``
     - ``506 ports meet logic with no buffer or pad between``
     - Each copy's port buffers lie inside the copy, which the top reads as a timing model. The copies fill the outline, so no cell fits at the top.
     - ``make pair-port-buffers``: 345 ports of revision C's final netlist on buffers of their own, every pair port on one copy pin
   * - ``parasitics``, each corner
     - ``512 of 601 loaded nets have no or partial parasitics``
     - The port nets carry no wire, since a wire that ends inside both a pair pin and the copy pin under it stops the extractor.
     - ``make pair-pin-match``: every pair pin lies on its copy's pin at the same layer and box
   * - ``power`` and ``ir``
     - ``power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero``
     - The specification's limits give the register files a power at the pair, where they are no macros of the layout but parts of the copies.
     - ``make pair-grid-drop`` and ``make pair-drop-sum``

The two rows of the command's faults were tried again with signoff 1.6d. A
copy of the pair's layout with a wire on every port net, over the copy's
pin, stopped the extractor as before:

::

    ERROR parasitics   0 of 1 items passed, 0 s
            error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

3 The pair's grid drop
======================

``make pair-grid-drop`` analyses the pair's grid from its M9 pins to the
copies' M7 pins, with each copy drawing its own run's 45.28 mW at TT, M8 and
M9 at 0.4 ohm a square and the platform's other layer and via resistances.
The same script on the same DEF gives drops six times apart in the two
tools, and the check takes the worse:

.. list-table:: Static drop of the pair's grid
   :header-rows: 1

   * - Rail
     - Layout tool
     - OpenROAD
     - Judged
     - Limit
   * - VDD
     - 0.922 mV, 0.132%
     - 5.145 mV, 0.735%
     - 0.735%
     - 0.8%
   * - VSS
     - 0.573 mV, 0.082%
     - 3.623 mV, 0.518%
     - 0.518%
     - 0.8%

A diagnostic run of the sign-off's power and drop checks alone, on a
configuration that includes a copy of the pair's limits without the
register files' power (``signoff run ... --only power,ir``, not a
sign-off and not part of the project), gave 90.56 mW for the pair and drops
of 0.757% on VDD and 0.517% on VSS, near the worse analysis. With revision
C's own drop of 1.197% on VDD and 1.089% on VSS, ``make pair-drop-sum``
gives 1.932% and 1.606%, within the specified 2% per rail.

4 Mutants
=========

The pair's bench first caught 27 of 30 mutants (run a04's first try, on
commit 8d7ab7f). Two of the survivors inverted the register port's abandon
condition in the south copy, so that a request cut by a core reset was
answered only after the table clear, still inside the master's 64-cycle
time-out of the bench's 8-cycle resets. The bench now holds a core reset
for 320 cycles, past the time-out, across a read and a write of each copy,
and requires an answer within the time-out, then the register's reset
value. Both are caught, and the run gives 29 of 30 and 19 of 20:

::

    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    note: survivor 27 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_south.u_reader_a.index_carry
    note: survivor 92 (control): nlc_asym.sv:186: 'partial_lo[i] <= partial_lo_next[i]' stuck at 1, in the logic of u_south.u_reader_b.u_asym.partial_lo

No pin shows either survivor (*Laredo-NLC layouts and releases*, section 4). With
``--seed 1`` the bench caught 28 of 30 and 20 of 20.

5 Not checked
=============

The DRC judged 50 of the pair's 247 windows. The windows on the seam are
the subject of run record a03.
