DRC on further windows
======================

Runs ``drc-1`` to ``drc-10``: the sign-off command's ``drc`` check alone on the final layout of signoff-7
(commit 5528f7c; release 1.0 rebuilt the same DEF), once for each seed, each with its own output folder:

.. code-block:: text

   signoff run signoff/hxe.toml -j 4 --only drc --seed N --out build/signoff/drc-N

The deck runs on a sample of the die's 325 windows of 10 um, 65 a run, and judges every rule that stock
blocks do not break. The window count of each run is the command's own note. The new windows are ours: we
placed each window's clip at the centre of its contents on the 10 um grid and counted the grid squares that
no earlier run had drawn. Windows half over a macro, whose contents sit to one side, can land on a
neighbouring square, so the counts are close, not exact.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - New squares
     - Squares drawn so far
     - Markers beyond a stock block's
     - Stock markers (not judged)
     - Result
   * - signoff-7
     - none given
     - 65
     - 63
     - 63
     - 0
     - 79,139
     - PASS
   * - drc-1
     - 1
     - 65
     - 38
     - 101
     - 0
     - 79,138
     - PASS
   * - drc-2
     - 2
     - 65
     - 25
     - 126
     - 0
     - 78,076
     - PASS
   * - drc-3
     - 3
     - 65
     - 14
     - 140
     - 0
     - 79,128
     - PASS
   * - drc-4
     - 4
     - 65
     - 15
     - 155
     - 0
     - 75,675
     - PASS
   * - drc-5
     - 5
     - 65
     - 11
     - 166
     - 0
     - 73,901
     - PASS
   * - drc-6
     - 6
     - 65
     - 5
     - 171
     - 0
     - 78,729
     - PASS
   * - drc-7
     - 7
     - 65
     - 6
     - 177
     - 0
     - 74,983
     - PASS
   * - drc-8
     - 8
     - 65
     - 5
     - 182
     - 0
     - 75,469
     - PASS
   * - drc-9
     - 9
     - 65
     - 7
     - 189
     - 0
     - 75,133
     - PASS
   * - drc-10
     - 10
     - 65
     - 4
     - 193
     - 0
     - 78,765
     - PASS

No run found a marker beyond those that stock blocks also give, so nothing needed fixing. The draws overlap
more than independent uniform draws would: after the first 126 squares, a uniform draw of 65 would bring
about 40 new ones, and seeds 3 to 10 brought 4 to 15. The sample leans towards some windows, so further seeds
add little. About 28 windows lie at least 90% under the SRAM macros, which are black boxes taken as their
LEF pins.

The eleven runs drew 193 of the 325 squares (59% of the die, 65% of the 297 squares not mostly under a macro).
Not covered: the other 132 squares were drawn by no run. The macros themselves have no layout to
check.
