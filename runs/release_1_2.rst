Release 1.2
===========

Release 1.2 is commit 6a889ad, the base layout for tape-out: release 1.1's RTL and bench, locked, with spare
cells for metal-only fixes and release 1.1's open layout findings fixed (``tapeout_base.rst``). From a clean
checkout, with an empty build folder and an empty HOME, we ran the three steps of a release one after the
other (runs ``signoff-10``, ``handoff-6`` and ``release-3``). ``make signoff`` ran with ``--record`` at
a0e954b; the commits from there to 6a889ad change run records, pictures, documents and ``flow/picture.py``,
which feeds no stage, and 6a889ad adds the ``runs/signoff.csv`` that the run wrote. The checkout was then
moved to 6a889ad for the other two steps, and make rebuilt nothing.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6 FLOW_THREADS=8   # 1,777 s
   make handoff                                                          # 332 s
   signoff run signoff/hxe.toml --release -j 6                           # 1,452 s, its own output folder

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``make signoff``: floorplan check after placement, of the ECO output and of the final layout
     - FLOORPLAN CHECK PASS, three times; 54,157 placed cells without the 416 spares, 1.2% over the plan's
       53,540; 26 spare clusters as recorded, worst control tile 33.7 um from a spare flop
   * - ``make signoff``: the spare cluster table of the integration notes
     - the final layout's table equals ``doc/spare_clusters.rst``
   * - ``make signoff``: equivalence of the final netlist
     - EQUIVALENT, exit 0
   * - ``make signoff``: scan shift, reset check, SLVT share
     - SCAN SHIFT PASS: 17 chains, 12,516 scan flops in the netlist and on the chains; RESET CHECK PASS
       (RTL and netlist); SLVT 5.6% (3,071 of 54,573)
   * - ``make signoff``: the whole sign-off run
     - SIGNOFF PASS hxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``make handoff``
     - scan enable within 785.9 ps, one shift cycle; HANDOFF CHECK PASS
   * - ``signoff run --release``
     - SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (release)

The release run compared the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed
   figures: bench_cycles=4060 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12
   bench_rx_hit_latency_cycles=5 synth_cells=48821 die_area_um2=31166 core_area_um2=28022
   cell_area_um2=9116.8 wire_length_um=5.1965e+05 power_mw=28.523 period_ns=0.88889
   setup_slack_ns=0.036841 hold_slack_ns=0.008157 ...

Figures of signoff-10, with release 1.1's (signoff-9) beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - placed cells (spare cells)
     - 54,573 (416)
     - 53,442 (0)
   * - cell area (um2)
     - 9,116.8
     - 9,116.7
   * - power at the workload, TT (mW)
     - 28.52 (macros 16.57, clock tree 2.96)
     - 29.45 (macros 16.57, clock tree 3.65)
   * - setup, func SS / shift SS (ps)
     - +36.8 / +495
     - +69.6 / +514
   * - hold, FF / SS (ps)
     - +8.2 / +20.7
     - +5.2 / +20.7
   * - IR drop, VSS / VDD
     - 1.00% / 0.81%
     - 1.01% / 0.82%
   * - clock slew at typical, skew, port registers from the mean arrival (ps)
     - 43.1, 76.3, 36.3
     - 37.3, 25.9, 13.4
   * - die (um2)
     - 31,165.6
     - 31,165.6
   * - SLVT share
     - 5.6%
     - 17.7%
   * - routed wire length (um)
     - 519,654
     - 514,097
   * - coverage, lines / branches
     - 99.7% / 99.5%
     - 99.7% / 99.5%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The worst paths of signoff-10, from sign-off's timing reports:

.. code-block:: text

   func SS setup  +0.0368 ns  u_premul.g_cmul[3].u_cmul.opnd_half_im[9] -> u_cmul.prod_im_save[18]
   func FF hold   +0.0082 ns  rx_valid[6] (input port) -> u_rx_deframe.g_link[6].u_capture_gate.u_icg
   func SS hold   +0.0207 ns  ld_data[61] (input port) -> u_link_load.g_beat[3].g_full.beat_data[61]
   ir drop/VSS 1.0017 % (at most 3), 7.01 mV at u_tx_frame.g_staging[1].u_staging.u_macro (170.486, 108.48)
   ir drop/VDD 0.80914 % (at most 3), 5.66 mV at u_tx_frame.g_staging[0].u_staging.u_macro (203.656, 108.48)
   drc: the deck ran on 65 of the die's 325 windows; 0 markers beyond a stock block's
   clocks: 16 of 16 items passed (clock slew 43.08 ps at typical)

The hand-off views were checked as in ``handoff.rst``: 7,472 arcs of the Liberty models within 1.60 ps of the
router's timing of the block, the clock pins within 2.47 ps, the scan ports in shift within 0.73 ps. Against
OpenSTA's timing of the block the models are at most 1.31 ps optimistic and up to 15.9 ps pessimistic, on 50
arcs of ``sp_in`` and ``apb_paddr`` where the two timers differ on a cell's delay. The pulse widths of the
models' clock pins ask up to 23.9 ps more than the block's checks, which remove reconvergence pessimism.

The RTL is release 1.1's, so the bench at K = 3 (run ``bench-k3-b``) was not run again.

Release 1.1 builds again from its commit: ``make gds`` on a clean checkout of b1396fa with an empty build
folder and an empty HOME (run ``rebuild-1.1b``) wrote signoff-9's final DEF byte for byte (sha256
``46597fd1...``). The clean build of release 1.2 wrote the same final DEF as run ``base2`` (sha256
``afa3aaa9...``), so the partial sign-off of ``base2`` and the DRC runs of ``drc_coverage.rst``, made on that
build, are release 1.2's.

Not run in the release: ``make model``, and the bench test of a load restart listed in the README.
