.. ---------------------------------------------------------------------------
.. g01_grade_synthesis.rst : the 1.2 GHz grade, synthesis to final layout
.. ---------------------------------------------------------------------------

=====================================================
Run g01: the 1.2 GHz grade from synthesis to layout
=====================================================

1 Start
=======

The grade is release 1.1's RTL (the frozen RTL with ``eco/eco1_regport.patch``)
synthesized at 833 ps and laid out with the part's floorplan, pins and flow
scripts (``make GRADE=1200``, commit e8c7da3). Only the mode files
(``constraints/grade_1200``) and the synthesis settings differ. The part's
placed and routed timing at 941 ps gave the reference:

.. list-table:: The part at 941 ps, release 1.0's flow rebuilt
   :header-rows: 1

   * - Stage
     - Worst setup at SS (ps)
     - Failing endpoints
     - Worst path
   * - placed, ideal clocks
     - -26.4
     - 5 (-201.2 ps total)
     - ``u_reader_b.u_table.look_data[36]`` to ``u_pattern.z[27]``
   * - flow's final report
     - +33.8
     - 0
     - ``u_reader_*.u_baseline.r_1`` to ``u_asym.q``

2 Synthesis at 833 ps
=====================

Synthesized with the part's settings at 833 ps, the netlist grew to 6,244.6
um2 with the register files (the part's: 6,128.2), and the floorplan's plan
refused it:

::

    plan_floorplan: utilisation 55.12% is not within 2 points of 53%

The synthesis weighs the leakiest Vt twin of a cell as larger by the leak
price, 0.3 in the part's script, so late paths were upsized in LVT rather
than moved to SLVT, which has the same footprint. Three prices were each
synthesized and placed (scratch folders ``build/g1200x``, 4 threads, commit
210b10a with the price as a setting):

.. list-table:: SLVT price at synthesis, placed at 833 ps
   :header-rows: 1

   * - Price
     - Area with macros (um2)
     - Synthesis estimate (ps)
     - Starting utilisation
     - Placed worst setup at SS (ps)
     - Failing endpoints
   * - 0.3 (part)
     - 6,244.6
     - -3.4
     - 55.12%, refused
     - not placed
     -
   * - 0.1
     - 6,166.2
     - -8.3
     - 54.43%
     - -26.6
     - 2 (-27.7 ps total)
   * - 0.04
     - 6,192.7
     - +0.7
     - 54.67%
     - -59.8
     - several (-139.5 ps total)

The price of 0.1 was taken. Its placed worst path is reader A's baseline
coefficient step (``u_baseline.error_2[0][5]`` to ``coef_step[9]``, 27 cells
with the scan flop's 58.9 ps setup), 3.2% of the period and within the 5%
that the specification allows at placement. The second failing endpoint is
1.0 ps short. The lowest price placed worse, so a cheaper SLVT alone does not
buy slack here: synthesis then spends less on structure.

3 Final layout
==============

The same flow, unchanged, took the grade to GDS in 2 min 19 s on 6 threads
(``make GRADE=1200 gds``). The clock tree and the repair after it closed the
placed misses. The final DEF is the same on 6 and 8 threads (SHA-256
1d63f7fe1991427a).

.. list-table:: Flow figures of the grade
   :header-rows: 1

   * - Stage
     - Worst setup func SS (ps)
     - Worst hold FF (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - placed
     - -26.6
     - -12.2
     - 24,910 synthesized
     - 3,506.1 synthesized
     - 10.9% synthesized
   * - after repair
     - +27.1
     - +15.0
     - 28,162
     - 4,138.5
     - 10.5%
   * - final
     - +30.7
     - +10.7
     - 28,333
     - 4,155.7
     - 10.4%

The router left no violation. No RTL change was needed, so every stage count
stays as released.

4 Path classes
==============

``make path-classes`` measured the classes that the specification names at
placement and on the final layout, at SS in func mode:

.. list-table:: Worst setup slack per path class (ps)
   :header-rows: 1

   * - Class
     - Part, placed
     - Part, final (ECO 1)
     - Grade, placed
     - Grade, final
   * - table read (macro data to ``look_data``)
     - 523.5
     - 516.7
     - 423.7
     - 417.4
   * - table offset add (``look_data`` to ``u_pattern.z``)
     - -26.4
     - 45.5
     - 101.6
     - 64.3
   * - baseline accumulate loop (``acc`` to ``acc``)
     - 136.8
     - 114.1
     - 46.0
     - 77.9
   * - table forwarding loop (``entry_d4`` to ``entry_d4``)
     - 42.5
     - 66.5
     - 75.8
     - 61.1
   * - table update (all into ``entry_d4``)
     - 7.7
     - 40.3
     - 31.1
     - 40.4
   * - asymmetry square (``r_1`` to ``q``)
     - 27.1
     - 33.8
     - 14.9
     - 30.7
   * - asymmetry partial products
     - 37.4
     - 64.0
     - 3.6
     - 31.9
   * - asymmetry product
     - 84.6
     - 84.8
     - 13.2
     - 51.9
   * - coefficient step
     - -10.6
     - 34.8
     - -26.6
     - 31.8
   * - decision inputs ``dec_*``
     - 338.2
     - 252.0
     - 163.8
     - 138.4
   * - ``out_valid``
     - 211.8
     - 186.0
     - 85.9
     - 125.1
   * - west samples ``adc_*``
     - 424.9
     - 353.5
     - 320.0
     - 239.5
   * - sample outputs ``out_a_*``, ``out_b_*``
     - 246.9
     - 221.7
     - 186.5
     - 82.1

At placement the ports are timed against ideal clocks, so their figures are
only a first look. The sample outputs lose most to the clock tree, whose
insertion delay they carry against a budget that stays at 420 ps. The table
read is not a single-cycle path from the macro to the add: the lookup data
is registered first (``look_data``), and the add takes that register a
cycle later.
