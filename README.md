# Tarragona-HXE

Tarragona-HXE (`hxe`) is the halo exchange engine of a lattice-QCD node ASIC. Full spinors come in from the
stencil engine on the west edge, are projected to half-spinors, pre-multiplied by their gauge link on the four
backward faces, and leave as 256-bit packets on eight 16-bit torus links on the east edge. Received packets
are filed in a reorder buffer and returned to the stencil engine, rebuilt to full spinors, on demand. It is one
flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with nine SRAM macros and `NUM_CMUL` = 6 complex
multipliers.

Release 1.8 puts every datapath register between the west and east ports in a slice band: the input queue,
the projection's half-spinor, scale and header, the prefetched link words and the rebuilt spinor join the
operands, products, sums and packet registers, 9,653 registers in 235 banks. Every level is laid out again,
with the RTL, bench and constraints of release 1.7. `hxe` is release 1.3's function, and `hxe-eco1` (release
1.4's function) adds the load-complete flag, STATUS[3], to that layout as an ECO in the metal layers alone.
`hxe-1g25` is a speed grade at 1.25 GHz in release 1.3's die and on its pins, `hxe-square` is release 1.4's
function in a square die for the node ASIC's second floorplan, and `hxe-lp` is release 1.4's function in
release 1.3's frame with clock gates for power. Release 1.8 is commit aa6a293, on which the clean release run
was made (`runs/release_1_8.rst`). `make signoff` gave SIGNOFF PASS at `hxe`, `hxe-eco1`, `hxe-1g25` and `hxe-square`, and SIGNOFF OPEN at `hxe-lp`, whose power goal is still missed (27.494 mW against at most 27.3 mW) and stands on its pending list (`signoff/pending`). The commits after aa6a293 add run records, documents and the pending rows' reasons, and change no RTL, constraint or layout script; db6713c drops two settings of the grade and the derivative that repeated the flow's own, and both layouts rebuild byte for byte.

An earlier release is rebuilt from its commit, checked out with an empty build folder, by `make signoff`:
release 1.7 from 3e61f62, release 1.6 from c51bc14, release 1.5 from 384d5b2, release 1.4 from 4761a44,
release 1.3 from eca76fa, release 1.2 from 6a889ad, release 1.1 from b1396fa and release 1.0 from 1e267b5.
What each release changed, with its figures and runs, is in `doc/release_notes.rst`.

![Final layout of hxe-eco1, release 1.8, cells coloured by unit](runs/layout.png)

The figures are those of the clean release run signoff-18 at aa6a293 and of the project's checks in it; the
skew is the project's report in the same run.

| Target | Limit | hxe-eco1 (signoff-18 at aa6a293) | hxe-1g25, 800 ps (signoff-18 at aa6a293) | hxe-square (signoff-18 at aa6a293) | hxe-lp, not signed off (signoff-18 at aa6a293) |
|---|---|---|---|---|---|
| Core clock | 1.125 GHz, 1.25 GHz in hxe-1g25 | 888.889 ps | 800 ps | 888.889 ps | 888.889 ps |
| Clock skew at SS, project's report | aim 40 ps in hxe-1g25 and hxe-square | 27.1 ps | 24.7 ps | 26.8 ps | 61.3 ps |
| Port registers from the mean clock arrival, SS | within 5% of the period | 13.8 ps | 9.2 ps | 9.9 ps | 25.8 ps |
| Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty | >= 0 | +45.2 ps (func), +513 ps (shift) | +22.0 ps (func), +477 ps (shift) | +46.1 ps (func), +560 ps (shift) | +31.0 ps (func), +542 ps (shift) |
| Hold, func and shift, SS and FF, routed, 10 ps uncertainty | >= 0 | +9.1 ps (FF), +24.3 ps (SS) | +7.3 ps (FF), +17.5 ps (SS) | +9.6 ps (FF), +24.1 ps (SS) | +16.2 ps (FF), +34.7 ps (SS) |
| Pre-multiply interval, burst of backward spinors | 18/K = 3 cycles at K = 6 | 3 | 3 | 3 | 3 |
| Transmit latency, idle link | <= 17 cycles | 12 | 12 (9.6 ns) | 12 | 12 |
| Receive hit latency | <= 8 cycles | 5 | 5 (4.0 ns) | 5 | 5 |
| Placed cells | about 52,000 (plan: 53,540 without spares) | 54,484, the same cells in the same places as `hxe`, of which 304 spare cells (54,180 without, +1.2%), 6 spares taken | 54,815, of which 240 spare cells (54,575 without, +1.9%) | 54,246, of which 336 spare cells (53,910 without, +0.7%) | 55,949, of which 272 spare cells (55,677 without, +4.0%, open), 257 clock gates |
| Cell area | none | 9,165.2 um2, of which spares 39.3 um2 | 9,193.6 um2, of which spares 31.1 um2 | 9,162.9 um2, of which spares 43.5 um2 | 9,209.4 um2, of which spares 35.2 um2 |
| Utilisation | 52% at the floorplan | 57.6% final | 52.1% from synthesis in release 1.3's core, 57.7% final | 51.9% from synthesis in the fixed square core, 57.6% final | 57.8% final |
| SLVT share of cells | <= 28% | 5.5% | 14.0% | 7.4% | 9.2% |
| Static IR drop per rail | <= 3% | 1.01% (VSS, 7.06 mV), 0.82% (VDD) | 1.11% (VSS, 7.80 mV), 0.92% (VDD) | 0.94% (VSS, 6.57 mV), 0.90% (VDD), 5 x 5 bumps of its own | 0.99% (VSS, 6.93 mV), 0.81% (VDD) |
| Outline | 2:1, long side east-west (1:1 square in hxe-square) | release 1.3's (236.95 x 118.26 um core, 31,166 um2 die) | release 1.3's die, core and pins (frozen outline, pins and pin order) | 1:1 square, core 167.4 x 167.4 um, die 176.04 x 176.04 um = 30,990 um2 | release 1.3's die, core and pins (frozen outline, pins and pin order) |
| Signal layers | M1 to M7, power on M8 and M9 | `hxe`'s, M8 and M9 frozen | release 1.3's | signals M2 to M7, cell pins M1 | release 1.3's |
| Slice bands | every datapath register between the ports in its band to the final layout | 9,653 of 9,653 | 9,653 of 9,653 | 9,653 of 9,653 | 9,653 of 9,653 |
| Spare cells, worst control tile to a spare flop | project's bound | 19 clusters, 33.6 um (35 um) | 15 clusters, 39.6 um (45 um) | 21 clusters, 33.9 um (35 um) | 17 clusters, 35.6 um (36 um) |
| DRC, LVS, routing | no marker beyond a stock block's | 0 in sign-off's draw and eight further draws on the working build of the same layout (eco1-drc-30, -19, -120, -27, -116, -1, -2 and -3), which hold 19 of the 20 squares of the changed wires, LVS and routing pass | 0 in sign-off's draw, LVS and routing pass | 0 in sign-off's draw, LVS and routing pass | 0 in sign-off's draw, LVS and routing pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 99.7%; 30 of 30, 20 of 20 | 100%, 99.7%; 30 of 30, 20 of 20 | 100%, 99.7%; 30 of 30, 20 of 20 | 100%, 99.7%; 100% of mutants and of control mutants |
| Power, workload at TT | none | 29.22 mW, of which clock buffers 3.20 mW | 32.30 mW, of which clock buffers 3.35 mW | 28.94 mW, of which clock buffers 3.06 mW | 27.49 mW against a goal of 27.3 mW (missed), of which clock buffers 2.22 mW |
| ECO: cells added, removed, resized, moved, nets rerouted | 0; no more than the nets the ECO changed | 0, 0, 0, 0; 14 of 14 | not an ECO | not an ECO | not an ECO |

`hxe` itself, on which the ECO is made, passed with +48.0 ps of setup and +9.1 ps of hold at FF, 29.21 mW and
the same cells. Figures that rest on the SRAM macros' views, which have typical timing only and power from the
specification's figures, are estimates: the slack of paths at macro pins, the power and the drop near the
macros. Run records are in `runs/`, with the table of runs in `runs/README.rst`.

## Closed and open

Release 1.8, commit aa6a293: from a clean checkout with an empty build folder and an empty HOME, `make signoff`
gave SIGNOFF PASS at `hxe` (28 passed), `hxe-eco1`, `hxe-1g25` and `hxe-square` (29 each) and SIGNOFF OPEN at `hxe-lp` (28 passed, the power goal open) with the project's checks passing on all five levels and the power level's placed-cell
count open (signoff-18). `make handoff` passed on the four levels' views (handoff-12). Closed in release 1.8:

- Every datapath register between the ports in a slice band to the final layout, on every level: the banks
  are chosen by the patterns of `SLICE_BANKS` in `flow/settings.tcl`, which the placement and the floorplan
  check both read. The check failed on release 1.7's layouts with 7,249 of 9,641 registers in bands (slices-1)
  and passes on release 1.8's with 9,653 of 9,653 (`runs/slice_bands.rst`).
- Spare cells around the wider bands: control tiles count the control units' own registers, and release 1.3's
  bands leave 16 rows free at the north edge for the APB and load tiles, so that its bound is 35 um again
  (worst 33.6 um), as is the derivative's (33.9 um), which had been 45 um.
- Release 1.3's layout takes release 1.3's frame, so that every level in its place keeps its die, pins and pin
  order, the 34 scan ports included (`make grade-frame-check`, the frozen goals, handoff-12), and keeps the
  tree builder's BUFx12f: the sizing pass had put the load stream's port registers 68 ps after the mean clock
  arrival (signoff-17), and was the cause of release 1.3's 76.3 ps of skew.
- The ECO made again on the new layout by the same script, six spares of clusters 11 and 12, 14 nets
  (signoff-18: cells added, removed, resized and moved 0, nets rerouted 14 of 14).
- The interface specification's 21 corrections on resets, credits, latency, registers, sweeps and the link store.

Open in release 1.8:

- `hxe-lp` is not signed off. Its power is 27.494 mW against at most 27.3 mW (signoff-18), and its sized tree has
  61.3 ps of skew at SS, against 27.1 ps in the ECO level's balanced tree.
- The level's placed-cell count, 55,677 without spares, is 4.0% above the plan's 53,540 against the floorplan
  check's 2% (2,258 hold cells against 1,692, and the gates' logic), and stands open as `placed-cells-lp` in
  `signoff/pending`.
- The spare clusters fall short of the budget of about 1%: 304 cells in `hxe`'s layout (0.56%), 240 to 336 in
  the others. The grade keeps a bound of 45 um (worst 39.6 um) and the power level one of 36 um (35.6 um).
- The grade's placed cells, 54,575 without spares, are 1.9% above the plan, near the check's 2%.
- Further DRC draws: the draws of the ECO's changed wires hold 19 of their 20 squares; square 13,12, which holds one
  rerouted net (`_014294_`), is drawn by no run (`scripts/drc_coverage.py`: DRC COVERAGE FAIL). The further draws of release 1.7's grade, derivative and power level
  were not repeated on the new layouts, which have sign-off's own draw alone.
- The release runs (`signoff run ... --release`) were not made at release 1.8.
- The older open items stand as listed in the release notes with their runs.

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
