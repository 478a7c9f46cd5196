Square derivative against release 1.4
=====================================

The square derivative (run square-signoff-4, final DEF sha256 9ed5b29f...) implements release 1.4's function
with the same netlist of the patched sources, so the two layouts differ only in outline, arrangement, pins,
clock tree and what repair added. Release 1.4's figures are those of signoff-12, whose ECO layout release 1.5's
clean build gave again byte for byte (signoff-14); the derivative's are those of square-signoff-4 and of the
project's reports on its final layout.

.. image:: layout_square.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, ``hxe-eco1`` (signoff-12)
     - Square derivative, ``hxe-square`` (square-signoff-4)
     - Change
   * - Die and core
     - 245.592 x 126.900 um (31,166 um2), core 236.952 x 118.26 um
     - 176.04 x 176.04 um (30,990 um2), core 167.4 x 167.4 um
     - -0.6% die area, the same core area
   * - Routed wire length (sign-off)
     - 519,794 um
     - 463,500 um
     - -10.8%
   * - Overflow at global routing, tracks over the adjusted capacity, before and after repair
     - 4,300 on 3,735 gcell edges, 2,609 on 2,308 (all with free tracks)
     - 175 on 172 gcell edges, 109 on 106 (all with free tracks)
     - -96%
   * - Setup at global routing before its repair (router's estimate)
     - -5.9 ps
     - +11.4 ps
     - +17.3 ps
   * - Worst setup, func, SS (sign-off)
     - +36.8 ps
     - +34.6 ps
     - -2.2 ps
   * - Worst hold, func, FF and SS (sign-off)
     - +9.1 ps and +21.0 ps
     - +12.1 ps and +16.9 ps
     - +3.0 ps and -4.1 ps
   * - Hold delay cells (HB1 to HB4)
     - 1,246 (0.198 mW)
     - 1,662 (0.179 mW)
     - +416
   * - Clock skew at SS, project's report
     - 76.3 ps (mean arrival 266.2 ps)
     - 21.9 ps (mean arrival 235.9 ps)
     - -54.4 ps
   * - Clock tree power at TT, workload
     - 2.96 mW, 835 cells
     - 3.38 mW, 683 cells
     - +0.42 mW
   * - Power at TT, workload
     - 28.52 mW
     - 28.69 mW
     - +0.17 mW (+0.6%)
   * - Placed cells without spares, and spares
     - 54,157 and 416 (6 taken by the ECO)
     - 53,758 and 368
     - -399 and -48
   * - Cell area
     - 9,116.8 um2
     - 9,120.1 um2
     - +0.0%
   * - Utilisation, floorplan and final
     - 52.0% and 57.9%
     - 51.9% and 57.4%
     - 
   * - SLVT share
     - 5.6%
     - 5.2%
     - -0.4 points
   * - Static IR drop, VSS and VDD
     - 1.00% and 0.81% (feed points of 6 x 3 bumps)
     - 0.95% and 0.87% (feed points of 5 x 5 bumps)
     - 
   * - West edge, pin pitch, spinor in and spinor out with demand (mean and least)
     - 0.272 and 0.257 um, least 0.220 and 0.204 um
     - 0.381 and 0.360 um, least 0.332 and 0.324 um
     - +40%

The wire lengths, slacks, power and drop are sign-off's (``report.json`` of each run). The overflow and the
router's estimate are the route stage's log (``build/flow/4_route.log``, ``build/square/flow/4_route.log``),
the cells by part come from ``scripts/power_split.py`` on each run's instance power, the skew from
``make eco-clock-skew`` and ``make square-clock-skew``, the cell counts and utilisation from the floorplan
check, and the pin pitch from each final DEF's west pins.

The square outline gains on wire: the transmit lane runs from the west edge through the multiplier bay to the
staging pairs in 167 um instead of 237 um, the multiplier bay sits in front of the link store's pins, and the
global routes have almost no overflow. Most of release 1.4's clock skew comes from release 1.2's buffer sizing
pass, which the derivative leaves out as the speed grade does (``runs/grade_clock_tree.rst``). The balanced
tree of BUFx12f costs 0.42 mW of clock power, so the block draws 0.17 mW more despite the shorter wires. The
derivative has 416 more hold cells, because its ECO stage repairs hold at FF to 13 ps rather than 9 ps
(``runs/square_signoff.rst``), and hold at FF reads +12.1 ps at sign-off against +9.1 ps. Setup is 2.2 ps
lower, on a multiplier's product path.

Not compared: the speed grade, whose clock differs; routing time; and DRC coverage, which the sign-off record
gives (``runs/square_signoff.rst``).
