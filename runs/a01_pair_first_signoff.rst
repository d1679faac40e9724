.. ---------------------------------------------------------------------------
.. a01_pair_first_signoff.rst : first sign-off runs of the abutted pair
.. ---------------------------------------------------------------------------

===================================================
Run a01: the pair's first sign-off runs, and fixes
===================================================

1 Layout
========

The pair's top holds ``u_south`` at (0, 0) and ``u_north`` at
(0, 92.340) um, both in orientation N, on an outline of 128.898 x
184.680 um with no rows. The floorplan script found each of the 512 ports
on exactly one copy pin and gave the port that pin's shapes, and found the
other 89 signal nets each joining one north pin to one south pin. The grid
adds 24 M9 straps, 36 M8 straps, 432 V7 arrays and 432 V8 arrays. The router
was run on the pair and drew nothing:

::

    [WARNING GRT-0007] Design does not have any routable net (with at least 2 terms)
    [INFO DRT-9924] All nets are joined by abutment; check_drc checks the layout.

2 Failures and fixes
====================

The runs were partial (``--only``), each into its own folder, on the
layouts of the same commit series. The table gives each failure, its cause
and the change that followed.

.. list-table:: First sign-off runs of the pair
   :header-rows: 1

   * - Check
     - What the run reported
     - Cause
     - Change
   * - parasitics, then every timing check
     - ``extraction found no routed net`` (RCX-0107, nothing extracted out of 601 nets)
     - The copies meet by abutment, so no net has wiring, and the extractor annotates only wired nets.
     - One M3 segment on each seam net over its twins' own pin metal (``flow/pair/pin_wires.tcl``).
   * - parasitics
     - ``[ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm``
     - The same segment on a port net ends inside both the port's pin and the copy's pin under it.
     - Port nets carry no segment. Their 512 nets stay without parasitics, a fault of the command listed in ``signoff/pending`` with ``make pair-pin-match`` standing in.
   * - slack
     - hold at every corner, ``scan_in[0]`` to ``u_north/scan_in[0]``, -133 ps at SS, 239 of 328 endpoints; output setup at SS, ``u_north/out_valid`` to ``n_out_valid``, -83.8 ps
     - A copy's model counts its arcs from its clock pin, while its budgets count from the mean arrival at its registers (177.8 ps after the pin at SS). With no tree at the top, the ports were timed from the pin's edge.
     - Each interface is timed from a virtual clock at the reference edge, and each copy's clock reaches its pins early by its mean arrival at the corner (``constraints/pair/copy_arrival.tcl`` from revision C's run). ``set_clock_latency`` on the copies' clock pins and ``-source_latency_included`` were tried first; the sign-off leaves out the one and refuses the other.
   * - crossings
     - ``u_north.scan_out[7] (clk_n) to u_south.scan_in[7] (clk_s)``, 8 crossings in each mode
     - Chains 0 to 7 cross the seam from one copy's core clock to the other's, and the scan flip-flops' scan-input checks hold in both modes.
     - Listed as scan paths in the configuration, in func because ``scan_en`` deselects them, in shift because the three clocks are one tester clock. Reported in the specification, section 13.4.
   * - rtl
     - ``unknown module 'ICGx2_ASAP7_75t_L'``
     - The top uses no kit cell, so the default corners read only the flavour of the SDC's driving cells, and the copies' RTL instantiates LVT clock gates.
     - Every corner names the kit's three flavours.
   * - corners
     - ``1 corners are in no mode: TT``
     - The functional mode named SS and FF only.
     - The functional mode is timed at SS, TT and FF.
   * - size
     - ``the configuration has no cells``
     - The planned size was not given.
     - ``cells = 2``, the top's two copies.
   * - electrical
     - ``port_buffers: 506 ports meet logic with no buffer or pad between``
     - Each copy's port buffers lie inside the copy, and the top reads the copy as a model.
     - Listed in ``signoff/pending`` as a fault of the command, with ``make pair-port-buffers`` standing in.

3 Figures before and after
==========================

The slack figures are those of the partial timing runs on the same layout,
before and after the interface reference was changed.

.. list-table:: Worst slack of the pair's top timing
   :header-rows: 1

   * - Figure
     - Timed from the pins' edge
     - Timed from the copies' mean arrival
   * - Setup, all modes and corners
     - -83.8 ps
     - +94.0 ps
   * - Hold, all modes and corners
     - -133.0 ps
     - +13.6 ps
   * - Endpoints missing hold
     - 239 of 328
     - 0

4 Not checked here
==================

These runs left out the bench, power, drop and DRC, which the whole run a04
judges. The 512 port nets have no parasitics in any of them.
