Square derivative: first placement trial
========================================

The first trial of the square derivative (run square-trial-1, commit 3bd3f2d, ``FLOW_THREADS=8``) is the
patched sources' synthesis at 888.889 ps, laid out by the base stages with ``square/hxe_square_settings.tcl``:
the core of 620 rows by 3,100 sites, the plan's first macro arrangement, release 1.3's north edge, and the
slices, spares, scan chains, clock gates, 5% OCV and uncertainties of sign-off. We judged the arrangement at
placement, before any change to it: the picture, the congestion of a global route of the placement, the lane
densities (``scripts/lane_density.py``) and the worst paths at SS by cause and unit, read from the placement
before its timing repair (``make square-causes-place``, sorted as in ``runs/grade_diagnosis.rst``).

.. image:: place_square.png
   :width: 100%

Floorplan
---------

The synthesis gives 7,566.5 um2 of cells beside 6,977.2 um2 of macros, 51.9% of the core (the floorplan
log). The stage placed the macros as the plan's table gives them, with 14.05 um of rows east of the staging
pairs and 17.2 um west of the 256x32.

Congestion
----------

The global route of the placement has no overflow on any layer. Its tightest spot is at (85.5, 159.6) um, in
front of the link store's address and control pins near its top, at 112% of what detailed routing can fill,
and 0.9% of the die is above 100%. Release 1.3's placement has 114% at its tightest and 1.1% above 100%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              775588         74031            9.55%
   M3             1035998        160348           15.48%
   M4              803460        169050           21.04%
   M5              928348         98986           10.66%
   M6              697599        151618           21.73%
   M7              690588         80092           11.60%
   Total          4931581        734125           14.89%
   Total wirelength: 537136 um

The estimated wire length is 537,136 um against 586,411 um for release 1.3's placement, 8.4% shorter.

Lane densities
--------------

Cell area over free row area (macros and their halos taken out), with the lanes split at the core's middle
and three columns across:

.. list-table::
   :header-rows: 1

   * - Layout
     - North, west
     - North, middle
     - North, east
     - North lane
     - South, west
     - South, middle
     - South, east
     - South lane
   * - square-trial-1
     - 53.8%
     - 54.8%
     - 32.8%
     - 46.3%
     - 42.6%
     - 40.8%
     - 42.7%
     - 42.1%
   * - release 1.3's placement
     - 53.0%
     - 54.2%
     - 30.8%
     - 45.7%
     - 36.2%
     - 30.3%
     - 56.9%
     - 43.3%

The north lane is the denser, as the plan expected: it holds the spinor input and projection (755 um2), 2,054
of the 2,835 um2 of the pre-multiply, the framing (520 um2) and the APB registers (368 um2). The densest
columns are the multiplier bay over the reorder column and the rows west of it. The south lane holds the
deframers (1,693 um2), the reorder unit (1,385 um2), the rebuild and 781 um2 of the pre-multiply, whose slice
bands run down the reorder channel between the two data macros.

Worst paths before timing repair
--------------------------------

With the slices, spares, scan chains and slew repair in, and ideal clocks, 988 of 27,156 endpoints fail at SS,
the worst by 283.7 ps (the speed grade's first trial at 800 ps: 1,217, the worst by 400.7 ps).

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic depth
     - Macro access
     - Port budget
     - Worst (ps)
   * - ``u_reorder``
     - 65
     - 20
     - 1
     - -283.7
   * - ``u_tx_frame``
     - 10
     - 0
     - 0
     - -208.0
   * - ``u_project``
     - 191
     - 0
     - 0
     - -206.0
   * - ``u_premul``, its own logic
     - 149
     - 0
     - 0
     - -176.3
   * - ``u_premul``, the six multipliers
     - 77 to 97 each
     - 0
     - 0
     - -81.8 to -181.5
   * - ``u_rx_deframe``, ``u_rx_rebuild``
     - 5
     - 0
     - 0
     - -22.4

No path counts as wire or clock arrival. The worst paths are the arrival register's fan-out of 80 into the tag
macro (``u_rx_deframe.pkt_arrival[227]`` to ``u_reorder.u_reorder_tag.u_macro``, 976 ps of cells and 119 ps of
wire): the reorder unit's logic is placed in the south-east beside the deframers, 30 to 80 um east of the
reorder macros' pins, and the tag macro stands on the west data macro. The others are the depth of the
projection and of the multipliers' trees that release 1.3 repairs in the same way.

After repair
------------

Repair on the failing endpoints alone, as in the base level, left +16.6 ps at SS on the placement's wire
estimates (release 1.3's placement: +17.8 ps), with 51,545 cells and 7.0% at SLVT (release 1.3: 52,327 and
11.3%). The same run went on through the clock tree, routing, the ECO stage and the final stage: 0 router
and antenna violations, and the router's own timing after the ECO stage gave +23.6 ps of setup at SS and
+9.2 ps of hold at FF.

Decision
--------

No target is missed at placement or after routing, so the first arrangement stays and no macro moves: a move
has no failing path to gain on. Two things seen here are left as they are and listed. The reorder unit's
logic lies 30 to 80 um east of its data macros, the finding of release 1.1 seen again, and its worst path
before repair has 119 ps of wire. The pre-multiply's slice bands fill the reorder channel, in front of the
east data macro's pins. The derivative was then signed off (``runs/square_signoff.rst``) after two changes that
the hand-off check and the hold margin asked for, to the scan stitching and the ECO stage, neither of them to
the arrangement or the placement (square-trial-4 drew the same placement picture, byte for byte).
