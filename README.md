# Tarragona-HXE

Tarragona-HXE (`hxe`) is the halo exchange engine of a lattice-QCD node ASIC. Full spinors come in from the
stencil engine on the west edge, are projected to half-spinors, pre-multiplied by their gauge link on the four
backward faces, and leave as 256-bit packets on eight 16-bit torus links on the east edge. Received packets
are filed in a reorder buffer and returned to the stencil engine, rebuilt to full spinors, on demand. It is one
flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with nine SRAM macros and `NUM_CMUL` = 6 complex
multipliers.

![Final layout, cells coloured by unit](runs/layout.png)

**Release 1.0** is commit 1e267b5. `make signoff` on a clean checkout of it, with an empty build
folder, builds the layout, passes the project's own checks and ends with SIGNOFF PASS (run signoff-8);
`make handoff` then writes and checks the hand-off views (run handoff-3), and the release run
`signoff run signoff/hxe.toml --release` ends with SIGNOFF PASS (run release-1). One item stays open:
the placed cell count is 8.8% above the specification's estimate (below).

The figures below come from the runs named in the last column: signoff-8 and release-1 at commit 1e267b5,
whose layout is that of signoff-7 (commit 5528f7c), bench-k3 at 17ab13d and drc-1 to drc-10 on that layout. The
flow at later commits rebuilds the same final DEF.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty | >= 0 | +28.8 ps (func), +582 ps (shift) | signoff-8 |
| Hold, func and shift, SS and FF, routed, 10 ps uncertainty | >= 0 | +7.7 ps (FF), +22.3 ps (SS) | signoff-8 |
| Pre-multiply interval, burst of backward spinors | 18/K = 3 cycles at K = 6 | 3 (6 at K = 3) | signoff-8, bench-k3 |
| Transmit latency, idle link | <= 17 cycles | 12 (14 at K = 3) | signoff-8, bench-k3 |
| Receive hit latency | <= 8 cycles | 5 | signoff-8 |
| Placed cells | about 52,000 | 56,585 (open: `placed-cells`) | signoff-8 |
| Utilisation | 52% at the floorplan | 52.0% from synthesis, 57.2% placed, 57.9% final | signoff-8 |
| SLVT share of cells | <= 28% | 7.2% | signoff-8 |
| Static IR drop per rail | <= 3% | 1.02% (VSS, 7.15 mV), 0.76% (VDD) | signoff-8 |
| Outline | 2:1, long side east-west | 236.79 x 118.26 um core, 31,145 um2 die (goal <= 31,200) | signoff-8 |
| Signal layers | M1 to M7, power on M8 and M9 | signals M2 to M7, cell pins M1 | signoff-8 |
| Slice bands | every datapath register in its band to the final layout | 7,249 of 7,249 | signoff-8 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 (DRC on 11 draws of 65 windows, 59% of the die) | signoff-7, drc-1 to drc-10 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7%, 99.5%; 30 of 30, 20 of 20 | signoff-8 |
| Power, workload at TT | none | 30.45 mW, of which macros 16.56 mW (estimate) | signoff-8 |

The RTL is frozen at commit e0fc5f5 (see the plan). Figures that rest on the SRAM macros' views, which have
typical timing only and power from the specification's figures, are estimates: the slack of paths at macro
pins, the power and the drop near the macros. Run records are in `runs/`, with the table of runs in
`runs/README.rst`.

## Closed and open

Closed in release 1.0:

- Hold buffers: chains are stitched again along the clock tree, and hold is repaired to a margin derived
  from the top level's needs with the kit's delay cells. Hold buffers fell from 9,928 to 3,113 and placed
  cells from 63,428 to 56,585, signoff-6 against signoff-7 (`runs/hold_buffers.rst`).
- Slice bands are checked on the ECO stage's output and the final layout (`make check-layout`).
- The worst setup and hold paths of the signed-off layout are in `runs/signoff_7.rst`.
- The DRC deck ran on further draws of windows (`runs/drc_windows.rst`).
- The bench takes its throughput bound from `NUM_CMUL` and runs at K = 3 (`make bench-size`), and measures
  the spacing of packets into the staging memories (`runs/bench_size.rst`).
- The hand-off views are written as the top level reads them and checked there (`runs/handoff.rst`).

Open, in `signoff/pending`:

| Row | Figure | Cause |
|---|---|---|
| `placed-cells` | 56,585 placed cells, 8.8% above the estimate of 52,000 (signoff-7, signoff-8) | synthesis gives 48,459 cells; placement adds 930 port buffers, 1,004 scan-enable buffers and 3,125 buffers of setup repair (53,803); the clock trees add 418 and hold repair 3,113. Two further attempts (fuller scan-enable groups, delay cells at the inputs) saved at most 445 cells and cost about 9% more power in the logic, so the first was kept |

Other limits of this release:

- The DRC deck samples windows; eleven draws covered 59% of the die, and further seeds add few new windows.
- The slice record lists bands of 140 banks that reach past the core's east edge; clipped to the core they
  are the same bands, but the record should clip them.
- The bump array (40 um chessboard, 16 um pads) is an assumption of the drop check, stated in the
  integration notes.
- The Liberty models time the reset inputs as ordinary inputs; the top level must keep the block's bound.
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
make handoff       # the hand-off views in build/handoff/, read back and checked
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
KLayout are used as installed, and `make model` needs Debian's `rumur`.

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
| `signoff/` | the sign-off configuration, the locked limits, the feed points and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records and pictures |
