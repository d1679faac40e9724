.. ---------------------------------------------------------------------------
.. v01_views.rst : hand-off views and their Liberty check
.. ---------------------------------------------------------------------------

==================================
Run v01: hand-off views
==================================

1 Run
=====

``make views liberty-check`` wrote the LEF abstract and six Liberty models
(SS, TT and FF in func and shift) from the routed layout of run r06, and
compared every port arc with the macro's own routed timing in the sign-off
timer, each corner and mode in a session of its own. It took 9 minutes 49
seconds at four threads.

2 Result
========

Every arc lies within the specified 5 ps or 2% of the routed value.

.. code-block:: text

    ss_func: 1364 arcs compared, 0 over the limit, 0 unmatched, PASS
      largest difference +3.14 ps (limit 7.65) at late out_b_erase[0] fall clk
      least margin +2.90 ps (limit 5.00) at hold scan_in[7] fall clk
    tt_func: 1364 arcs compared, 0 over the limit, 0 unmatched, PASS
      largest difference +3.26 ps (limit 5.28) at late out_b_erase[0] fall clk
    ff_func: 1364 arcs compared, 0 over the limit, 0 unmatched, PASS
      largest difference +2.98 ps (limit 5.00) at late out_valid fall clk

The shift models give the same arcs as the func models, since the mode
changes only budgets, periods and the scan enable's case analysis.

3 Notes
=======

* The models leave the 5% derate out of the clock-to-output arcs and keep it
  in setup and hold, so the check applies the derate to those arcs, and the
  chip's timing must apply the same 5% to this block.
* Minimum pulse width, minimum period and the clock-tree path arcs were not
  compared.
* Most of the remaining difference, about 2.7 ps, is the clock port driver's
  delay as the two timers compute it.
* The LEF abstract obstructs each used layer over the whole outline. That the
  chip's router reaches the pins under it was not tried.
