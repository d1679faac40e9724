.. ---------------------------------------------------------------------------
.. r05_port_buffers.rst : port buffers and register-file clock buffers
.. ---------------------------------------------------------------------------

===================================================
Run r05: port buffers and register-file clock taps
===================================================

1 Change
========

Run r05 added a buffer at every switching port (341 of them) in detailed
placement and hung each register file's clock pins on a BUFx12f, as decided
in r04.

2 Results
=========

The table compares r04b and r05.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04b
     - r05
   * - Register-file clock pins at SS
     - 174.5 to 225.7 ps
     - 165.8 to 173.5 ps
   * - Skew over every sink at SS
     - 72.5 ps
     - 26.7 ps
   * - Insertion delay at SS (latest late arrival)
     - 241.8 ps
     - 186.7 ps
   * - Worst clock-pin slew at SS, at TT
     - 121.3 ps, not measured
     - 49.5 ps, 35.8 ps
   * - Port registers from the mean, SS
     - 8.2 ps
     - 11.6 ps
   * - Flow setup WNS at SS, hold WNS at FF
     - +33.3 ps, +4.0 ps
     - +25.9 ps, +6.8 ps
   * - Sign-off setup at SS, hold at FF
     - +38.6 ps, +3.5 ps
     - +33.3 ps, -1.7 ps
   * - Sign-off electrical
     - fail (port_buffers)
     - pass
   * - Router markers
     - 0 after ECO
     - 0

3 Diagnosis
===========

Sign-off failed hold at FF in both modes on 11 endpoints, 6.5 ps in all, all
of them input registers behind the west sample ports:

.. code-block:: text

    fail hold/func/FF: -0.001692 ns (at least 0), adc_b_data[31] to
        u_reader_b.x0[31]$_SDFF_PP0_/D; 11 of 10645 endpoints miss

The flow read +6.8 ps on the same layout. The port delays count from a
reference register chosen at the mean clock arrival when the constraints are
read, and the flow read them before any wire was estimated, so its reference
register and its port budgets differed from sign-off's by several
picoseconds. The input buffer and one gate leave about 26 ps of path against
an early reference arrival of 84.5 ps and a late capture at 97.2 ps.

4 Fix
=====

The stages behind the tree now estimate the wires before they read the
constraints. The hold margin of the repair after the tree rose from 8 to
15 ps and that at global route from 5 to 10 ps, and the ECO stage repairs any
end under 8 ps of setup or hold on extracted wires (run r06).
