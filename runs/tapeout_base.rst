Spare cells and release 1.1's layout findings
=============================================

Release 1.2 is release 1.1's RTL and bench with spare cells for metal-only fixes, and with the layout
findings that release 1.1 left open fixed at their cause. The clock, port budgets, uncertainty, OCV, hold
margins for the top level, outline and starting utilisation are release 1.1's. This record covers the cost
of the spares alone (run ``spares``), the fixes and the runs that judged them (``base0``, ``tagregion``,
``ctsbuf``, ``base2``), against release 1.1 (``signoff-9``). The figures come from the sign-off command's
``slack``, ``clocks``, ``electrical``, ``power`` and ``placement`` checks on each run's final layout, the cell
classes from ``scripts/cell_classes.py`` and the power split from ``scripts/power_split.py``. All layout runs
are the stages at 4 to 8 threads, which give the same layout.

Spares alone
------------

Run ``spares`` is release 1.1's flow and settings with the spare clusters of the plan (commit c698100, with
the tie net named apart from its cell). The spares are 416 cells in 26 clusters, 53.8 um2 (0.59% of the cell
area), and their 52 flops on the free-running clock draw 0.07 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9 (release 1.1)
     - spares
   * - Placed cells (spares)
     - 53,442 (0)
     - 54,504 (416)
   * - Hold cells
     - 958
     - 1,855
   * - Cell area
     - 9,116.7 um2
     - 9,211.0 um2
   * - Utilisation, final
     - 57.9%
     - 58.2%
   * - Setup, SS
     - +69.6 ps
     - +42.7 ps
   * - Hold, FF and SS
     - +5.2 ps, +20.7 ps
     - +2.1 ps, -0.04 ps (fails)
   * - Power at the workload
     - 29.45 mW
     - 29.26 mW
   * - SLVT share (flow's count)
     - 17.7%
     - 11.5%
   * - Electrical
     - pass
     - fails: 15 scan-enable pins at up to 410 ps against 320 ps

The spares moved every other cell, and the layout around them came out worse in three ways, each a cause of
its own:

- **Hold cells (958 to 1,855).** The clock tree stage met a setup miss of 59.6 ps (release 1.1 met a smaller
  one, repaired by a few cells), and its repair sized 9,550 cells over the whole design, 8,369 of them by
  threshold. The faster short paths then took 1,248 hold cells at that stage, against 727 in release 1.1.
  Placement differences of this kind move the class by hundreds of cells from run to run.
- **Scan-enable slew.** The spare flops' enable pins regrouped the tree, and four level-1 buffers each fed
  about 50 level-0 buffers over a quarter of the die: 410 ps at SS on 15 pins. The tree now takes eight
  buffers a buffer above its first level (commit 228f4d9): 200, 25 and 4 buffers.
- **Hold at SS, -0.04 ps on ``ld_data[9]``.** The ECO had repaired to 5 ps on OpenROAD's extraction, but
  sign-off's timer reads the port budgets from a reference pin that it places up to 3.3 ps earlier than the
  router's timer does (base0 below). The ECO now repairs to 9 ps.

Power fell by 0.19 mW although cells were added: the clock tree drew 0.12 mW less and the combinational
logic 0.10 mW less, where the route stage's repair swapped fewer cells to SLVT than in release 1.1 (11.5%
of the cells against 17.7%).

Fixes
-----

- **Setup repair on the global routes (release 1.1: SLVT 9.1% to 17.7% for a 5.3 ps miss).** Ahead of
  detailed routing the router's repair sizes all cells together for slack and area once any endpoint fails,
  and says so in its log. Its option that changes only the cells of failing paths is set in the tools' hook
  (commits 1c1579b and 0f0e273). In ``base2`` the route stage met two failing endpoints and resized 8 cells,
  and the SLVT share stayed at 5.6% from the clock tree stage to the end. Setup at sign-off is +36.8 ps, below
  release 1.1's +69.6 ps, which was mostly bought with SLVT, and above release 1.0's +28.8 ps.
- **Sized clock buffers (run ``ctsbuf``).** Release 1.1's attempt changed the tree builder's list of buffers,
  and the builder then built a different tree of 514 buffers with its own clusters, whose skew the hold repair
  did not close. The tree is now built as before, of BUFx12f, and each buffer is then sized down from the root
  to the smallest of BUFx4 to BUFx12f that keeps the slew at its pins within 55 ps at SS on the placement's
  estimates (commit e9fad16). The tree keeps its shape; the timing repair after it sees the new delays. See
  the plan (Clocking, reset and test) for the sizes. Clock power fell from 3.56 to 2.96 mW; the worst clock
  slew at sign-off is 43.1 ps against the limit of 60 ps at typical; the skew rose from 30 to 76 ps, and the
  registers at the ports lie within 36.3 ps of the mean arrival, inside sign-off's 5% of the period. The
  skew costs about 190 hold cells.
- **ECO hold margin.** ``base0`` passed every check but kept only +2.0 ps of hold at FF, on
  ``scan_in[5]`` into the first flop of its chain. The router, reading sign-off's own SPEF on the same layout,
  times that path at +5.3 ps: the input's external delay counts from a reference register that the constraint
  helper picks at the mean clock arrival, and the two timers place that arrival 3.3 ps apart. The ECO
  repairs to 9 ps (commit 5175825), which added 44 hold cells, and ``base2`` keeps +8.2 ps at FF.
- **Reorder unit (run ``tagregion``).** The reorder logic that stands east of its macros is the tag-field
  array (1,024 tag and 256 valid flops with their merge logic) and the packet register in front of the data
  macros. By wire length on release 1.1's layout, the nets of the reorder unit come to 113 mm: 21.9 mm inside
  the tag-field array, 19.8 mm from the packet register to the data macros' write data, 11.7 mm from the data
  macros to the answer registers, 5.8 mm at the tag macro. The lookup itself (demand register, tag macro,
  compare and way select, data macro address) is compact, since the tag macro stands beside the data
  macros' address pins, and has 172.7 ps of slack at SS. A received packet crosses the die from the east
  links to the west spinor outputs whatever the macros' place, so moving the data macros east shortens the
  write side only by lengthening the read side. Run ``tagregion`` held the 1,280 tag-field flops in a region
  under the link store, east of the data macros: global routing failed, 134% of capacity near (151.6, 1.1)
  um and 2,420 nets across a cut with 2,044 tracks, because the band south of the link store carries the
  received packets west. The macro-input hold cells do not follow the distance either: the reorder data
  macros' write data took 107 hold cells each in ``base0``, for the nearer macro (59 um on average) as for
  the farther (95 um); they come from the macros' 50 ps hold time and their clock, which arrives about 25 ps
  after the registers around them. The floorplan is therefore unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change (cumulative from base0)
     - Placed cells (spares)
     - Setup SS, hold FF, hold SS
     - Power, clock tree
     - Outcome
   * - ``signoff-9``
     - release 1.1
     - 53,442 (0)
     - +69.6, +5.2, +20.7 ps
     - 29.45, 3.65 mW
     - reference
   * - ``spares``
     - release 1.1 with spares
     - 54,504 (416)
     - +42.7, +2.1, -0.04 ps
     - 29.26, 3.53 mW
     - cost of the spares; two misses, both mended
   * - ``base0``
     - spares, setup repair of failing paths, scan-enable tree
     - 54,174 (416)
     - +27.4, +2.0, +7.2 ps
     - 29.11, 3.56 mW
     - passes, but hold at FF under 5 ps
   * - ``tagregion``
     - base0, tag-field flops in a region
     - stopped at global routing
     - not timed
     - not measured
     - congestion; not taken
   * - ``ctsbuf``
     - base0, sized clock buffers
     - 54,529 (416)
     - +36.8, +5.3, +17.0 ps
     - 28.52, 2.96 mW
     - taken
   * - ``base2``
     - base0, sized clock buffers, ECO hold to 9 ps
     - 54,573 (416)
     - +36.8, +8.2, +20.7 ps
     - 28.52, 2.96 mW
     - release 1.2's layout

Before and after
----------------

At placement and after the clock tree, on the stages' own estimates (``base2`` is release 1.2's layout):

.. list-table::
   :header-rows: 1

   * - Stage figure
     - release 1.1
     - base2
   * - placement: cells (flow's count), setup WNS, SLVT
     - 51,802, +21.2 ps, 10.1%
     - 52,327 (416 spares), +17.8 ps, 11.3%
   * - clock tree, before repair: setup WNS, hold at SS and FF
     - -303.3, -278.0, -176.9 ps
     - -320.8, -308.1, -182.5 ps (sized tree)
   * - clock tree, after repair: cells, setup, hold at SS and FF, SLVT
     - 53,115, +27.8, +18.5, +9.3 ps, 9.1%
     - 54,067, +15.5, +12.6, +9.1 ps, 5.7%
   * - global routes, repaired: cells, SLVT
     - 53,329, 17.7%
     - 54,400, 5.6%

Cells by class (``scripts/cell_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-9
     - spares
     - base2
   * - synthesis logic and registers
     - 48,391
     - 48,341
     - 48,314
   * - port buffers
     - 936
     - 936
     - 936
   * - scan-enable tree
     - 196
     - 204
     - 218
   * - repair buffers and rebuilt logic
     - 2,426
     - 2,232
     - 2,672
   * - clock tree
     - 441
     - 426
     - 560
   * - hold cells
     - 958
     - 1,855
     - 1,363
   * - tie cells
     - 94
     - 94
     - 94
   * - spare cells
     - 0
     - 416
     - 416
   * - placed cells
     - 53,442
     - 54,504
     - 54,573
   * - without spares, against the plan's 53,540
     - -0.2%
     - +1.0%
     - +1.2%

The clock tree builder made 497 leaf buffers in ``base2`` where it made 396 in release 1.1, for the same
12,414 sinks; it follows the placement, and the sizing does not change the count.

Other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - base2
   * - Cell area
     - 9,116.7 um2
     - 9,116.8 um2
   * - SLVT share (flow's count)
     - 17.7%
     - 5.6%
   * - Routed wire length
     - 514,096 um
     - 519,654 um
   * - Setup, SS
     - +69.6 ps
     - +36.8 ps
   * - Hold, FF and SS
     - +5.2 ps, +20.7 ps
     - +8.2 ps, +20.7 ps
   * - Clock slew at typical, skew, port registers from the mean arrival
     - 37.3 ps, 25.9 ps, 13.4 ps
     - 43.1 ps, 76.3 ps, 36.3 ps

Power at the workload, TT, by part (mW, ``scripts/power_split.py``):

.. list-table::
   :header-rows: 1

   * - Part
     - signoff-9
     - spares
     - base2
   * - clock tree
     - 3.647
     - 3.532
     - 2.960
   * - registers (spare flops)
     - 4.267
     - 4.345 (0.069)
     - 4.310 (0.069)
   * - combinational logic
     - 3.414
     - 3.316
     - 3.154
   * - layout buffers
     - 1.357
     - 1.300
     - 1.328
   * - hold delay cells
     - 0.193
     - 0.196
     - 0.198
   * - macros (the specification's figures)
     - 16.573
     - 16.573
     - 16.574
   * - total
     - 29.451
     - 29.261
     - 28.523

By unit (mW; the clock buffers, port and scan-enable buffers belong to no unit):

.. list-table::
   :header-rows: 1

   * - Unit
     - signoff-9
     - base2
   * - spinor input and projection
     - 0.989
     - 1.003
   * - pre-multiply
     - 3.654
     - 3.369
   * - link fetch and load (with the link store)
     - 5.507
     - 5.518
   * - framing and staging (with staging)
     - 7.183
     - 7.136
   * - deframing
     - 1.405
     - 1.386
   * - reorder (with its macros)
     - 6.858
     - 6.852
   * - rebuild
     - 0.417
     - 0.411
   * - APB registers
     - 0.196
     - 0.194
   * - no unit
     - 3.241
     - 2.654

The clock buffers outside the units fell from 3.22 to 2.55 mW, and pre-multiply's logic from 3.65 to 3.37 mW,
where release 1.1's route-stage repair had swapped most cells to SLVT. Every other unit moved by under
0.05 mW.

Not checked
-----------

- The clock tree's leaf count varies by about a quarter between placements of the same netlist (396 to 497
  leaves); no run held it fixed.
- Moving the tag macro to the south edge beside the tag-field array was not tried: by the wire lengths above
  it would save a few mm of the 113 mm, against longer address wires on the lookup's path.
- Hold cells at the macros' write data could be traded for setup slack by clocking the macros a level
  earlier; release 1.1's run ``comb3`` tried it and left hold unrepaired, and it was not tried again.
