# Tarragona-HXE

Tarragona-HXE (`hxe`) is the halo exchange engine of a lattice-QCD node ASIC. Full spinors come in from the
stencil engine on the west edge, are projected to half-spinors, pre-multiplied by their gauge link on the four
backward faces, and leave as 256-bit packets on eight 16-bit torus links on the east edge. Received packets
are filed in a reorder buffer and returned to the stencil engine, rebuilt to full spinors, on demand. It is one
flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with nine SRAM macros and `NUM_CMUL` = 6 complex
multipliers.

Release 1.7 adds `hxe-lp`, release 1.4's function at 1.125 GHz in release 1.3's frame with clock gates for
power. It is built and checked, but it is not signed off: its power goal of 27.3 mW at TT is missed at
27.633 mW (runs lp-4 and signoff-16), and the goal stands on its pending list (`signoff/pending`,
`runs/lp_power.rst`). Release 1.7 is commit 3e61f62, on which the clean release run was made
(`runs/release_1_7.rst`); the commits after it add run records and the scripts of the analysis, the idle
power and the DRC draws, and change no RTL, constraint, layout script or setting. Of the sign-off inputs only
the pending power row's reason was reworded, and the reset check's testbench now shares a module with the idle
power run.
Releases 1.3 to 1.6 stay signed off at release 1.7, with the same final layouts.

Release 1.6 is commit c51bc14. It signs off three levels of one function. `hxe-eco1` (release 1.4) is
release 1.3's layout with the load-complete flag, STATUS[3], added as an ECO in the metal layers alone.
`hxe-1g25` (release 1.5) is a speed grade at 1.25 GHz in release 1.3's die and on its pins. `hxe-square`
(release 1.6) is release 1.4's function at 1.125 GHz in a square die for the node ASIC's second floorplan.
Release 1.3's layout, on which the ECO is made, is built and signed off too, as `hxe`. An earlier release is
rebuilt from its commit, checked out with an empty build folder, by `make signoff`: release 1.6 from c51bc14,
release 1.5 from 384d5b2, release 1.4 from 4761a44, release 1.3 from eca76fa, release 1.2 from 6a889ad, release 1.1 from b1396fa and
release 1.0 from 1e267b5. What each release changed, with its figures and runs, is in `doc/release_notes.rst`.

![Final layout of release 1.4, cells coloured by unit](runs/layout.png)

| Target | Limit | hxe-eco1, release 1.4 (signoff-12 at c4eb256) | hxe-1g25, release 1.5, 800 ps (grade-signoff-1 at c2996d1, signoff-14 at 384d5b2) | hxe-square, release 1.6 (square-signoff-4 at 837c61f, signoff-15 at c51bc14) | hxe-lp, release 1.7, not signed off (lp-4 at f50a20a, signoff-16 at 3e61f62) |
|---|---|---|---|---|---|
| Core clock | 1.125 GHz, 1.25 GHz in hxe-1g25 | 888.889 ps | 800 ps | 888.889 ps | 888.889 ps |
| Clock skew at SS, project's report | aim 40 ps in hxe-1g25 and hxe-square | 76.3 ps | 26.2 ps | 21.9 ps | 83.2 ps (lp-4, and the project's report in signoff-16); port registers 28.7 ps at TT |
| Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty | >= 0 | +36.8 ps (func), +494 ps (shift) | +4.1 ps (func), +477 ps (shift) | +34.6 ps (func), +559 ps (shift) | +33.9 ps (func), +581 ps (shift) |
| Hold, func and shift, SS and FF, routed, 10 ps uncertainty | >= 0 | +9.1 ps (FF), +21.0 ps (SS), the FF gain being a new reference pin for port paths, not the layout | +9.2 ps (FF), +27.5 ps (SS) | +12.1 ps (FF), +16.9 ps (SS) | +6.5 ps (FF), +30.3 ps (SS) |
| Pre-multiply interval, burst of backward spinors | 18/K = 3 cycles at K = 6 | 3 | 3 | 3 | 3 |
| Transmit latency, idle link | <= 17 cycles | 12 | 12 (9.6 ns) | 12 | 12 |
| Receive hit latency | <= 8 cycles | 5 | 5 (4.0 ns) | 5 | 5 |
| Placed cells | about 52,000 (plan: 53,540 without spares) | 54,573, the same cells in the same places, 6 spares taken (410 left) | 54,732, of which 352 spare cells (54,380 without, +1.6% against the plan) | 54,126, of which 368 spare cells (53,758 without, +0.4% against the plan) | 57,212 at sign-off, of which 448 spare cells (56,764 without, +6.0% against the plan, open), 257 clock gates, 2,833 hold cells |
| Cell area | none | 9,116.8 um2 | 9,202.3 um2, of which spares 45.5 um2 | 9,120.1 um2, of which spares 47.6 um2 | 9,303.4 um2 |
| Utilisation | 52% at the floorplan | 57.9% final | 52.1% from synthesis in release 1.3's core, 57.1% placed, 57.7% final | 51.9% from synthesis in the fixed square core, 56.8% placed, 57.4% final | 58.6% final |
| SLVT share of cells | <= 28% | 5.6% | 11.3% (the multipliers 20.5% to 35.6% each, `runs/grade_signoff.rst`) | 5.2% (the multipliers 6.9% to 16.4% each) | 8.2% |
| Static IR drop per rail | <= 3% | 1.00% (VSS, 7.01 mV), 0.81% (VDD) | 1.12% (VSS, 7.82 mV), 0.92% (VDD) | 0.95% (VSS, 6.63 mV), 0.87% (VDD), 5 x 5 bumps of its own | 0.99% (6.92 mV) |
| Outline | 2:1, long side east-west (1:1 square in hxe-square) | release 1.3's (236.95 x 118.26 um core, 31,166 um2 die) | release 1.3's die, core and pins (frozen outline, pins and pin order) | 1:1 square, core 167.4 x 167.4 um, die 176.04 x 176.04 um = 30,990 um2 | release 1.3's die, core and pins (frozen outline, pins and pin order) |
| Signal layers | M1 to M7, power on M8 and M9 | release 1.3's, M8 and M9 frozen | release 1.3's | signals M2 to M7, cell pins M1 | release 1.3's |
| Slice bands | every datapath register in its band to the final layout | 7,249 of 7,249 | 7,249 of 7,249 | 7,249 of 7,249 | 7,249 of 7,249 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 in sign-off's draw and five draws chosen to hold every changed wire (eco1-drc-30 to -116), LVS and routing pass | 0 in sign-off's draw and 26 further draws (grade-drc-1 to -26), 81% of the die (89% of it not under a macro), LVS and routing pass | 0 in sign-off's draw and 12 further draws (square-drc-1 to -12), 73% of the die (81% of it not under a macro), LVS and routing pass | 0 in sign-off's draw and 12 further draws (lp-drc-1 to -12), 70% of the die (79% of it not under a macro), LVS and routing pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 99.7%; 30 of 30, 20 of 20 | 100%, 99.7%; 30 of 30, 20 of 20 | 100%, 99.7%; 30 of 30, 20 of 20 | 100%, 99.7%; 100% of mutants and of control mutants |
| Power, workload at TT | none | 28.52 mW, of which clock tree 2.96 mW | 32.43 mW, of which macros 18.44 mW (estimate, the grade's SRAM figures), clock tree 4.05 mW, 197 pJ a packet | 28.69 mW, of which clock tree 3.38 mW | 27.63 mW against a goal of 27.3 mW (missed), logic and clock 11.06 mW, clock tree 2.81 mW, 183 pJ a packet |
| ECO: cells added, removed, resized, moved, nets rerouted | 0; no more than the nets the ECO changed | 0, 0, 0, 0; 14 of 14 | not an ECO | not an ECO | not an ECO |

Figures that rest on the SRAM macros' views, which have typical timing only and power from the
specification's figures, are estimates: the slack of paths at macro pins, the power and the drop near the
macros. Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## Closed and open

Release 1.7, commit 3e61f62: from a clean checkout with an empty build folder and an empty HOME, `make signoff`
gave SIGNOFF PASS at the four earlier levels and SIGNOFF OPEN at `hxe-lp` with the project's checks passing
and its placed-cell count open (signoff-16), `make handoff` passed on the four levels' views (handoff-11), and
the release runs gave SIGNOFF PASS for the four earlier configurations and SIGNOFF FAIL for the level on its open power goal (release-14 to release-18, `runs/release_1_7.rst`). The final DEFs of releases 1.3 to 1.6 came
out byte for byte. Closed in release 1.7, with releases 1.3 to 1.6 unchanged:

- The level `hxe-lp` (`lp/`, `signoff/hxe_lp.toml`): the RTL gate patch on the load-complete patch, synthesis
  with inferred gates, the layout stages in release 1.3's frame, four layouts (lp-1 to lp-4) and the sign-off
  of lp-4's layout in signoff-16, SIGNOFF OPEN with 28 checks passed and only the power goal open
  (`runs/lp_power.rst`). Sign-off's netlist checks follow the inferred gates on the placed layout
  (trial-place-1) and on the final ones.
- The lockstep simulation against release 1.4 on every bench run and on mid-packet resets at every word of the
  framer's row, with two bad cases that it catches (lockstep-1 and lockstep-2, `runs/lp_lockstep.rst`), and
  the clock-tree trials on release 1.4's placement (`runs/lp_clock_tree.rst`).
- The level's own checks on its final layout (scan shift through 17 chains, reset, SLVT 8.2%, frame, slices,
  spare clusters, feed points), its hand-off views (941 pins as release 1.3's, 7,472 model arcs within 4.09 ps,
  handoff-11), and twelve further DRC draws, 70% of the die with sign-off's own (lp-drc-1 to -12).
- The analysis of release 1.4 by part, unit, clock level, bank and toggle rate, written after the layouts:
  the built fixes estimated at 1.254 mW and measured at 0.894 mW (analysis-1 and -2, `runs/lp_analysis.rst`),
  and the idle power of both levels, 4.078 against 2.848 mW without the macros (idle-1,
  `runs/lp_idle_power.rst`).
- CI with the level's synthesis, placement, early and floorplan checks and the short lockstep runs (ci-1.7d: `make -j3 test` passed in 385 s from a clean clone with an empty HOME).

Open in release 1.7:

- `hxe-lp` is not signed off. Its power is 27.633 mW against at most 27.3 mW (lp-4, signoff-16): the gates
  saved 0.89 mW of the logic's 11.95 mW, not the 1.22 mW asked, after four layouts. Its skew is 83.2 ps at SS
  against release 1.4's 76.3 ps.
- The level's placed-cell count, 56,764 without spares, is 6.0% above the plan's 53,540 against the
  floorplan check's 2% (2,833 hold cells against 1,246, and the gates' logic), and stands open as
  `placed-cells-lp` in `signoff/pending`.

Release 1.6:

From a clean checkout of c51bc14 with an empty build folder and an empty HOME, `make signoff` gave SIGNOFF PASS
at all four levels with the project's checks passing (signoff-15), `make handoff` passed (handoff-10), and the
release runs of the four configurations ended with SIGNOFF PASS (release-10 to release-13,
`runs/release_1_6.rst`); the clean build gave the final DEFs of releases 1.3 to 1.5 byte for byte. Closed in
release 1.6, with releases 1.3 to 1.5 unchanged:

- The square derivative `hxe-square` (`square/`, `signoff/hxe_square.toml`): release 1.3's core area as a square,
  the base constraints and locked limits, release 1.3's ports and pin order on every edge, feed points of its
  own, and a floorplan drawn again from the data flow (`doc/plan.rst`, Square derivative; review rows Q1 to Q7).
- Its first trial met timing with no overflow, so no macro moved (square-trial-1, `runs/square_place.rst`). Its scan chains were
  stitched to the given ports and its ECO stage's hold margin widened, so that the hand-off check and the 5 ps
  of hold for the top level pass (`runs/square_signoff.rst`). Against release 1.4 (signoff-12) it has 10.8% less
  wire, 21.9 ps of skew against 76.3 ps and 0.17 mW more power (square-signoff-4, `runs/square_comparison.rst`).
- SIGNOFF PASS hxe-square on the working build (square-signoff-4) with the project's checks passing, its
  hand-off views checked (square-handoff-4), twelve further DRC draws with no marker beyond a stock block's, and
  CI with the derivative's placement, early check and floorplan check in 705 s (ci-1.6b at 2896d53).

Open:

- The derivative holds its spare flops to 45 um of the control tiles, not 35 um, has 1,662 hold cells against
  release 1.4's 1,246 (square-signoff-4), and its reorder logic lies 30 to 80 um east of its data macros (square-trial-1).
  Its DRC draws cover 73% of the die and 81% of the part not under a macro (square-drc-1 to -12).
- The grade's setup margin is +4.1 ps on the load stream's inputs, its balanced tree costs 1.09 mW, its spare
  bound is 45 um, its DRC draws cover 81% of the die and its multipliers' SLVT shares reach 35.6%.
- Release 1.2's sized clock tree, kept by releases 1.3 and 1.4, has 76.3 ps of skew (skew-1). Five mutants of
  the further draws stay alive, and the load restart's test runs with a zero-delay crossing. The Liberty models
  time the reset inputs as ordinary inputs and do not cover the shift mode. Each of these, and the older items,
  is in the release notes with its run.

## Building and testing

```
make -j3 test        # what CI runs (.ci/run): bench, mutants, coverage, synthesis, placement, equivalence and
                     # the early and floorplan checks of the levels, and the bad cases of the own checks
make gds             # release 1.3's layout in build/flow; make eco-gds, grade-final and square-final the others
make lp-final        # the power-recovered level's layout in build/lp/flow
make lp-lockstep     # release 1.4's RTL against the level's on every bench run (lp-lockstep-selftest: bad cases)
make signoff         # the five levels to GDS with the project's own checks, the sign-off run of each, and
                     # the skew reports of hxe-eco1, hxe-1g25, hxe-square and hxe-lp
make handoff         # the hand-off views of hxe-eco1, hxe-1g25, hxe-square and hxe-lp, read back and checked
make lp-analysis     # release 1.4's power by part, unit, bank and toggle rate, with each gate's estimate
make idle-power      # the idle power of release 1.4 and hxe-lp on their final layouts
make pictures        # runs/*.png from the placed and final layouts
make model           # the two Murphi models (needs Debian's rumur), outside CI
```

`.ci/run` installs what it needs and calls `make -j3 test`. Build outputs go to `build/`, a folder or a link to
one, and no database, netlist or GDS is committed.

## Hand-off

`make handoff` writes each level's views from its final layout and reads them back as a top-level flow would
(`scripts/check_handoff.py`): the LEF against the pin orders, the GDS against the LEF, and each Liberty arc
against the block's own timing. The abstracts of `hxe-eco1`, `hxe-1g25` and `hxe-lp` are held to release 1.3's header and
pins, the derivative's to release 1.3's pins on the same edges and in the same order
(`scripts/compare_abstracts.py`). What the top level must do with the views is in `doc/integration.rst`.

| View | File in `build/handoff/` (hxe-eco1), `build/1g25/handoff/` (hxe-1g25), `build/square/handoff/` (hxe-square), `build/lp/handoff/` (hxe-lp) |
|---|---|
| GDS, LEF abstract, netlist | `hxe.gds`, `hxe.lef`, `hxe.v` |
| Liberty and SPEF, SS and FF | `hxe_ss.lib`, `hxe_ff.lib`, `hxe_ss.spef`, `hxe_ff.spef` |
| SDC, func and shift, plain | `hxe_func.sdc`, `hxe_shift.sdc` |
| pin orders, slice script | `flow/pins_west.txt`, `flow/pins_east.txt`, `flow/slices.tcl` |

## Tools

Sign-off is the installed `signoff` command, with `signoff/hxe.toml`, `signoff/hxe_eco1.toml`,
`signoff/hxe_1g25.toml`, `signoff/hxe_square.toml` and `signoff/hxe_lp.toml`, and only its SIGNOFF PASS counts as signed off. The
project's own scripts cover what it does not measure: the scan shift through all 17 chains, the four-state
reset check, the SLVT share, and utilisation, pin sides and orders, macro orientation, routing layers, slice
bands, spare cells and feed points (`make check-layout`, `check-scan`, `check-reset`, `check-threshold` and
each level's `*-checks`). Synthesis, layout, four-state simulation and equivalence run on the tools named in
`tools/README.rst`, with their versions and the step that each runs. Verilator, Yosys, OpenROAD, OpenSTA and
KLayout are used as installed. The folders: `rtl/`, `macros/`, `tb/`, `tests/` and `model/` for the design and
its verification, `constraints/`, `flow/`, `eco/`, `grade/`, `square/` and `lp/` for the implementation, `scripts/`
and `signoff/` for the checks, `doc/` for the plan, interface specification, design review, integration and
release notes, `runs/` for the run records and `tools/` for all that names the tools.
