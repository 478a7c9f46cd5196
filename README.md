# Tarragona-HXE

Tarragona-HXE (`hxe`) is the halo exchange engine of a lattice-QCD node ASIC. Full spinors come in from the
stencil engine on the west edge, are projected to half-spinors, pre-multiplied by their gauge link on the four
backward faces, and leave as 256-bit packets on eight 16-bit torus links on the east edge. Received packets
are filed in a reorder buffer and returned to the stencil engine, rebuilt to full spinors, on demand. It is one
flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with nine SRAM macros and `NUM_CMUL` = 6 complex
multipliers, and a speed grade of the same function at 1.25 GHz in the same die and pins.

![Final layout of release 1.4, cells coloured by unit](runs/layout.png)

**Release 1.5** adds the speed grade `hxe-1g25` for the node ASIC's faster bin, 20 Gb/s links on a 1.25 GHz
word clock (800 ps), beside releases 1.3 and 1.4, which stay as they are. The grade is release 1.4's function,
the locked RTL and bench with the ECO's patches, synthesised at 800 ps and laid out afresh by the same stages in
release 1.3's die and on its pins, with its own constraints (`constraints/hxe_1g25_*.sdc`), settings
(`grade/hxe_1g25_settings.tcl`), build folder (`build/1g25`) and sign-off level (`signoff/hxe_1g25.toml`,
including the locked `signoff/hxe-1g25.limits.toml`). Every other bar is release 1.4's, the port budgets in
picoseconds included. A first trial met setup after repair of the failing endpoints alone; its misses were the
clock tree's (79 ps of skew and +4.7 ps of hold at FF), fixed by keeping the balanced tree without its sizing
pass, and one scan enable net's slew, fixed by a slew margin on the global routes (`runs/grade_*.rst`). The
grade's layout is in `runs/layout_1g25.png`. Release 1.5 is commit 384d5b2. From a clean checkout with an
empty build folder and an empty HOME, `make signoff` gave SIGNOFF PASS at all three levels with the project's
own checks passing (run signoff-14), `make handoff` passed its checks on release 1.4's views and the grade's
(handoff-9), and the release runs of the three configurations ended with SIGNOFF PASS (release-7 to
release-9; `runs/release_1_5.rst`).

**Release 1.4** adds the load-complete flag, STATUS[3], to release 1.3 as a functional ECO in the metal layers
alone (`runs/eco1.rst`). Release 1.3's RTL and bench stay locked and its scripts unchanged, so make still
builds release 1.3's layout; the RTL and bench changes are patches in `eco/` that make applies to copies under
`build/eco/src`, and three stages in `eco/` build the flag from six spare cells on release 1.3's final
database and route only the 14 nets that they change, with every other net held. The ECO has its own sign-off
level, `hxe-eco1` (`signoff/hxe_eco1.toml`): the same limits, a frozen table on release 1.3's final layout,
and no cell added, removed, resized or moved. Release 1.4 is commit 4761a44. From a clean checkout with an
empty build folder and an empty HOME, `make signoff` builds release 1.3's layout, byte for byte as before,
then the ECO, passes the project's own checks on both and ends with SIGNOFF PASS for `hxe` and for `hxe-eco1`
(run signoff-12, at c4eb256 with `--record`, whose figures are the only change in 4761a44); `make handoff`
writes and checks the views from the ECO's layout (run handoff-8), and the release runs of both configurations
end with SIGNOFF PASS (runs release-5 and release-6; `runs/release_1_4.rst`).

Release 1.3 (commit eca76fa) is release 1.2's layout with the testbench opened for the load restart's test
and further mutant draws (`runs/release_1_3.rst`): its bench places the LOAD_CTRL restart at 15 phases of
`apb_clk` and checks whole loads that start in the first cycle after the write (`runs/load_restart.rst`), and
answers three further mutant draws (`runs/mutant_draws.rst`). It also compared the ECO's hold margin with
sign-off's timer on every port path (`runs/hold_margin.rst`) and read the clock skew at its cause
(`runs/clock_skew.rst`).

Release 1.2 (commit 6a889ad) added 26 clusters of spare cells for metal-only fixes (416 cells, 0.59% of the
cell area), repairs setup on the global routes only on the failing paths, sizes the clock buffers after the
tree is built, and repairs hold in the ECO to the margin that sign-off reads (`runs/tapeout_base.rst`), with
the same clock, port budgets, uncertainty, OCV, hold margins, outline and starting utilisation as release 1.1.
The specification estimates about 52,000 placed cells; the plan corrects the planned size to 53,540 (the
plan, section Planned size), and releases 1.2 and 1.3 have 54,157 cells besides their spares, 1.2% above it.

| Target | Limit | Release 1.5, speed grade hxe-1g25, 800 ps (grade-signoff-1 at c2996d1, signoff-14 at 384d5b2) | Release 1.4, ECO level hxe-eco1 (signoff-12 at c4eb256) | Releases 1.3 and 1.2, one layout (signoff-11 at eca76fa, signoff-10 at a0e954b) | Release 1.1 (signoff-9 at deddff3) |
|---|---|---|---|---|---|
| Core clock | 1.125 GHz; 1.25 GHz in the speed grade | 800 ps | 888.889 ps | 888.889 ps | 888.889 ps |
| Clock skew at SS, project's report | aim 40 ps in the speed grade | 26.2 ps | 76.3 ps | 76.3 ps | 25.9 ps |
| Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty | >= 0 | +4.1 ps (func), +477 ps (shift) | +36.8 ps (func), +494 ps (shift) | +36.8 ps (func), +495 ps (shift) | +69.6 ps (func), +514 ps (shift) |
| Hold, func and shift, SS and FF, routed, 10 ps uncertainty | >= 0 | +9.2 ps (FF), +27.5 ps (SS) | +9.1 ps (FF), +21.0 ps (SS); the FF gain is a new reference pin for port paths, not the layout | +8.2 ps (FF), +20.7 ps (SS) | +5.2 ps (FF), +20.7 ps (SS) |
| Pre-multiply interval, burst of backward spinors | 18/K = 3 cycles at K = 6 | 3 | 3 | 3 (6 at K = 3, bench-k3-b at deddff3, the same RTL) | 3 (6 at K = 3, bench-k3-b) |
| Transmit latency, idle link | <= 17 cycles | 12 (9.6 ns) | 12 | 12 (14 at K = 3, bench-k3-b) | 12 (14 at K = 3, bench-k3-b) |
| Receive hit latency | <= 8 cycles | 5 (4.0 ns) | 5 | 5 | 5 |
| Placed cells | about 52,000 (plan: 53,540 without spares) | 54,732, of which 352 spare cells (54,380 without, +1.6% against the plan) | 54,573, the same cells in the same places; 6 spares taken (410 left) | 54,573, of which 416 spare cells (54,157 without) | 53,442 (no spares) |
| Cell area | none | 9,202.3 um2, of which spares 45.5 um2 | 9,116.8 um2 | 9,116.8 um2, of which spares 53.8 um2 | 9,116.7 um2 |
| Utilisation | 52% at the floorplan | 52.1% from synthesis in release 1.3's core, 57.1% placed, 57.7% final | 57.9% final | 52.0% from synthesis, 57.1% placed, 57.9% final | 52.0% from synthesis, 56.8% placed, 57.9% final |
| SLVT share of cells | <= 28% | 11.3% (the multipliers 20.5% to 35.6% each, `runs/grade_signoff.rst`) | 5.6% | 5.6% | 17.7% |
| Static IR drop per rail | <= 3% | 1.12% (VSS, 7.82 mV), 0.92% (VDD) | 1.00% (VSS, 7.01 mV), 0.81% (VDD) | 1.00% (VSS, 7.01 mV), 0.81% (VDD) | 1.01% (VSS, 7.08 mV), 0.82% (VDD) |
| Outline | 2:1, long side east-west | release 1.3's die, core and pins (frozen outline, pins and pin order) | the same | 236.95 x 118.26 um core, 31,166 um2 die (goal <= 31,200) | the same |
| Signal layers | M1 to M7, power on M8 and M9 | the same | the same; M8 and M9 frozen | signals M2 to M7, cell pins M1 | the same |
| Slice bands | every datapath register in its band to the final layout | 7,249 of 7,249 | 7,249 of 7,249 | 7,249 of 7,249 | 7,249 of 7,249 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 in sign-off's draw and 26 further draws (grade-drc-1 to -26), 81% of the die (89% of it not under a macro); LVS and routing pass | 0 in sign-off's draw and five draws chosen to hold every changed wire (eco1-drc-30 to -116); LVS and routing pass | 0 in 55 draws of 65 windows (signoff-10 and drc-12-1 to drc-12-126 on its layout; signoff-11 drew signoff-10's windows again), 88% of the die (94% of it not under a macro) | 0 (sign-off's draw of 65 windows) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 99.7%; 30 of 30, 20 of 20 | 100%, 99.7%; 30 of 30, 20 of 20 | 99.7%, 99.5%; 30 of 30, 20 of 20 (further draws on release 1.3's bench: 27, 30 and 30 of 30, 20, 19 and 19 of 20, `runs/mutant_draws.rst`) | 99.7%, 99.5%; 30 of 30, 20 of 20 |
| Power, workload at TT | none | 32.43 mW, of which macros 18.44 mW (estimate, the grade's SRAM figures), clock tree 4.05 mW; 197 pJ a packet | 28.52 mW, of which clock tree 2.96 mW | 28.52 mW, of which macros 16.57 mW (estimate), clock tree 2.96 mW | 29.45 mW, of which macros 16.57 mW, clock tree 3.65 mW |
| ECO: cells added, removed, resized, moved; nets rerouted | 0; no more than the nets the ECO changed | not an ECO | 0, 0, 0, 0; 14 of 14 | not an ECO | not an ECO |

The release 1.1 column comes from signoff-9. Release 1.3 without the ECO is built by this checkout too:
`make gds` writes its layout to `build/flow`, `make check-layout check-scan check-reset check-threshold` runs
its own checks, `signoff run signoff/hxe.toml` signs it off, and its hand-off views come as the Hand-off
section below says; release 1.4's clean build gave release 1.3's final DEF byte for byte and its GDS record for record apart from the dates (signoff-12). An earlier release builds again from its commit,
checked out with an empty build folder, by `make signoff`: release 1.4 from 4761a44, release 1.3 from eca76fa,
release 1.2 from 6a889ad, release 1.1 from b1396fa and release 1.0 from 1e267b5. Release 1.5's clean build gave
release 1.3's and release 1.4's final DEF byte for byte (signoff-14). Release 1.3's clean build gave release 1.2's
final DEF byte for byte (signoff-11), a clean
`make gds` at b1396fa gave signoff-9's (run rebuild-1.1b), and release 1.0 was rebuilt in run rebuild-1.0.
The RTL was frozen at e0fc5f5 and changed once since, in release 1.1, for the power report (see the plan).
Figures that rest on the SRAM macros' views, which have typical timing only and power from the
specification's figures, are estimates: the slack of paths at macro pins, the power and the drop near the
macros. Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## Closed and open

Closed in release 1.5, with releases 1.3 and 1.4 unchanged:

- The speed grade's limits from the lock (`signoff/hxe-1g25.limits.toml`, 88e0495) and its configuration
  `signoff/hxe_1g25.toml`, with its own constraints for both modes (0e71764) and a frozen table on release
  1.3's final layout that keeps ports, pins, pin order and outline (7e47d94). The shared sign-off settings hold
  no mode; each configuration names its own (890d0c5). The crossings' and reset ports' bound is the functional
  core period, 800 ps in the grade (design review G1 and G4).
- The grade's build (`grade/grade.mk`, 7e47d94): release 1.4's patched sources with `core_clk` at 800 ps,
  synthesis at 800 ps, release 1.3's die and pins from a committed frame (`grade/hxe_1g25_frame.tcl`, held by
  `make grade-frame-check`), and the base stages with the grade's settings read after the shared ones
  (`FRAME`, `HXE_SETTINGS`, 7ec2200); release 1.3's layout and the ECO on it rebuild byte for byte (G2).
- The first trial's diagnosis by cause and unit with the endpoints' slack histogram (`scripts/path_causes.*`,
  dc974b6; runs grade-trial and grade-trial-timing, `runs/grade_diagnosis.rst`).
- Closure at its causes: the clock tree kept balanced without its sizing pass, skew 79.3 to 26.2 ps and hold
  at FF +4.7 to +9.2 ps (attempt 1 at 7e47d94, `runs/grade_clock_tree.rst`); a slew margin on the global
  routes for a scan enable net (attempt 2, c2996d1, `runs/grade_slew_margin.rst`). No useful skew, no floorplan
  move and no RTL change, since no path failed after repair (G5, G8).
- The threshold check gives the SLVT share by unit, each multiplier on its own (cd367dc, G6).
- Spares by release 1.2's rules in the grade's own layout, held by the floorplan check with the grade's bound of
  45 um (63ad3b1), and the grade's spare table `doc/spare_clusters_1g25.rst`.
- The grade's hand-off views and their check, with the abstract held to release 1.3's header and pins
  (af36bac, 049d447); `make signoff` signs off all three levels and CI runs the grade's bench at 800 ps, its
  placement, early check and floorplan check (714c746).
- The grade's sign-off (grade-signoff-1, `runs/grade_signoff.rst`) and 26 further DRC draws (grade-drc-1 to
  -26), and release 1.5 from a clean checkout (signoff-14, handoff-9, release-7 to release-9,
  `runs/release_1_5.rst`).

Closed in release 1.4:

- The load-complete flag, STATUS[3], as the interface specification states it (Load complete): a patch of the
  locked RTL (`eco/hxe_eco1_rtl.patch`) and of the locked bench (`eco/hxe_eco1_tb.patch`, checks in the loads,
  reset_core, reset_apb and apb runs), each new check seen failing on one of twelve planted faults (runs
  complete-fault-1 to -12, `tests/cases/load_complete_*.patch`; patches 6e77242 and 2db3404, faults 1846edf
  and 61d7c8c, run bench-eco1). The interface specification's section Load complete (87672db); design review
  rows L1 to L8 (ac0c09e). Release 1.4's bench passes on the patched RTL, its synthesis and the ECO's netlist
  (signoff-12).
- The ECO stages (`eco/eco1_edit.tcl`, `eco1_route.tcl`, `eco1_final.tcl`) on release 1.3's final database: the
  flag from one spare flop and five spare gates of clusters 21 and 14, found by the placement's record and by
  the logic function of existing nets; dont_touch lifted only on what they take; no sizing or repair; only the
  14 changed nets routed, with every other net held and compared with release 1.3's DEF (629f8f0, aecb275,
  30cff66; runs eco1-edit, eco1-route, eco1-signoff-1 and signoff-12; `runs/eco1.rst`).
- The floorplan check reads the ECO's record of taken spares and holds every other spare to its unused state
  (`--eco-spares`, with bad cases in `make floorplan-selftest`; 8539c0e, 0810fe5, passing in signoff-12);
  `doc/spare_clusters_eco1.rst` is the spare table after the ECO (f28ce7e).
- The windows of sign-off's DRC that hold the changed wires were drawn on purpose and counted
  (`scripts/drc_coverage.py --nets`, 34eb7df; runs eco1-drc-30, -19, -120, -27 and -116 at 3dea68a, on the
  layout that signoff-12 rebuilt).
- The hand-off views come from the ECO's layout; its abstract has release 1.3's pins and header, and
  obstructions that differ only around the changed wires (`scripts/compare_abstracts.py`, 8cf08fd; run
  handoff-8).

Closed in release 1.3, with the RTL unchanged:

- The load restart's bench test (design review E2 and E3), open in release 1.2 because the testbench was
  locked, is in the loads run (74f2dd9, run bench-restart). It passes on the RTL, on release 1.2's netlists
  and at K = 3, and each of its checks was seen to fail on a planted fault (runs restart-fault-1 to -7,
  patches in `tests/cases/`; `runs/load_restart.rst`).
- Three further mutant draws (seeds 1 to 3) left 14 survivors on release 1.2's bench; new checks in the
  misses, apb, parity and stalls runs catch nine (e629ca9 to eb112f9), so the draws catch 27, 30 and 30 of
  30 and 20, 19 and 19 of 20 in control logic (runs mutants-seed1 to mutants-seed3 at eb112f9). The main
  draw stays at 30 of 30 and 20 of 20 with the same coverage (signoff-11; `runs/mutant_draws.rst`).
- The ECO's 4 ps for sign-off's timer was compared on every port path of release 1.2's final layout: sign-off
  reads at most 1.4 ps worse at FF and 0.7 ps at SS, from the reference pin that the ECO's session picks
  once for both corners (7af39f9, run porthold-1, `runs/hold_margin.rst`). The margin stays at 9 ps.
- The floorplan check takes the spare cells, their clusters and tie nets from the placement's record, not
  their names, and holds each tie net to its tie cell and its own cluster's spares and each spare flop's
  scan enable to `scan_en` (46cec40, 742394f; release 1.3's layouts pass it in signoff-11), each with a bad
  case. `make floorplan-selftest`, in CI since 085e3c8 (after
  the release commit, and feeding no build output), shows every bad case of the check failing with its own
  finding.
- The clock skew of 76.3 ps comes from the clock-buffer sizing pass: the same tree before it has 28.4 ps on
  the final wires (6fa9867, run skew-1, `runs/clock_skew.rst`, with what would reduce it). The layout is
  unchanged.
- The ECO's parasitics carry a fixed date line, so that extracting the same routed layout again no longer
  reruns the ECO and final stages (8953bb6, in signoff-11's build).

Closed in release 1.2:

- Spare cells for metal-only fixes: 26 clusters of 16 LVT cells on a grid and at the control tiles, outside
  the slice bands and keep-outs, inputs tied, outputs open, flops on their region's clock and on the scan
  chains, held by placement status (c698100, 557bff7; the plan, Spare cells).
- Setup repair on the global routes changes only the cells of failing paths (1c1579b, 0f0e273): the SLVT share
  stays at 5.6% from the clock tree to the end (17.7% in release 1.1), and setup at sign-off is +36.8 ps
  (signoff-10).
- Clock buffers sized after the tree is built (e9fad16, runs ctsbuf and signoff-10): clock tree power 3.65 mW
  (signoff-9) to 2.96 mW (signoff-10), clock slew 43.1 ps at typical against 60 ps.
- The ECO repairs hold to 9 ps (5175825, run base0): hold at FF is +8.2 ps at sign-off, above the 5 ps kept
  for the top level.
- The scan-enable tree takes eight buffers a buffer above its first level (228f4d9), after the spares
  regrouped it and its slew reached 410 ps (run spares).
- The reorder macros stay where they are, with the reason (a0e954b, the plan's Outline).
- The interface specification states when a load restart has cleared the load counters and what happens to
  beats taken while the LOAD_CTRL write is open (e4bfb90, 612e6cb). The design review gained rows E1 to E4.

Open:

- The grade's worst setup paths have 4.1 ps: the load stream's inputs, whose 480 ps budget leaves 293 ps, of
  which the hold delay cells that FF asks for take about 196 ps (grade-signoff-1, `runs/grade_slew_margin.rst`).
- The grade's balanced clock tree costs 1.09 mW more clock power than release 1.3's sized tree (4.05 against
  2.96 mW in grade-signoff-1 against signoff-12, about 0.77 mW after scaling to the clock). Sizing with BUFx8 as the smallest size saved 0.52 mW but
  took the skew to 60.8 ps (grade-attempt-3, not taken); a pass that sizes for delay as well as slew was not
  tried (`runs/grade_clock_tree.rst`).
- The grade holds its spare flops to 45 um of every control tile, where release 1.3 holds 35 um: its slice
  bands leave four tiles' nearest free two-row site 35.1 to 42.5 um away (grade-signoff-1).
- The grade's DRC draws cover 263 of the die's 325 squares (81%, and 89% of those not mostly under a macro),
  against release 1.2's 88% and 94% in 55 draws; seeds 16 to 26 added none to 6 squares each
  (grade-drc-1 to -26).
- In the grade the multipliers' own SLVT shares reach 35.6% (multiplier 3), within the block's 11.3%
  (threshold check in grade-signoff-1 and signoff-14).
- Five mutants of the further draws stay alive: three are equivalent, one shows only with `core_clk` below
  about 800 MHz, and one is bit 10 of a packet counter, which needs 1,024 packets on one link. In general the
  high bits of the event counters are not reached by a short run (runs mutants-seed1 to mutants-seed3 at
  eb112f9, `runs/mutant_draws.rst`).
- The load restart's test runs at each grade's clock with a zero-delay crossing, so a clear later than e1 + 4T, which
  a real synchroniser allows up to e1 + 5T, is not shown. A word discarded at the clear because a fetch is
  pending is not tested, since the transmit side is idle at every restart (run bench-restart at 74f2dd9).
- The skew's fix (sizing only the leaf buffers, or balancing after the sizing pass) was not tried, since
  releases 1.3 and 1.4 keep release 1.2's placement and clock tree (run skew-1 gives the estimates).
- The ECO's bench does not test the exact edge of a restart's clear (the first read after the LOAD_CTRL write
  samples about 13 T after it), a core reset in mid-load with the flag at 0, or an APB reset while the flag is 0
  (run bench-eco1 at 2db3404, `runs/eco1.rst`). None of the main mutant draw's mutants falls in the flag's lines; the planted faults
  stand in for them.
- The ECO's route session routes without timing, and has no fallback for a pin without an access point. The
  edit depends on three nets of release 1.3's netlist, found by their function, and stops if one is missing
  (629f8f0, 30cff66; runs eco1-route and signoff-12).
- The ECO's hold at FF reads 0.95 ps better than release 1.3's because sign-off's reference pin for the port
  paths moved, not because of the layout; a later change can move it back (eco1-signoff-1 at 3dea68a and
  signoff-12 at c4eb256, against signoff-11).

Other limits of this release:

- The DRC deck samples windows: 55 draws on release 1.2's final layout (signoff-10 and seeds in runs drc-12-1
  to drc-12-126, `runs/drc_coverage.rst`) reached 287 of the 325 squares of the die, 88%, and found no marker
  beyond a stock block's. The other 38 were never drawn: 23 mostly under the macros, 8 on the die's edge, 7
  inside. The draw leans towards some windows, and the last 25 seeds added two squares or fewer each.
- The spare flops near control logic inside the slice bands are up to 33.7 um away (signoff-10's floorplan
  check), since the bands cover about 78% of the core and spares stay outside them.
- The clock tree builder's leaf count follows the placement (396 leaves in release 1.1, 497 in release
  1.2, for the same sinks), and the sized tree's skew of 76 ps (signoff-10) cost about 190 hold cells (runs
  base0 and ctsbuf).
- The bump array (40 um chessboard, 16 um pads) is an assumption of the drop check, stated in the
  integration notes.
- The Liberty models time the reset inputs as ordinary inputs; the top level must keep each reset port's
  bound from the integration notes. There is no Liberty model of the shift mode.
- The Murphi models run at reduced sizes, as written in their comments.

## Hand-off

`make handoff` writes the views into `build/handoff/` from the ECO's final layout (`build/eco/flow/eco1_final.*`)
and reads them back as a top-level flow would: the LEF against the pin orders, the GDS against the LEF, and
each Liberty arc against the block's own timing (`scripts/check_handoff.py`). It also writes release 1.3's
abstract from `build/flow` and holds the ECO's to it: the same header and pins, and obstructions that differ
only within 2 um of the changed nets' wires (`scripts/compare_abstracts.py`). `make handoff-selftest` and `make
abstract-compare-selftest` show both checks failing on bad views. Release 1.3's views come from
`make handoff HANDOFF_FROM=build/flow HANDOFF_STAGE=6_final HANDOFF_DIR=build/handoff13`. The same target then
writes the speed grade's views into `build/1g25/handoff/` from its final layout (`build/1g25/flow/6_final.*`)
and the grade's constraints, checks them the same way, and holds its abstract to release 1.3's header and pins
(`make grade-handoff-selftest` shows that comparison failing on a moved pin).

| View | File |
|---|---|
| GDS | `build/handoff/hxe.gds` |
| LEF abstract | `build/handoff/hxe.lef` |
| Liberty, SS and FF | `build/handoff/hxe_ss.lib`, `build/handoff/hxe_ff.lib` |
| netlist | `build/handoff/hxe.v` |
| SPEF, SS and FF | `build/handoff/hxe_ss.spef`, `build/handoff/hxe_ff.spef` |
| SDC, func and shift, plain | `build/handoff/hxe_func.sdc`, `build/handoff/hxe_shift.sdc` |
| pin orders | `flow/pins_west.txt`, `flow/pins_east.txt` |
| slice script | `flow/slices.tcl` |

What the top level must do with them, and what the block assumes of its neighbours, is in
`doc/integration.rst`.

## Building and testing

```
make test          # what CI runs: bench, mutants and coverage, synthesis, floorplan, placement,
                   # equivalence, the early constraints check, the floorplan and scan check, the
                   # floorplan check's bad cases (make floorplan-selftest), the ECO level's lock, design
                   # and bench checks (make eco-bench), the held-net comparison's bad case, the threshold
                   # check's bad cases, and the speed grade's bench at 800 ps, placement, early check and
                   # floorplan check
make gds           # release 1.3's layout stages to build/flow/6_final.gds
make eco-gds       # the ECO on it: build/eco/flow/eco1_final.gds, after make eco-sources (the patched
                   # copies) and make eco-synth (the patched RTL's synthesis, for equivalence)
make grade-final   # the speed grade's layout in build/1g25/flow, after make grade-synth
make signoff       # the three levels to GDS with the project's own checks on each, then the whole sign-off
                   # run of hxe (release 1.3), hxe-eco1 (release 1.4) and hxe-1g25 (the speed grade), and
                   # the ECO's and the grade's clock-skew reports
make handoff       # the hand-off views in build/handoff/ (release 1.4) and build/1g25/handoff/ (the
                   # grade), read back and checked, and the scan enable's arrival at SS
make grade-causes-setup  # the grade's worst paths by cause and unit (also -place and -hold), outside CI
make pictures      # runs/place.png and runs/layout.png from the placed and final layouts
make spare-table   # doc/spare_clusters.rst, the spare clusters of the final layout
make clock-skew    # the core clock's tree and sink arrivals in the final layout, against the sign-off run in
                   # SKEW_SIGNOFF (build/signoff/hxe by default), outside CI
make port-hold     # hold of every port path in the ECO's timing session against the sign-off run in
                   # PORT_HOLD_SIGNOFF (build/signoff/hxe/timing/func by default), outside CI
make bench-size    # the bench in the simulator at NUM_CMUL = 3, outside CI
make model         # the two Murphi models (needs Debian's rumur), outside CI
make reference     # the reference model's self-check and the committed test cases
```

`.ci/run` installs what it needs and calls `make test`. Build outputs go to `build/`, a folder or a link to
one; no database, netlist or GDS is committed.

## Tools

Sign-off is the installed `signoff` command with `signoff/hxe.toml` (release 1.3's level),
`signoff/hxe_eco1.toml` (the ECO's level, `hxe-eco1`) and `signoff/hxe_1g25.toml` (the speed grade,
`hxe-1g25`). The first two include the specification's locked limits `signoff/hxe.limits.toml`, the grade
its own locked `signoff/hxe-1g25.limits.toml`; all three include the bump feed points `signoff/hxe.power.toml`
and the settings that they share, `signoff/hxe.common.toml`, and name their own constraints. Only its SIGNOFF
PASS counts as signed off. Synthesis, layout, four-state simulation and equivalence run on the tools named in
`tools/README.rst`, with their versions and the step that each runs. Verilator, Yosys, OpenROAD, OpenSTA and
KLayout are used as installed, OpenROAD also extracts the routed layout for the ECO stage, and `make model`
needs Debian's `rumur`.

The project's own scripts cover what the sign-off command does not measure: a shift through all 17 scan
chains (`make check-scan`), a four-state simulation in which no control output is unknown after reset
(`make check-reset`), the SLVT share (`make check-threshold`), and utilisation, pin sides and orders, macro
orientation, routing layers, scan chains, slice bands, the spare cells and the placed cell count (`make check`
after placement, `make check-layout` on the ECO stage's output and the final layout, `make eco-checks` on the
load-complete ECO's layout). It takes the spare cells
from the placement's record, not from their names, and holds each one to its recorded cell and place, each tie
net to its tie cell and its own cluster's spares, and each spare flop to its clock, a chain and `scan_en`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface specification, the design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `macros/` | simulation models of the five SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | test inputs written by the project (`tests/cases/`), and the reset check's harness |
| `constraints/` | the SDC of each mode, for 1.125 GHz and for the speed grade |
| `grade/` | the speed grade's make rules, settings and frame |
| `flow/` | the layout stages from floorplan to final, the power grid, scan, slices, pin orders, hand-off, pictures |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configuration, the locked limits and the feed points |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records and pictures |
