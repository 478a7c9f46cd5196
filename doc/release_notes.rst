Release notes
=============

Every release of ``hxe`` is one commit. It is rebuilt from a clean checkout with an empty build folder by
``make signoff``, and its figures come from the sign-off runs named with them. Figures that rest on the SRAM
macros' views, which have typical timing only and power from the specification's figures, are estimates:
the slack of paths at macro pins, the power and the drop near the macros. Run records are in ``runs/``, with
the table of runs in ``runs/README.rst``.

Release 1.8
-----------

Release 1.8 is commit aa6a293. It puts every datapath register between the west and east ports in a slice
band, as the specification's targets ask: the input queue, the projection's half-spinor, scale and header,
the prefetched link words and the rebuilt spinor join the operands, products, sums and packet registers,
9,653 registers in 235 banks against 7,249 in 221. Every level is laid out again: ``hxe`` (release 1.3's
function), ``hxe-eco1`` (the load-complete flag as an ECO in the metal layers alone on that layout), the
speed grade ``hxe-1g25``, the square derivative ``hxe-square`` and the power-recovered level ``hxe-lp``. The
RTL, the bench and the constraints are release 1.7's. From a clean checkout with an empty build folder and an empty HOME,
``make signoff`` gave SIGNOFF PASS at ``hxe``, ``hxe-eco1``, ``hxe-1g25`` and ``hxe-square`` and SIGNOFF OPEN at
``hxe-lp``, with the project's checks passing on all five levels (run signoff-18, ``runs/release_1_8.rst``);
``make handoff`` passed on the four levels' views (handoff-12). The commits after aa6a293 add records,
documents and the pending rows' reasons, and change no RTL, constraint or layout script. db6713c drops the
grade's and the derivative's settings that repeated the flow's own (the balanced tree, the 35 um spare bound),
and both layouts rebuild byte for byte.

Closed in release 1.8:

- Slice bands for every datapath register. ``SLICE_BANKS`` in ``flow/settings.tcl`` selects the banks by
  name for the placement and the floorplan check alike, and the check fails on a bank that has no band and on
  a band that no bank selects. On release 1.7's layouts it failed with 7,249 of 9,641 registers in their
  bands (slices-1); on release 1.8's it passes with 9,653 of 9,653 at every level (slices-4, slices-8).
- Spare cells with the wider bands. A control tile counts only the control units' registers that are not
  slice registers, and release 1.3's bands leave the 16 rows at the core's north edge free for the APB and
  load tiles: 19 clusters of 304 cells, every control tile within 33.6 um of a spare flop of its clock under
  release 1.3's 35 um bound. The derivative's bound is 35 um again (worst 33.9 um). The grade keeps 45 um
  (worst 39.6 um), and the power level a bound of 36 um of its own (worst 35.6 um).
- Release 1.3's layout takes release 1.3's frame, as the grade and the power level do, so every level in its
  place keeps its die, pins and pin order, the 34 scan ports included, and the ECO level's abstract is release
  1.3's (``make grade-frame-check``, the frozen goals, handoff-12).
- Release 1.3's layout keeps the tree builder's BUFx12f. The sizing pass had left the load stream's port
  registers 68 ps after the mean clock arrival at SS on the new layout (signoff-17), and it was the cause of
  release 1.3's 76.3 ps of skew, open since release 1.5.
- The ECO made again on the new layout by the same script: six spares from clusters 11 and 12, 14 nets changed
  and 14 rerouted.
- The interface specification: 21 corrections and additions on resets, credits, latency, registers, sweeps
  and the link store, in the documents alone.

Open in release 1.8:

- The power goal of ``hxe-lp``: 27.494 mW against at most 27.3 mW (signoff-18). Its sized tree has 61.3 ps of
  skew at SS. The level is not signed off.
- The level's placed-cell count, 55,677 without spares, 4.0% above the plan's 53,540 (``placed-cells-lp``).
- Spare cells below the budget of about 1% (0.44% to 0.62% of the placed cells), and the grade's and the
  power level's own bounds of 45 and 36 um.
- DRC: the ECO's changed wires lie in 20 squares, of which sign-off's draw and eight further draws hold 19
  (eco1-drc-30, -19, -120, -27, -116, -1, -2, -3); the further draws of the grade, the derivative and the power level
  were not repeated on their new layouts.
- The release runs (``signoff run ... --release``) were not made.

Release 1.7
-----------

Release 1.7 is commit 3e61f62. It adds the power-recovered level ``hxe-lp``: release 1.4's function at
1.125 GHz in release 1.3's frame (die, core, ports, pins and pin order frozen), with clock gates on the banks
that release 1.4 clocks in every cycle, for a goal of 27.3 mW at TT on the bench's workload. Releases 1.3 to
1.6 stay as they are. From a clean checkout with an empty build folder and an empty HOME, ``make signoff``
gave SIGNOFF PASS at the four earlier levels and SIGNOFF OPEN at the new one, with the project's checks
passing and the level's placed-cell count open (run signoff-16); ``make handoff`` passed on the four levels'
views (handoff-11), and the release runs gave SIGNOFF PASS for the four earlier configurations and SIGNOFF FAIL for the level on its open power goal (release-14 to release-18, ``runs/release_1_7.rst``). The clean build
gave the final DEFs of releases 1.3 to 1.6 byte for byte, and the level's with lp-4's sign-off figures. The
level is not signed off: its power goal is missed. Later commits add run records and the scripts of the
analysis, the idle power and the DRC draws, and change no RTL, constraint, layout script or setting. Of the
sign-off inputs only the pending power row's reason was reworded, and the reset check's testbench now shares a
module with the idle power run.

Closed in release 1.7:

- The level's limits, locked, in ``signoff/hxe-lp.limits.toml``, and its configuration ``signoff/hxe_lp.toml``
  with a frozen table on release 1.3's final layout.
- The RTL gate patch on the load-complete patch (``lp/hxe_lp_rtl.patch``): one valid gate and one tag gate per
  group of eight reorder sets in place of release 1.4's 64 tag gates, and a count gate and a word gate per
  framer link, each open in every cycle in which its ungated register could change, reset cycles included.
  Synthesis infers 14 more gates on banks of 8 to 64 bits. Every gate takes ``scan_en`` on its test enable.
  Sign-off's ``rtl``, ``equiv`` and ``crossings`` checks follow the inferred gates on the placed layout
  (trial-place-1), and all four netlist checks with ``power`` on the final layouts (lp-3, lp-4, signoff-16).
- The lockstep simulation of release 1.4's RTL against the level's on the stimulus of every bench run and on
  core and APB resets in mid-packet at every word of the framer's row, with two bad cases that it catches
  (lockstep-1, lockstep-2, ``runs/lp_lockstep.rst``), and the clock-tree trials on release 1.4's placement
  (``runs/lp_clock_tree.rst``).
- Four layouts in release 1.3's frame (lp-1 to lp-4, ``runs/lp_power.rst``). The level's checks pass on
  lp-4's layout (scan shift through 17 chains, reset, SLVT share 8.2%, frame, slices, spare clusters, feed
  points), its hand-off views pass their checks (ABSTRACT COMPARISON PASS against release 1.3's header and
  941 pins, 7,472 model arcs within 4.09 ps of the router, handoff-11), and twelve further DRC draws with no marker beyond a stock block's cover 70% of the die and 79% of the part not under a macro (lp-drc-1 to -12).
- The analysis record of release 1.4 by part, unit, clock level, bank and toggle rate, with each waste's fix,
  estimate and cost (analysis-1 and analysis-2, ``runs/lp_analysis.rst``). It was written after the
  layouts. The five built fixes are estimated at 1.254 mW and measured at 0.894 mW, the difference being the
  shared tree (0.457 mW estimated, 0.236 mW measured).
- The idle power of both levels at rest after reset, 4.078 mW against 2.848 mW without the macros (idle-1,
  ``runs/lp_idle_power.rst``), from the project's own run of the power analysis with 98% of pins annotated.
- ``make signoff`` and ``make handoff`` with the fifth level, ``runs/signoff.csv`` with its figures, and CI
  with its synthesis, placement, early and floorplan checks and the short lockstep runs (ci-1.7d: ``make -j3 test`` passed in 385 s from a clean clone with an empty HOME).

Open in release 1.7:

- The power goal. The level draws 27.633 mW against at most 27.3 mW (lp-4, signoff-16): the logic and its
  clock 11.06 mW against 10.73 mW, 0.89 mW less than release 1.4 where 1.22 mW was asked. It is on the
  level's pending list, and the level is not signed off.
- The skew, 83.2 ps at SS (lp-4, and the project's report in signoff-16), against release 1.4's 76.3 ps.
- The level's placed-cell count, 56,764 without spares, 6.0% above the plan's 53,540 against the floorplan
  check's 2%, from 2,833 hold cells against release 1.4's 1,246 and the gates' logic. It stands open as
  ``placed-cells-lp``.

Release 1.6
-----------

Release 1.6 is commit c51bc14. It adds the square derivative ``hxe-square`` for the node ASIC's second
floorplan, which gives the block a square slot with the stencil engine still on the west and the link layer
on the east: release 1.4's function at 1.125 GHz, laid out afresh in a square die. Releases 1.3, 1.4 and 1.5
stay as they are. From a clean checkout with an empty build folder and an empty HOME, ``make signoff`` gave
SIGNOFF PASS at all four levels with the project's own checks passing (run signoff-15), ``make handoff``
passed its checks on the three levels' views (handoff-10), and the release runs of the four configurations
ended with SIGNOFF PASS (release-10 to release-13, ``runs/release_1_6.rst``). The clean build gave the final
DEFs of release 1.3, release 1.4 and the speed grade byte for byte, and the derivative's as signed off in
square-signoff-4.

Closed in release 1.6:

- The derivative's configuration ``signoff/hxe_square.toml``: the locked limits of ``hxe`` unchanged, the base
  constraints of both modes, the patched sources at 888.889 ps that the ECO level reads, feed points of its own
  from 5 x 5 bumps of the assumed array (``signoff/hxe_square.power.toml``, held by ``make
  square-power-sources-check``), and a frozen table on release 1.3's ports and pin order (design review Q1, Q2,
  Q6). The plan and the interface specification state the derivative, and the design review has rows Q1 to Q7.
- Its build (``square/square.mk``): a core of release 1.3's area as a square, 620 rows by 3,100 sites, fixed in
  its settings (Q5); the macros in two lanes by query (``MACRO_ARRANGEMENT square``), transmit across the north
  with the multiplier bay over the reorder column in front of the link store, receive across the south (Q3,
  Q7); west and east pins by the same order files, and release 1.3's north edge scaled to the square die
  (``square/hxe_square_north.tcl``, held by ``make square-north-check``). The floorplan check takes the
  outline's ratio from each level's settings and fails a bad case of each kind (Q4).
- The first trial at placement: no overflow, north lane 46.3% and south lane 42.1% dense, 988 endpoints failing
  before repair and none after, so no macro moved (square-trial-1, ``runs/square_place.rst``).
- Scan chains stitched to the given ports, starting on a flop with a live D, after the hand-off check failed
  on two scan ports' shift arcs by up to 7.2 ps (square-handoff-1 and -2); hold at FF brought from +3.4 to
  +12.1 ps at sign-off by an ECO margin of 13 ps (square-signoff-3 and -4, ``runs/square_signoff.rst``).
- SIGNOFF PASS hxe-square (square-signoff-4) with the project's checks passing, the hand-off views with the LEF
  held to release 1.3's pins on their edges and in their order (square-handoff-4), twelve further DRC draws with no marker beyond a stock block's (square-drc-1 to -12) and the
  comparison with release 1.4 (``runs/square_comparison.rst``).

Open in release 1.6, besides release 1.5's items below: the derivative's spare bound of 45 um (four control
tiles have their nearest free site 40.8 to 41.9 um away), its 1,662 hold cells against release 1.4's 1,246,
and its reorder logic 30 to 80 um east of its data macros with the pre-multiply's slice bands in the reorder
channel (square-trial-1). Its DRC draws cover 73% of the die and 81% of the part not under a macro.

Release 1.5
-----------

Release 1.5 is commit 384d5b2. It adds the speed grade ``hxe-1g25`` for the node ASIC's faster bin, 20 Gb/s
links on a 1.25 GHz word clock (800 ps), beside releases 1.3 and 1.4, which stay as they are. The grade is
release 1.4's function, the locked RTL and bench with the ECO's patches, synthesised at 800 ps and laid out
afresh by the same stages in release 1.3's die and on its pins. It has its own constraints
(``constraints/hxe_1g25_*.sdc``), settings (``grade/hxe_1g25_settings.tcl``), build folder (``build/1g25``)
and sign-off level (``signoff/hxe_1g25.toml``, including the locked ``signoff/hxe-1g25.limits.toml``). Every
other bar is release 1.4's, the port budgets in picoseconds included.

A first trial met setup after repair of the failing endpoints alone. Its misses were the clock tree's (79 ps
of skew and +4.7 ps of hold at FF), fixed by keeping the balanced tree without its sizing pass, and one scan
enable net's slew, fixed by a slew margin on the global routes (``runs/grade_*.rst``). The grade's layout is
in ``runs/layout_1g25.png``.

From a clean checkout with an empty build folder and an empty HOME, ``make signoff`` gave SIGNOFF PASS at all
three levels with the project's own checks passing (run signoff-14). ``make handoff`` passed its checks on
release 1.4's views and the grade's (handoff-9), and the release runs of the three configurations ended with
SIGNOFF PASS (release-7 to release-9, ``runs/release_1_5.rst``). The clean build gave release 1.3's and
release 1.4's final DEF byte for byte (signoff-14).

Closed in release 1.5, with releases 1.3 and 1.4 unchanged:

- The speed grade's limits from the lock (``signoff/hxe-1g25.limits.toml``, 88e0495) and its configuration
  ``signoff/hxe_1g25.toml``, with its own constraints for both modes (0e71764) and a frozen table on release
  1.3's final layout that keeps ports, pins, pin order and outline (7e47d94). The shared sign-off settings hold
  no mode, and each configuration names its own (890d0c5). The crossings' and reset ports' bound is the
  functional core period, 800 ps in the grade (design review G1 and G4).
- The grade's build (``grade/grade.mk``, 7e47d94): release 1.4's patched sources with ``core_clk`` at 800 ps,
  synthesis at 800 ps, release 1.3's die and pins from a committed frame (``grade/hxe_1g25_frame.tcl``, held by
  ``make grade-frame-check``), and the base stages with the grade's settings read after the shared ones
  (``FRAME``, ``HXE_SETTINGS``, 7ec2200). Release 1.3's layout and the ECO on it rebuild byte for byte (G2).
- The first trial's diagnosis by cause and unit with the endpoints' slack histogram (``scripts/path_causes.*``,
  dc974b6, runs grade-trial and grade-trial-timing, ``runs/grade_diagnosis.rst``). ``make grade-causes-setup``
  (also ``-place`` and ``-hold``) sorts the grade's worst paths by cause and unit, outside CI.
- Closure at its causes. The clock tree is kept balanced without its sizing pass, which takes the skew from
  79.3 to 26.2 ps and hold at FF from +4.7 to +9.2 ps (attempt 1 at 7e47d94, ``runs/grade_clock_tree.rst``).
  A slew margin on the global routes fixes a scan enable net (attempt 2, c2996d1,
  ``runs/grade_slew_margin.rst``). No useful skew, no floorplan move and no RTL change were needed, since no
  path failed after repair (G5, G8).
- The threshold check gives the SLVT share by unit, each multiplier on its own (cd367dc, G6).
- Spares by release 1.2's rules in the grade's own layout, held by the floorplan check with the grade's bound
  of 45 um (63ad3b1), and the grade's spare table ``doc/spare_clusters_1g25.rst``.
- The grade's hand-off views and their check, with the abstract held to release 1.3's header and pins
  (af36bac, 049d447). ``make handoff`` writes them into ``build/1g25/handoff/`` from the grade's final layout
  (``build/1g25/flow/6_final.*``) and the grade's constraints, and ``make grade-handoff-selftest`` shows the
  comparison failing on a moved pin. ``make signoff`` signs off all three levels, and CI runs the grade's bench
  at 800 ps, its placement, early check and floorplan check (714c746).
- The grade's sign-off (grade-signoff-1, ``runs/grade_signoff.rst``) and 26 further DRC draws (grade-drc-1 to
  -26), and release 1.5 from a clean checkout (signoff-14, handoff-9, release-7 to release-9,
  ``runs/release_1_5.rst``).

Open at release 1.5:

- The grade's worst setup paths have 4.1 ps. They are the load stream's inputs, whose 480 ps budget leaves
  293 ps, of which the hold delay cells that FF asks for take about 196 ps (grade-signoff-1,
  ``runs/grade_slew_margin.rst``).
- The grade's balanced clock tree costs 1.09 mW more clock power than release 1.3's sized tree (4.05 against
  2.96 mW in grade-signoff-1 against signoff-12, about 0.77 mW after scaling to the clock). Sizing with BUFx8
  as the smallest size saved 0.52 mW but took the skew to 60.8 ps (grade-attempt-3, not taken). A pass that
  sizes for delay as well as slew was not tried (``runs/grade_clock_tree.rst``).
- The grade holds its spare flops to 45 um of every control tile, where release 1.3 holds 35 um. Its slice
  bands leave four tiles' nearest free two-row site 35.1 to 42.5 um away (grade-signoff-1).
- The grade's DRC draws cover 263 of the die's 325 squares (81%, and 89% of those not mostly under a macro),
  against release 1.2's 88% and 94% in 55 draws. Seeds 16 to 26 added none to 6 squares each (grade-drc-1 to
  -26).
- In the grade the multipliers' own SLVT shares reach 35.6% (multiplier 3), within the block's 11.3%
  (threshold check in grade-signoff-1 and signoff-14).
- Five mutants of the further draws stay alive. Three are equivalent, one shows only with ``core_clk`` below
  about 800 MHz, and one is bit 10 of a packet counter, which needs 1,024 packets on one link. In general the
  high bits of the event counters are not reached by a short run (runs mutants-seed1 to mutants-seed3 at
  eb112f9, ``runs/mutant_draws.rst``).
- The load restart's test runs at each grade's clock with a zero-delay crossing, so a clear later than
  e1 + 4T, which a real synchroniser allows up to e1 + 5T, is not shown. A word discarded at the clear because
  a fetch is pending is not tested, since the transmit side is idle at every restart (run bench-restart at
  74f2dd9).
- The skew's fix (sizing only the leaf buffers, or balancing after the sizing pass) was not tried, since
  releases 1.3 and 1.4 keep release 1.2's placement and clock tree (run skew-1 gives the estimates).
- The ECO's bench does not test the exact edge of a restart's clear (the first read after the LOAD_CTRL write
  samples about 13 T after it), a core reset in mid-load with the flag at 0, or an APB reset while the flag is
  0 (run bench-eco1 at 2db3404, ``runs/eco1.rst``). None of the main mutant draw's mutants falls in the flag's
  lines, and the planted faults stand in for them.
- The ECO's route session routes without timing, and has no fallback for a pin without an access point. The
  edit depends on three nets of release 1.3's netlist, found by their function, and stops if one is missing
  (629f8f0, 30cff66, runs eco1-route and signoff-12).
- The ECO's hold at FF reads 0.95 ps better than release 1.3's because sign-off's reference pin for the port
  paths moved, not because of the layout. A later change can move it back (eco1-signoff-1 at 3dea68a and
  signoff-12 at c4eb256, against signoff-11).

Other limits at release 1.5:

- The DRC deck samples windows. 55 draws on release 1.2's final layout (signoff-10 and seeds in runs drc-12-1
  to drc-12-126, ``runs/drc_coverage.rst``) reached 287 of the 325 squares of the die, 88%, and found no
  marker beyond a stock block's. The other 38 were never drawn: 23 mostly under the macros, 8 on the die's
  edge, 7 inside. The draw leans towards some windows, and the last 25 seeds added two squares or fewer each.
- The spare flops near control logic inside the slice bands are up to 33.7 um away (signoff-10's floorplan
  check), since the bands cover about 78% of the core and spares stay outside them.
- The clock tree builder's leaf count follows the placement (396 leaves in release 1.1, 497 in release 1.2,
  for the same sinks), and the sized tree's skew of 76 ps (signoff-10) cost about 190 hold cells (runs base0
  and ctsbuf).
- The bump array (40 um chessboard, 16 um pads) is an assumption of the drop check, stated in the integration
  notes.
- The Liberty models time the reset inputs as ordinary inputs, so the top level must keep each reset port's
  bound from the integration notes. There is no Liberty model of the shift mode.
- The Murphi models run at reduced sizes, as written in their comments.

Figures of the speed grade (grade-signoff-1 at c2996d1, signoff-14 at 384d5b2):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5, speed grade hxe-1g25, 800 ps
   * - Core clock
     - 1.25 GHz
     - 800 ps
   * - Clock skew at SS, project's report
     - aim 40 ps
     - 26.2 ps
   * - Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty
     - >= 0
     - +4.1 ps (func), +477 ps (shift)
   * - Hold, func and shift, SS and FF, routed, 10 ps uncertainty
     - >= 0
     - +9.2 ps (FF), +27.5 ps (SS)
   * - Pre-multiply interval, burst of backward spinors
     - 18/K = 3 cycles at K = 6
     - 3
   * - Transmit latency, idle link
     - <= 17 cycles
     - 12 (9.6 ns)
   * - Receive hit latency
     - <= 8 cycles
     - 5 (4.0 ns)
   * - Placed cells
     - about 52,000 (plan: 53,540 without spares)
     - 54,732, of which 352 spare cells (54,380 without, +1.6% against the plan)
   * - Cell area
     - none
     - 9,202.3 um2, of which spares 45.5 um2
   * - Utilisation
     - 52% at the floorplan
     - 52.1% from synthesis in release 1.3's core, 57.1% placed, 57.7% final
   * - SLVT share of cells
     - <= 28%
     - 11.3% (the multipliers 20.5% to 35.6% each, ``runs/grade_signoff.rst``)
   * - Static IR drop per rail
     - <= 3%
     - 1.12% (VSS, 7.82 mV), 0.92% (VDD)
   * - Outline
     - 2:1, long side east-west
     - release 1.3's die, core and pins (frozen outline, pins and pin order)
   * - Signal layers
     - M1 to M7, power on M8 and M9
     - the same as release 1.3
   * - Slice bands
     - every datapath register in its band to the final layout
     - 7,249 of 7,249
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 in sign-off's draw and 26 further draws (grade-drc-1 to -26), 81% of the die (89% of it not under a
       macro). LVS and routing pass.
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 99.7%; 30 of 30, 20 of 20
   * - Power, workload at TT
     - none
     - 32.43 mW, of which macros 18.44 mW (estimate, the grade's SRAM figures), clock tree 4.05 mW, 197 pJ a
       packet
   * - ECO: cells added, removed, resized, moved, nets rerouted
     - 0; no more than the nets the ECO changed
     - not an ECO

Release 1.4
-----------

Release 1.4 is commit 4761a44. It adds the load-complete flag, STATUS[3], to release 1.3 as a functional ECO
in the metal layers alone (``runs/eco1.rst``). Release 1.3's RTL and bench stay locked and its scripts
unchanged, so make still builds release 1.3's layout. The RTL and bench changes are patches in ``eco/`` that
make applies to copies under ``build/eco/src``, and three stages in ``eco/`` build the flag from six spare
cells on release 1.3's final database and route only the 14 nets that they change, with every other net held.
The ECO has its own sign-off level, ``hxe-eco1`` (``signoff/hxe_eco1.toml``): the same limits, a frozen table
on release 1.3's final layout, and no cell added, removed, resized or moved.

From a clean checkout with an empty build folder and an empty HOME, ``make signoff`` builds release 1.3's
layout, byte for byte as before, then the ECO. It passes the project's own checks on both and ends with
SIGNOFF PASS for ``hxe`` and for ``hxe-eco1`` (run signoff-12, at c4eb256 with ``--record``, whose figures are
the only change in 4761a44). The clean build gave release 1.3's final DEF byte for byte and its GDS record for
record apart from the dates (signoff-12). ``make handoff`` writes and checks the views from the ECO's layout
(run handoff-8), and the release runs of both configurations end with SIGNOFF PASS (runs release-5 and
release-6, ``runs/release_1_4.rst``).

Closed in release 1.4:

- The load-complete flag, STATUS[3], as the interface specification states it (Load complete): a patch of the
  locked RTL (``eco/hxe_eco1_rtl.patch``) and of the locked bench (``eco/hxe_eco1_tb.patch``, checks in the
  loads, reset_core, reset_apb and apb runs), each new check seen failing on one of twelve planted faults
  (runs complete-fault-1 to -12, ``tests/cases/load_complete_*.patch``, patches 6e77242 and 2db3404, faults
  1846edf and 61d7c8c, run bench-eco1). The interface specification's section Load complete (87672db) and
  design review rows L1 to L8 (ac0c09e). Release 1.4's bench passes on the patched RTL, its synthesis and the
  ECO's netlist (signoff-12).
- The ECO stages (``eco/eco1_edit.tcl``, ``eco1_route.tcl``, ``eco1_final.tcl``) on release 1.3's final
  database. They build the flag from one spare flop and five spare gates of clusters 21 and 14, found by the
  placement's record and by the logic function of existing nets, and lift dont_touch only on what they take.
  There is no sizing or repair, and only the 14 changed nets are routed, with every other net held and
  compared with release 1.3's DEF (629f8f0, aecb275, 30cff66, runs eco1-edit, eco1-route, eco1-signoff-1 and
  signoff-12, ``runs/eco1.rst``). OpenROAD also extracts the routed layout for the ECO stage. CI runs the ECO
  level's lock, design and bench checks (``make eco-bench``) and the held-net comparison's bad case.
- The floorplan check reads the ECO's record of taken spares and holds every other spare to its unused state
  (``--eco-spares``, with bad cases in ``make floorplan-selftest``, 8539c0e, 0810fe5, passing in
  signoff-12). ``doc/spare_clusters_eco1.rst`` is the spare table after the ECO (f28ce7e).
- The windows of sign-off's DRC that hold the changed wires were drawn on purpose and counted
  (``scripts/drc_coverage.py --nets``, 34eb7df, runs eco1-drc-30, -19, -120, -27 and -116 at 3dea68a, on the
  layout that signoff-12 rebuilt).
- The hand-off views come from the ECO's layout (``build/eco/flow/eco1_final.*``). Its abstract has release
  1.3's pins and header, and obstructions that differ only within 2 um of the changed nets' wires
  (``scripts/compare_abstracts.py``, 8cf08fd, run handoff-8). ``make handoff`` writes release 1.3's abstract
  from ``build/flow`` to compare with, and ``make handoff-selftest`` and ``make abstract-compare-selftest``
  show both checks failing on bad views.

Figures of the ECO level (signoff-12 at c4eb256):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4, ECO level hxe-eco1
   * - Core clock
     - 1.125 GHz
     - 888.889 ps
   * - Clock skew at SS, project's report
     - none
     - 76.3 ps
   * - Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty
     - >= 0
     - +36.8 ps (func), +494 ps (shift)
   * - Hold, func and shift, SS and FF, routed, 10 ps uncertainty
     - >= 0
     - +9.1 ps (FF), +21.0 ps (SS). The FF gain is a new reference pin for port paths, not the layout.
   * - Pre-multiply interval, burst of backward spinors
     - 18/K = 3 cycles at K = 6
     - 3
   * - Transmit latency, idle link
     - <= 17 cycles
     - 12
   * - Receive hit latency
     - <= 8 cycles
     - 5
   * - Placed cells
     - about 52,000 (plan: 53,540 without spares)
     - 54,573, the same cells in the same places, 6 spares taken (410 left)
   * - Cell area
     - none
     - 9,116.8 um2
   * - Utilisation
     - 52% at the floorplan
     - 57.9% final
   * - SLVT share of cells
     - <= 28%
     - 5.6%
   * - Static IR drop per rail
     - <= 3%
     - 1.00% (VSS, 7.01 mV), 0.81% (VDD)
   * - Outline
     - 2:1, long side east-west
     - the same as release 1.3
   * - Signal layers
     - M1 to M7, power on M8 and M9
     - the same as release 1.3, M8 and M9 frozen
   * - Slice bands
     - every datapath register in its band to the final layout
     - 7,249 of 7,249
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 in sign-off's draw and five draws chosen to hold every changed wire (eco1-drc-30 to -116). LVS and
       routing pass.
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 99.7%; 30 of 30, 20 of 20
   * - Power, workload at TT
     - none
     - 28.52 mW, of which clock tree 2.96 mW
   * - ECO: cells added, removed, resized, moved, nets rerouted
     - 0; no more than the nets the ECO changed
     - 0, 0, 0, 0; 14 of 14

Release 1.3
-----------

Release 1.3 is commit eca76fa. It is release 1.2's layout with the testbench opened for the load restart's
test and further mutant draws (``runs/release_1_3.rst``). Its bench places the LOAD_CTRL restart at 15 phases
of ``apb_clk`` and checks whole loads that start in the first cycle after the write
(``runs/load_restart.rst``), and it answers three further mutant draws (``runs/mutant_draws.rst``). It also
compared the ECO's hold margin with sign-off's timer on every port path (``runs/hold_margin.rst``) and read
the clock skew at its cause (``runs/clock_skew.rst``). The clean build gave release 1.2's final DEF byte for
byte (signoff-11).

Release 1.3 without the ECO is still built by later checkouts. ``make gds`` writes its layout to
``build/flow``, ``make check-layout check-scan check-reset check-threshold`` runs its own checks,
``signoff run signoff/hxe.toml`` signs it off, and its hand-off views come from
``make handoff HANDOFF_FROM=build/flow HANDOFF_STAGE=6_final HANDOFF_DIR=build/handoff13``.

Closed in release 1.3, with the RTL unchanged:

- The load restart's bench test (design review E2 and E3), open in release 1.2 because the testbench was
  locked, is in the loads run (74f2dd9, run bench-restart). It passes on the RTL, on release 1.2's netlists and
  at K = 3, and each of its checks was seen to fail on a planted fault (runs restart-fault-1 to -7, patches in
  ``tests/cases/``, ``runs/load_restart.rst``).
- Three further mutant draws (seeds 1 to 3) left 14 survivors on release 1.2's bench. New checks in the
  misses, apb, parity and stalls runs catch nine (e629ca9 to eb112f9), so the draws catch 27, 30 and 30 of 30
  and 20, 19 and 19 of 20 in control logic (runs mutants-seed1 to mutants-seed3 at eb112f9). The main draw
  stays at 30 of 30 and 20 of 20 with the same coverage (signoff-11, ``runs/mutant_draws.rst``).
- The ECO's 4 ps for sign-off's timer was compared on every port path of release 1.2's final layout. Sign-off
  reads at most 1.4 ps worse at FF and 0.7 ps at SS, from the reference pin that the ECO's session picks once
  for both corners (7af39f9, run porthold-1, ``runs/hold_margin.rst``). The margin stays at 9 ps.
  ``make port-hold`` compares the hold of every port path in the ECO's timing session with the sign-off run
  in ``PORT_HOLD_SIGNOFF`` (``build/signoff/hxe/timing/func`` by default), outside CI.
- The floorplan check takes the spare cells, their clusters and tie nets from the placement's record, not
  their names. It holds each tie net to its tie cell and its own cluster's spares, and each spare flop's scan
  enable to ``scan_en`` (46cec40, 742394f, release 1.3's layouts pass it in signoff-11), each with a bad
  case. Together with release 1.2's rules, the check holds each spare to its recorded cell and place and each
  spare flop to its clock and a chain. ``make floorplan-selftest``, in CI since 085e3c8 (after the release
  commit, and feeding no build output), shows every bad case of the check failing with its own finding.
- The clock skew of 76.3 ps comes from the clock-buffer sizing pass. The same tree before it has 28.4 ps on
  the final wires (6fa9867, run skew-1, ``runs/clock_skew.rst``, with what would reduce it). The layout is
  unchanged. ``make clock-skew`` reports the core clock's tree and sink arrivals in the final layout against
  the sign-off run in ``SKEW_SIGNOFF`` (``build/signoff/hxe`` by default), outside CI.
- The ECO's parasitics carry a fixed date line, so that extracting the same routed layout again no longer
  reruns the ECO and final stages (8953bb6, in signoff-11's build).

Releases 1.3 and 1.2 are one layout. Their figures (signoff-11 at eca76fa, signoff-10 at a0e954b):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Releases 1.3 and 1.2
   * - Core clock
     - 1.125 GHz
     - 888.889 ps
   * - Clock skew at SS, project's report
     - none
     - 76.3 ps
   * - Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty
     - >= 0
     - +36.8 ps (func), +495 ps (shift)
   * - Hold, func and shift, SS and FF, routed, 10 ps uncertainty
     - >= 0
     - +8.2 ps (FF), +20.7 ps (SS)
   * - Pre-multiply interval, burst of backward spinors
     - 18/K = 3 cycles at K = 6
     - 3 (6 at K = 3, bench-k3-b at deddff3, the same RTL)
   * - Transmit latency, idle link
     - <= 17 cycles
     - 12 (14 at K = 3, bench-k3-b)
   * - Receive hit latency
     - <= 8 cycles
     - 5
   * - Placed cells
     - about 52,000 (plan: 53,540 without spares)
     - 54,573, of which 416 spare cells (54,157 without)
   * - Cell area
     - none
     - 9,116.8 um2, of which spares 53.8 um2
   * - Utilisation
     - 52% at the floorplan
     - 52.0% from synthesis, 57.1% placed, 57.9% final
   * - SLVT share of cells
     - <= 28%
     - 5.6%
   * - Static IR drop per rail
     - <= 3%
     - 1.00% (VSS, 7.01 mV), 0.81% (VDD)
   * - Outline
     - 2:1, long side east-west
     - 236.95 x 118.26 um core, 31,166 um2 die (goal <= 31,200)
   * - Signal layers
     - M1 to M7, power on M8 and M9
     - signals M2 to M7, cell pins M1
   * - Slice bands
     - every datapath register in its band to the final layout
     - 7,249 of 7,249
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 in 55 draws of 65 windows (signoff-10 and drc-12-1 to drc-12-126 on its layout, signoff-11 drew
       signoff-10's windows again), 88% of the die (94% of it not under a macro)
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.7%, 99.5%; 30 of 30, 20 of 20 (further draws on release 1.3's bench: 27, 30 and 30 of 30, 20, 19 and
       19 of 20, ``runs/mutant_draws.rst``)
   * - Power, workload at TT
     - none
     - 28.52 mW, of which macros 16.57 mW (estimate), clock tree 2.96 mW
   * - ECO: cells added, removed, resized, moved, nets rerouted
     - 0; no more than the nets the ECO changed
     - not an ECO

Release 1.2
-----------

Release 1.2 is commit 6a889ad. It added 26 clusters of spare cells for metal-only fixes (416 cells, 0.59% of
the cell area), repairs setup on the global routes only on the failing paths, sizes the clock buffers after
the tree is built, and repairs hold in the ECO to the margin that sign-off reads (``runs/tapeout_base.rst``).
The clock, port budgets, uncertainty, OCV, hold margins, outline and starting utilisation are release 1.1's.
The specification estimates about 52,000 placed cells, and the plan corrects the planned size to 53,540 (the
plan, section Planned size). Releases 1.2 and 1.3 have 54,157 cells besides their spares, 1.2% above it.
Release 1.2's figures are those of the table under release 1.3 (signoff-10 at a0e954b), and its release runs
are signoff-10, handoff-6 and release-3 (``runs/release_1_2.rst``).

Closed in release 1.2:

- Spare cells for metal-only fixes: 26 clusters of 16 LVT cells on a grid and at the control tiles, outside
  the slice bands and keep-outs, inputs tied, outputs open, flops on their region's clock and on the scan
  chains, held by placement status (c698100, 557bff7, the plan, Spare cells).
- Setup repair on the global routes changes only the cells of failing paths (1c1579b, 0f0e273). The SLVT share
  stays at 5.6% from the clock tree to the end (17.7% in release 1.1), and setup at sign-off is +36.8 ps
  (signoff-10).
- Clock buffers sized after the tree is built (e9fad16, runs ctsbuf and signoff-10). Clock tree power went
  from 3.65 mW (signoff-9) to 2.96 mW (signoff-10), and clock slew is 43.1 ps at typical against 60 ps.
- The ECO repairs hold to 9 ps (5175825, run base0). Hold at FF is +8.2 ps at sign-off, above the 5 ps kept
  for the top level.
- The scan-enable tree takes eight buffers a buffer above its first level (228f4d9), after the spares
  regrouped it and its slew reached 410 ps (run spares).
- The reorder macros stay where they are, with the reason (a0e954b, the plan's Outline).
- The interface specification states when a load restart has cleared the load counters and what happens to
  beats taken while the LOAD_CTRL write is open (e4bfb90, 612e6cb). The design review gained rows E1 to E4.

Release 1.1
-----------

Release 1.1 is commit b1396fa. It recovers cells and power at release 1.0's clock, port budgets, uncertainty,
OCV, hold margins, outline and starting utilisation (``runs/cell_recovery.rst``, ``runs/power.rst``). The RTL
was frozen at e0fc5f5 and has changed once since, in this release, for the power report (see the plan).
``make signoff`` ran with ``--record`` at the parent commit deddff3, and b1396fa adds only the
``runs/signoff.csv`` that it wrote. The release runs are signoff-9, handoff-5 and release-2
(``runs/release_1_1.rst``).

Closed in release 1.1:

- The placed cell count, open in release 1.0, is 53,442, 0.2% under the plan's 53,540 (signoff-9).

A clean ``make gds`` at b1396fa gave signoff-9's final DEF byte for byte (run rebuild-1.1b).

Figures of release 1.1 (signoff-9 at deddff3):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - Core clock
     - 1.125 GHz
     - 888.889 ps
   * - Clock skew at SS, project's report
     - none
     - 25.9 ps
   * - Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty
     - >= 0
     - +69.6 ps (func), +514 ps (shift)
   * - Hold, func and shift, SS and FF, routed, 10 ps uncertainty
     - >= 0
     - +5.2 ps (FF), +20.7 ps (SS)
   * - Pre-multiply interval, burst of backward spinors
     - 18/K = 3 cycles at K = 6
     - 3 (6 at K = 3, bench-k3-b)
   * - Transmit latency, idle link
     - <= 17 cycles
     - 12 (14 at K = 3, bench-k3-b)
   * - Receive hit latency
     - <= 8 cycles
     - 5
   * - Placed cells
     - about 52,000 (plan: 53,540 without spares)
     - 53,442 (no spares)
   * - Cell area
     - none
     - 9,116.7 um2
   * - Utilisation
     - 52% at the floorplan
     - 52.0% from synthesis, 56.8% placed, 57.9% final
   * - SLVT share of cells
     - <= 28%
     - 17.7%
   * - Static IR drop per rail
     - <= 3%
     - 1.01% (VSS, 7.08 mV), 0.82% (VDD)
   * - Outline
     - 2:1, long side east-west
     - the same as releases 1.3 and 1.2
   * - Signal layers
     - M1 to M7, power on M8 and M9
     - the same as releases 1.3 and 1.2
   * - Slice bands
     - every datapath register in its band to the final layout
     - 7,249 of 7,249
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - 0 (sign-off's draw of 65 windows)
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.7%, 99.5%; 30 of 30, 20 of 20
   * - Power, workload at TT
     - none
     - 29.45 mW, of which macros 16.57 mW, clock tree 3.65 mW
   * - ECO: cells added, removed, resized, moved, nets rerouted
     - 0; no more than the nets the ECO changed
     - not an ECO

Release 1.0
-----------

Release 1.0 is commit 1e267b5, the first release. From a clean checkout of it we ran ``make signoff``,
``make handoff`` and the release run (runs signoff-8, handoff-3 and release-1, ``runs/release_1_0.rst``).
Every step passed, and ``signoff run --release`` gave SIGNOFF PASS for ``hxe`` with one row of the project's
own left open in ``signoff/pending``: 56,585 placed cells against the specification's estimate of about
52,000 (``runs/hold_buffers.rst``). Release 1.0 was rebuilt in run rebuild-1.0.

Figures of release 1.0 (signoff-8 at 1e267b5, from ``runs/release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - placed cells
     - 56,585
   * - cell area (um2)
     - 9,243.8
   * - power at the workload, TT (mW)
     - 30.45 (macros 16.56)
   * - setup, func SS / shift SS (ps)
     - +28.8 / +582
   * - hold, FF / SS (ps)
     - +7.7 / +22.3
   * - IR drop, VSS / VDD
     - 1.02% / 0.76%
   * - die (um2)
     - 31,145.1
   * - SLVT share
     - 7.2%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
