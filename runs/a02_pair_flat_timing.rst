.. ---------------------------------------------------------------------------
.. a02_pair_flat_timing.rst : flat timing of the abutted pair
.. ---------------------------------------------------------------------------

==============================================
Run a02: flat timing of the pair across the seam
==============================================

1 The run
=========

``make pair-flat-timing`` read both copies' final netlists and sign-off
parasitics under ``u_north`` and ``u_south`` and the pair's top netlist, in
both modes at SS and FF, with 5% OCV and the copy's 28 ps setup and 8 ps
hold uncertainty. In ``shift`` only the scan flip-flops' scan enable was
held at 1, so the clock gates' test enables stayed free and the registers
behind the gates were timed (review row 46). The four sessions took 10.3 s
in all. The run was on the pair's layout of commit 8d7ab7f, against the
pair's sign-off timing of run a04.

::

    func  ss     register setup    2999.8    2999.2      0.6  rn_ack         u_north/u_rst_sync_reg.sync$_DFF_PN0_ -> u_south/u_regport.own_rdata[22]$_SDFFE_PP0P_
    func  ff     register hold       93.6      93.6      0.0  rn_wdata[16]   u_north/u_regport.wdata_stage[16]$_SDFF_PP0_ -> u_south/u_regport.request_wdata[16]$_DFFE_PP_
    shift ff     chain0   hold       73.2      73.3     -0.1  scan_in[0]     u_north/u_reader_b.u_asym.r_entry[70]$_SDFF_PP0_ -> u_south/spare23_flop_0
    paths from func ss clk_n to clk_s, scan seam: 16 (setup and hold), at 8 endpoints
    FLAT PASS (0 failures)

2 Results
=========

Every hop was timed: the register chain in ``func`` and each of the nine
scan chains in ``shift``, each with a setup and a hold path across the seam
at both corners. The flat slack of each hop is within 0.9 ps of the
sign-off's top timing of the same seam pin, which reads the copies as their
Liberty models.

.. list-table:: Worst hops and the skew they tolerate
   :header-rows: 1

   * - Hop
     - Setup, SS
     - Hold, FF
     - South clock pin later than north by at most
   * - Register chain, ``func``
     - 2999.8 ps
     - 93.6 ps
     - 93.6 ps (``reg_clk``)
   * - Scan chains 0 to 7, ``shift``
     - 9537.6 ps (chain 4)
     - 73.2 ps (chain 0)
     - 73.2 ps (``clk``)
   * - Scan chain 8, ``shift``
     - 9598.2 ps
     - 112.2 ps
     - 112.2 ps (``reg_clk``)

The only paths from ``clk_n`` to ``clk_s`` in ``func`` are the 16 of the
eight scan seams (chains 0 to 7), a setup and a hold path at each. They are
scan paths: in ``func`` the scan enable holds every scan flip-flop on its
functional input. No other path joins the two core clocks.

The worst paths of the whole pair lie inside the copies and are revision
C's: setup +14.9 ps inside the north copy at SS, and hold +4.4 ps from
``scan_in[0]`` into the north copy at FF.

3 Failure test
==============

``make test-pair-flat-timing`` runs the same script on a copy of the pair's
netlist with the seam of a chain left open, and the check fails, as it must
(``open seam: the check failed, as it must``).

4 Not checked
=============

The flat run is at SS and FF only. The top's own wires on the 89 seam nets
lie on the pins' metal, which the copies' parasitics hold, so the seam adds
no parasitics of its own.
