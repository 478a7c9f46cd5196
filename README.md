# Tarragona-HXE

Tarragona-HXE (`hxe`) is the halo exchange engine of a lattice-QCD node ASIC. Full spinors come in from the
stencil engine on the west edge, are projected to half-spinors, pre-multiplied by their gauge link on the four
backward faces, and leave as 256-bit packets on eight 16-bit torus links on the east edge. Received packets
are filed in a reorder buffer and returned to the stencil engine, rebuilt to full spinors, on demand. It is one
flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with nine SRAM macros and `NUM_CMUL` = 6 complex
multipliers.

![Final layout, cells coloured by unit](runs/layout.png)

**Release 1.1** is commit b1396fa. From a clean checkout with an empty build folder, `make signoff` builds
the layout, passes the project's own checks and ends with SIGNOFF PASS (run signoff-9, with `--record`, at
the parent commit deddff3; b1396fa adds the figures that it recorded); `make handoff` then writes and checks
the hand-off views (run handoff-5), and the release run `signoff run signoff/hxe.toml --release` ends with
SIGNOFF PASS (run release-2). Nothing is open.

Release 1.1 recovers cells and power at the same clock, budgets, margins and outline
(`runs/cell_recovery.rst`, `runs/power.rst`): placed cells fell from 56,585 to 53,442 and power from 30.45
to 29.45 mW. The specification estimates about 52,000 placed cells; release 1.1 is 2.8% above it. The plan's
planned size is corrected to the measured count (53,540 in run tie, with the cause of each class), since
what is left is the synthesized design and the cells that its ports, clocks, scan and timing need (the
plan, section Planned size); the floorplan check compares the final layout with it.

| Target | Limit | Release 1.1 (signoff-9) | Release 1.0 (signoff-8) |
|---|---|---|---|
| Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty | >= 0 | +69.6 ps (func), +514 ps (shift) | +28.8 ps (func), +582 ps (shift) |
| Hold, func and shift, SS and FF, routed, 10 ps uncertainty | >= 0 | +5.2 ps (FF), +20.7 ps (SS) | +7.7 ps (FF), +22.3 ps (SS) |
| Pre-multiply interval, burst of backward spinors | 18/K = 3 cycles at K = 6 | 3 (6 at K = 3, bench-k3-b) | 3 (6 at K = 3) |
| Transmit latency, idle link | <= 17 cycles | 12 (14 at K = 3, bench-k3-b) | 12 (14 at K = 3) |
| Receive hit latency | <= 8 cycles | 5 | 5 |
| Placed cells | about 52,000 (plan: 53,540) | 53,442 | 56,585 |
| Cell area | none | 9,116.7 um2 | 9,243.8 um2 |
| Utilisation | 52% at the floorplan | 52.0% from synthesis, 56.8% placed, 57.9% final | 52.0% from synthesis, 57.2% placed, 57.9% final |
| SLVT share of cells | <= 28% | 17.7% | 7.2% |
| Static IR drop per rail | <= 3% | 1.01% (VSS, 7.08 mV), 0.82% (VDD) | 1.02% (VSS, 7.15 mV), 0.76% (VDD) |
| Outline | 2:1, long side east-west | 236.95 x 118.26 um core, 31,166 um2 die (goal <= 31,200) | 236.79 x 118.26 um core, 31,145 um2 die |
| Signal layers | M1 to M7, power on M8 and M9 | signals M2 to M7, cell pins M1 | the same |
| Slice bands | every datapath register in its band to the final layout | 7,249 of 7,249 | 7,249 of 7,249 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 (sign-off's draw of 65 windows) | 0 (11 draws of 65 windows, 59% of the die) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7%, 99.5%; 30 of 30, 20 of 20 | 99.7%, 99.5%; 30 of 30, 20 of 20 |
| Power, workload at TT | none | 29.45 mW, of which macros 16.57 mW (estimate) | 30.45 mW, of which macros 16.56 mW |

The release 1.0 column comes from signoff-8 at commit 1e267b5; release 1.0 builds again from that commit
(`git checkout 1e267b5`, then `make signoff` with an empty build folder). The RTL was frozen at e0fc5f5 and
changed once since, in release 1.1, for the power report (see the plan). Figures that rest on the SRAM
macros' views, which have typical timing only and power from the specification's figures, are estimates:
the slack of paths at macro pins, the power and the drop near the macros. Run records are in `runs/`, with
the table of runs in `runs/README.rst`.

## Closed and open

Closed in release 1.1:

- Placed cells, at their causes: global placement keeps none of its own repair buffers, the scan-enable
  groups are full (64 pins a buffer), hold repair pads only endpoints under the derived margin, setup repair
  on global routes runs only on a miss, and each macro has one tie cell a constant value. 56,585 cells
  (signoff-8, 1e267b5) to 53,442 (signoff-9, deddff3); causes counted in runs cells-count and cells-removal
  (`runs/cell_classes.rst`), fixes judged in runs gpl0 to tie (`runs/cell_recovery.rst`).
- Power: the deframers take a link word only with `rx_valid`, and each event counter is clocked only on its
  event (commits 56cc7e7 and deddff3). 30.45 mW (signoff-8) to 29.45 mW (signoff-9), split by part and unit
  in `runs/power.rst`.
- The ECO repairs hold on OpenROAD's extraction, the one that sign-off runs (102c90a): hold at FF read
  +2.8 ps at sign-off with the router's own extraction (run cand1) and +5.2 ps with OpenROAD's (signoff-9).
- The slice record clips its bands to the core (9039858).
- The scan enable's change is timed on the final layout (`make scan-enable-arrival`), the reset ports'
  bounds are in the integration notes, and the hand-off check compares the models' clock pins and the scan
  ports in shift mode (04c6c24; runs handoff-4 and handoff-5, `runs/handoff.rst`, `runs/release_1_1.rst`):
  the scan enable arrives within 976.7 ps at SS, the clock pins agree within 2.95 ps.

Open: none. Other limits of this release:

- The DRC deck samples windows: release 1.1's run drew 65 of 325 (signoff-9), and release 1.0's eleven
  draws covered 59% of the die (drc-1 to drc-10 and signoff-7, 5528f7c).
- Setup repair on the global routes, where it runs, moves cells of paths that already meet to SLVT: in
  signoff-9's layout (deddff3) a 5.3 ps miss there took the SLVT share from 9.1% to 17.7% (within the 28%
  cap) and the final setup slack to +69.6 ps, at some 0.3 mW (`runs/power.rst`). Repair of the failing paths alone is left for a later release, as are
  smaller clock buffers (up to 0.74 mW by estimate).
- The bump array (40 um chessboard, 16 um pads) is an assumption of the drop check, stated in the
  integration notes.
- The Liberty models time the reset inputs as ordinary inputs; the top level must keep each reset port's
  bound from the integration notes. There is no Liberty model of the shift mode.
- A load restart accepted in the same cycle as a load beat loses the beat; the specification requires the
  load source to be idle at a restart.
- The Murphi models run at reduced sizes, as written in their comments.

## Hand-off

`make handoff` writes the views into `build/handoff/` from the final layout and reads them back as a top-level
flow would: the LEF against the pin orders, the GDS against the LEF, and each Liberty arc against the block's
own timing (`scripts/check_handoff.py`). `make handoff-selftest` shows the check failing on bad views.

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
                   # equivalence, the early constraints check, the floorplan and scan check
make gds           # the layout stages to build/flow/6_final.gds
make signoff       # everything to GDS, the project's own checks, then the whole sign-off run
make handoff       # the hand-off views in build/handoff/, read back and checked, and the scan
                   # enable's arrival at SS (make scan-enable-arrival)
make pictures      # runs/place.png and runs/layout.png from the placed and final layouts
make bench-size    # the bench in the simulator at NUM_CMUL = 3, outside CI
make model         # the two Murphi models (needs Debian's rumur), outside CI
make reference     # the reference model's self-check and the committed test cases
```

`.ci/run` installs what it needs and calls `make test`. Build outputs go to `build/`, a folder or a link to
one; no database, netlist or GDS is committed.

## Tools

Sign-off is the installed `signoff` command with `signoff/hxe.toml`, which includes the specification's
locked limits `signoff/hxe.limits.toml` and the bump feed points `signoff/hxe.power.toml`. Only its SIGNOFF
PASS counts as signed off. Synthesis, layout, four-state simulation and equivalence run on the tools named in
`tools/README.rst`, with their versions and the step that each runs. Verilator, Yosys, OpenROAD, OpenSTA and
KLayout are used as installed, OpenROAD also extracts the routed layout for the ECO stage, and `make model`
needs Debian's `rumur`.

The project's own scripts cover what the sign-off command does not measure: a shift through all 17 scan
chains (`make check-scan`), a four-state simulation in which no control output is unknown after reset
(`make check-reset`), the SLVT share (`make check-threshold`), and utilisation, pin sides and orders, macro
orientation, routing layers, scan chains, slice bands and the placed cell count (`make check` after
placement, `make check-layout` on the ECO stage's output and the final layout).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface specification, the design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `macros/` | simulation models of the five SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | test inputs written by the project (`tests/cases/`), and the reset check's harness |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout stages from floorplan to final, the power grid, scan, slices, pin orders, hand-off, pictures |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configuration, the locked limits and the feed points |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records and pictures |
