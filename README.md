# Tarragona-HXE

Tarragona-HXE (`hxe`) is the halo exchange engine of a lattice-QCD node ASIC. Full spinors come in from the
stencil engine on the west edge, are projected to half-spinors, pre-multiplied by their gauge link on the four
backward faces, and leave as 256-bit packets on eight 16-bit torus links on the east edge. Received packets
are filed in a reorder buffer and returned to the stencil engine, rebuilt to full spinors, on demand. It is one
flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with nine SRAM macros and `NUM_CMUL` = 6 complex
multipliers.

![Final layout](runs/layout.png)

The block is **signed off**: `make signoff` on a clean checkout at commit a543828 builds the layout, passes
the project's own checks and ends with SIGNOFF PASS from the whole `signoff` run (run signoff-6).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and shift, SS, routed, 5% OCV, 27 ps uncertainty | >= 0 | +23.8 ps (func), +590 ps (shift) | signoff-4, signoff-5 |
| Hold, func and shift, FF, routed, 10 ps uncertainty | >= 0 | +10.1 ps | signoff-4 |
| Pre-multiply interval (burst of backward spinors) | 18/K = 3 cycles at K = 6 (goal <= 6) | 3 | signoff-4 |
| Transmit latency, idle link | <= 17 cycles | 12 | signoff-4 |
| Receive hit latency | <= 8 cycles | 5 | signoff-4 |
| Placed cells | about 52,000 | 54,621 after placement, 63,428 with clock and hold buffers | place k6b, signoff-4 |
| Utilisation | 52% at the floorplan | 52.0% from synthesis, 57.2% placed, 60.6% final | signoff-4 |
| SLVT share of cells | <= 28% | 9.9% | signoff-4 |
| Static IR drop per rail | <= 3% | 1.02% (7.2 mV) | signoff-4 |
| Outline | 2:1, long side east-west | 236.79 x 118.26 um core | signoff-4 |
| Signal layers | M1 to M7, power on M8 and M9 | signals M2 to M7, cell pins M1 | signoff-4 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 | signoff-4 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7%, 99.5%; 30 of 30, 20 of 20 | signoff-4 |

The RTL is frozen at commit e0fc5f5 (see the plan). Run records are in `runs/`, with the table of runs in
`runs/README.rst`; the figures above come from `make signoff` on a clean checkout (runs signoff-4 to signoff-6, whose layouts are
the same).
Where a figure rests on the fake SRAM views, which have typical timing only and no real power, it is an
estimate. The placed cell count is above the planned 52,000 because hold repair adds about 8,000 buffers,
most of them on the scan inputs of neighbouring flops.

## Building and testing

```
make test        # what CI runs: bench, mutants and coverage, synthesis, floorplan, placement,
                 # equivalence, the early constraints check, the floorplan and scan check
make gds         # the layout stages to build/flow/6_final.gds
make handoff     # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in build/handoff/
make signoff     # everything to GDS, the project's own checks, then the whole sign-off run
make model       # the two Murphi models (needs Debian's rumur), outside CI
make reference   # the reference model's self-check and the committed test cases
```

`.ci/run` installs what it needs and calls `make test`. Build outputs go to `build/`; no database, netlist
or GDS is committed.

## Tools

Sign-off is the installed `signoff` command with `signoff/hxe.toml`, which includes the specification's
locked limits `signoff/hxe.limits.toml` and the bump feed points `signoff/hxe.power.toml`. Only its SIGNOFF
PASS counts as signed off. Synthesis, layout, four-state simulation and equivalence run on the tools named in
`tools/README.rst`, with their versions and the step that each runs. Verilator, Yosys, OpenROAD and KLayout
are used as installed, and `make model` needs Debian's `rumur`.

The project's own scripts cover what the sign-off command does not measure: a shift through all 17 scan
chains (`make check-scan`), a four-state simulation in which no control output is unknown after reset
(`make check-reset`), the SLVT share (`make check-threshold`), and utilisation, pin sides and orders, macro
orientation, routing layers, scan chains and slice bands (`make check`).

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
| `flow/` | the layout stages from floorplan to final, the power grid, scan, slices, pin orders |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | the sign-off configuration, the locked limits, the feed points and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records and pictures |
