# Tarragona-HXE

Tarragona-HXE (`hxe`) is the halo exchange engine of a lattice-QCD node ASIC. Full spinors come in from the
stencil engine on the west edge, are projected to half-spinors, pre-multiplied by their gauge link on the four
backward faces, and leave as 256-bit packets on eight 16-bit torus links on the east edge. Received packets
are filed in a reorder buffer and returned to the stencil engine, rebuilt to full spinors, on demand. It is one
flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with nine SRAM macros and `NUM_CMUL` = 6 complex
multipliers.

![Final layout](runs/layout.png)

The block is **not signed off**. The whole `signoff` run on the routed layout passes every check but the
ones listed as open below; `signoff/pending` holds each with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, routed, 5% OCV, 27 ps uncertainty | >= 0 | +44.8 ps | signoff-1 |
| Hold, func and shift, FF, routed, 10 ps uncertainty | >= 0 | +8.3 ps | signoff-1 |
| Pre-multiply interval (burst) | 18/K = 3 cycles at K = 6 (goal <= 6) | 3 | signoff-1 |
| Transmit latency, idle link | <= 17 cycles | 12 | signoff-1 |
| Receive hit latency | <= 8 cycles | 5 | signoff-1 |
| Placed cells | about 52,000 | 54,621 after placement, 63,817 with clock and hold buffers | place k6b, signoff-1 |
| Utilisation | 52% at the floorplan | 52.0% from synthesis, 60.5% final | signoff-1 |
| SLVT share of cells | <= 28% | 10.3% | route of signoff-2's layout |
| Static IR drop per rail | <= 3% | see signoff-2 | signoff-2 |
| Signal layers | M1 to M7, power on M8 and M9 | signals M2 to M7, cell pins M1 | signoff-1 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 violations | signoff-1 |

Run records are in `runs/`, with the table of runs in `runs/README.rst`. Closed: the specification and its
review, the reference model, the two protocol models, the RTL, the testbench (coverage 99.7% of lines and
99.2% of branches, 28 of 30 and 19 of 20 mutants caught), synthesis, floorplan, slice placement, scan,
clock trees, routing, GDS, equivalence, timing at every corner in both modes, DRC and LVS.

## Building and testing

```
make test        # what CI runs: bench, mutants and coverage, synthesis, floorplan, placement,
                 # equivalence, the early constraints check, the floorplan and scan check
make gds         # the layout stages to build/flow/6_final.gds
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
