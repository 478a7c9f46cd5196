Hold buffers on the scan links
==============================

Runs ``hold-diag`` (diagnosis on the clock tree stage of signoff-6's layout), ``hold-a`` to ``hold-c`` (three
attempts, flow to the final stage) and ``signoff-7`` (whole sign-off of hold-a). The final layout of signoff-6
held 63,428 cells against the specification's estimate of about 52,000 placed cells. Its placement left 53,803
cells; hold repair then added 9,928 buffers (7,979 at the clock tree stage, the rest on global routes), with a
margin of 15 ps at both corners.

Diagnosis
---------

We built the clock tree of signoff-6's placement again, stopped before repair, and timed hold at each corner
in a session of its own, on the placement's wire estimates. The scan inputs bind, at FF:

.. list-table::
   :header-rows: 1

   * - Endpoints below 15 ps at FF
     - Count
     - Below 0 ps
   * - scan inputs (SI) from a flop
     - 5,272
     - 274
   * - data inputs (D) from a flop
     - 841
     - 1
   * - data inputs from an input port
     - 1,191
     - 1,143
   * - macro inputs
     - 387
     - 291

At SS only 24 scan inputs were below 15 ps. Both modes time the same hold relation at the scan inputs, since
hold does not depend on the period and the flop's SI check does not depend on ``scan_en``. A typical link
at FF (deframer ``pkt_arrival[5]`` to ``pkt_assembly[5]``):

.. code-block:: text

   133.78   launch clock at CLK, early (5 buffer levels and a clock gate)
    38.70   clock to QN (SDFHx1)
     0.08   wire to SI
   155.83   capture clock at CLK, late, through another leaf and another clock gate
    10.00   clock uncertainty
    -5.69   clock reconvergence pessimism
     7.56   library hold time of SI
     4.84   slack (MET), so the 15 ps margin took a buffer

The neighbours on a chain hung on different leaf buffers in 5,249 of the 5,272 cases. Chains were stitched
by location before the tree existed, in strips west to east, and the tree builder groups sinks in its own
clusters, so a link's two clock paths part near the root. Their real skew is small (median 0.6 ps between
the early arrivals), but the 5% derate then applies to about 130 ps of unshared clock path on each side,
and the reconvergence credit covers only the shared root levels (5.7 to 10 ps). Neighbours on one leaf
keep 8 to 14 ps at FF before repair, since their shared path earns a credit of 22.7 ps.

The margin decided the rest. Of the 5,272 scan inputs below 15 ps, 4,998 met hold and 4,262 had more than
5 ps. Repair gave each endpoint below the margin one buffer (7,890 for 7,574 endpoints at the clock tree
stage), so the count follows the number of endpoints under the margin, not their depth. We compared each
endpoint's hold slack on the placement's estimates with signoff-6's at FF: where the estimate put an
endpoint 15 to 25 ps from a miss, sign-off found it at most 8.9 ps worse, and 99% of them at most 3.1 ps
worse (4.1 ps on the global route's estimates).

Fix
---

All three changes went into one run:

- The chains are stitched again in the clock tree stage, after the tree is built, in the depth-first order
  of each clock's tree (``flow/scan.tcl``). At each net the walk takes the nearest flop or subtree next, so
  links stay short, and the order is cut into 16 chains of 772 or 773 flops on ``core_clk`` and one of 98
  on ``apb_clk``. The scan ports move along the north edge to their chains' ends.
- The hold margin is derived instead of round: 5 ps for the top level, whose flat timing reads hold inside
  a block a few ps worse than the block alone, plus 4 ps for the wire estimate's error (the 99th
  percentile above), so 9 ps before extraction. The ECO stage repairs, on extracted wires, every endpoint
  under the 5 ps that the top level keeps.
- Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67) from the clock tree stage on. The
  don't-use list still bars them for synthesis and for setup repair. An HB1xp67 is 0.058 um2 against
  0.073 for a BUFx2. A delay cell placed beside its driver can be left with a long wire to a macro pin
  (two of them broke the slew limit at SS in a first try), so ``repair_design`` runs after each hold
  repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - signoff-7
   * - hold buffers inserted (clock tree, global route)
     - 9,928
     - 3,113
   * - of them delay cells
     - 0
     - 2,904, and 318 input port buffers resized to delay cells
   * - placed cells at sign-off
     - 63,428
     - 56,585
   * - cell area (um2)
     - 9,858
     - 9,244
   * - utilisation at the end, without fill
     - 60.6%
     - 57.9%
   * - power (mW)
     - 31.10
     - 30.45
   * - setup slack, func SS (ps)
     - +23.8
     - +28.8
   * - hold slack, worst of modes and corners (ps)
     - +10.1
     - +7.7 (func and shift, FF)

The remaining hold buffers sit where the reports say they must. About 1,200 serve inputs whose budget
allows a minimum delay of 0 from the mean clock arrival, about 390 the macros' 50 ps hold requirement, and
most of the rest direct transfers between register banks on different clock gates (the deframers' word and
packet registers, the reorder and link-fetch queues), whose hold moves by several ps between the
placement's and the global route's estimates.

Two further attempts
--------------------

Both started from the fix above, ran the flow from placement to the final stage, and were judged on the
final stage's own figures (one session, both corners, own extraction) and an estimate of power at SS with
every input toggling at 0.1.

- ``hold-b``: the scan-enable tree built in the fewest groups of at most 24 loads. Cutting the loads in
  halves had left 936 leaf buffers of 13.6 loads on average; the new cut gives 530, and 553 buffers in all
  against 1,004. Final cells fell by 445 to 55,786 and hold cells to 2,760, but the repair at the clock tree
  and routing stages, which sizes all cells together, then moved 19,223 and 8,740 cells to another threshold
  voltage, against 6,745 and 9 in the base run. SLVT rose from 7.2% to 18.4%, leakage doubled and the
  estimated power of the logic rose by 9%.
- ``hold-c``: as hold-b, and every input port buffered by a delay cell (HB4xp67) in place of a BUFx2, since
  986 of the hold cells sat right behind an input port buffer. Hold cells behind the inputs fell only to
  819, because most inputs lack more than the 22 ps that the delay cell adds at FF, and those behind
  register transfers rose from 1,840 to 2,127. Final cells 56,134, hold cells 3,082, and the inputs' setup
  paths took the delay cell's time at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Final cells (flow)
     - Hold cells
     - SLVT
     - Setup / hold FF, flow (ps)
   * - hold-a (kept; signoff-7)
     - 56,231
     - 3,113
     - 7.2%
     - +25.2 / +8.1
   * - hold-b
     - 55,786
     - 2,760
     - 18.4%
     - +54.2 / +9.8
   * - hold-c
     - 56,134
     - 3,082
     - 9.9%
     - +25.9 / +7.6

We kept hold-a: hold-b saves 0.8% of the cells for about 9% more power in the logic, and hold-c saves
nothing. The flow's own cell count leaves out 354 cells that sign-off counts, which gives 56,585 for hold-a.

What is left above the estimate
-------------------------------

The final count stays 4,585 cells (8.8%) above the estimate of 52,000. Synthesis gives 48,459 cells besides
the macros, and placement ends at 53,803, with 930 port buffers, 1,004 scan-enable buffers and 3,125
buffers of setup repair. The clock trees add 418 buffers and hold repair the 3,113 above. We list the count
as the own row ``placed-cells`` in ``signoff/pending`` with these causes; ``make check-layout`` compares the
placed count with the estimate, allows 5% above it, and reports the row as open.

Not tried: a shallower clock tree (fewer levels, so less derated clock path on links between leaves), hold
budgets at the ports other than the locked minimum of 0, and holding the repair's threshold swaps where hold-b
showed them.
