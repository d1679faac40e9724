.. ---------------------------------------------------------------------------
.. a03_pair_seam_drc.rst : DRC windows on the pair's seam
.. ---------------------------------------------------------------------------

=============================================
Run a03: the DRC windows that hold the seam
=============================================

1 The windows
=============

The sign-off's DRC of the pair cuts the die into 247 windows of about
10 um, 13 columns of 9.915 um by 19 rows of 9.720 um, and runs the deck on
50 of them. The seam at y = 92.34 um lies in row 9, so 13 windows hold it.
The sign-off's own draw (run a04) judged seven of them, columns 0 to 4, 7
and 11.

Further draws of the same check (``signoff run ... --only drc --seed N``)
judge other windows. Twelve draws were run (seeds 1 to 8 and 13 to 16),
each passing, and ``scripts/seam_windows.py`` placed each judged window by
the grid straps that its window file holds. Seeds 2, 3, 5 and 7 with the
sign-off's own draw judge all 13:

.. list-table:: Seam windows and the draws that judged them
   :header-rows: 1

   * - Columns
     - x (um)
     - Judged in
   * - 0 to 3
     - 0.000 to 39.661
     - a04 and seeds 2, 3, 5 and 7
   * - 4
     - 39.661 to 49.576
     - a04 and seeds 2, 5 and 7
   * - 5
     - 49.576 to 59.491
     - seed 5
   * - 6
     - 59.491 to 69.407
     - seed 3
   * - 7
     - 69.407 to 79.322
     - a04 and seed 7
   * - 8
     - 79.322 to 89.237
     - seed 2
   * - 9
     - 89.237 to 99.152
     - seed 7
   * - 10
     - 99.152 to 109.068
     - seed 2
   * - 11
     - 109.068 to 118.983
     - a04 and seed 2
   * - 12
     - 118.983 to 128.898
     - seed 5

::

    SEAM PASS 13 of 13 seam windows judged

Each of the four draws passed (``PASS  drc  3 of 3 items passed``), so no
seam window holds a marker of a judged rule. ``make pair-seam-drc`` runs the
four draws and the placement of their windows after the pair's sign-off, in
``make signoff``.

2 Failure test
==============

``make test-pair-seam-drc`` places the sign-off's own draw alone, which
leaves columns 5, 6, 8, 9, 10 and 12 unjudged and must fail, and a missing
run, which must be refused. Both are.

3 Not checked
=============

The window of each judged file is found from the M8 and M9 straps it holds,
since the window files carry no coordinates of their own. Of the pair's
other 234 windows, each draw judges about 37 more. The markers of the 14
rules that stock blocks also break were not judged in any window.
