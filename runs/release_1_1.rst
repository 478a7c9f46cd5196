Release 1.1
===========

Release 1.1 is commit b1396fa. It recovers cells and power at the clock, port budgets, uncertainty, OCV,
hold margins, outline and starting utilisation of release 1.0 (``cell_recovery.rst``, ``power.rst``). From a
clean checkout, with an empty build folder and an empty HOME, we ran the three steps of a release one after
the other (runs ``signoff-9``, ``handoff-5`` and ``release-2``). ``make signoff`` ran with ``--record`` at
the parent commit deddff3, and b1396fa adds only the ``runs/signoff.csv`` that it wrote; the checkout was
then moved to b1396fa for the other two steps.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6   # 1,324 s
   make handoff                                          # 262 s
   signoff run signoff/hxe.toml --release -j 6           # 1,045 s, its own output folder

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``make signoff``: floorplan check after placement, of the ECO output and of the final layout
     - FLOORPLAN CHECK PASS, three times; 53,442 placed cells, 0.2% under the plan's 53,540
   * - ``make signoff``: equivalence of the final netlist
     - exit 0
   * - ``make signoff``: scan shift, reset check, SLVT share
     - SCAN SHIFT PASS: 17 chains; RESET CHECK PASS (RTL and netlist); SLVT 17.7%
   * - ``make signoff``: the whole sign-off run
     - SIGNOFF PASS hxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``make handoff``
     - scan enable within 976.7 ps, one shift cycle; HANDOFF CHECK PASS
   * - ``signoff run --release``
     - SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (release)

The record check had nothing to compare in signoff-9, since that run wrote ``runs/signoff.csv``; the
release run compared with it:

.. code-block:: text

   PASS  record       19 of 19 items passed
   figures: bench_cycles=4060 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12
   bench_rx_hit_latency_cycles=5 synth_cells=48821 die_area_um2=31166 core_area_um2=28022
   cell_area_um2=9116.7 wire_length_um=5.141e+05 power_mw=29.451 period_ns=0.88889
   setup_slack_ns=0.069646 hold_slack_ns=0.005193 ...

Two clean runs before it failed, and each fix went into the commits above:

- signoff-9a (4a1058b) stopped before the sign-off run, at the check that the feed points in
  ``signoff/hxe.power.toml`` are the final layout's: the core had grown 0.16 um with the new synthesis.
  ``make power-sources`` wrote them again (413f641).
- signoff-9b (413f641) ended in SIGNOFF FAIL on the ``rtl`` check alone. With a clock gate for each packet
  count, the arrays ``tx_packets`` and ``rx_packets`` became a memory with sixteen write clocks, which
  sign-off's reading of the RTL could not map to flops (a cell in no Liberty file). Each count became a
  register of its own (deddff3); the bench, coverage and mutant checks passed again, the last with 30 of 30
  and 20 of 20.

Figures of signoff-9, with release 1.0's (signoff-8) beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - placed cells
     - 53,442
     - 56,585
   * - cell area (um2)
     - 9,116.7
     - 9,243.8
   * - power at the workload, TT (mW)
     - 29.45 (macros 16.57)
     - 30.45 (macros 16.56)
   * - setup, func SS / shift SS (ps)
     - +69.6 / +514
     - +28.8 / +582
   * - hold, FF / SS (ps)
     - +5.2 / +20.7
     - +7.7 / +22.3
   * - IR drop, VSS / VDD
     - 1.01% / 0.82%
     - 1.02% / 0.76%
   * - die (um2)
     - 31,165.6
     - 31,145.1
   * - SLVT share
     - 17.7%
     - 7.2%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The worst paths of signoff-9, from sign-off's timing reports:

.. code-block:: text

   func SS setup  +0.0696 ns  u_premul.g_cmul[3].u_cmul.opnd_half_im[9] -> u_cmul.prod_re_save[17]
   func FF hold   +0.0052 ns  dem_site[4] (input port) -> u_reorder.demand_in[5]
   ir drop/VSS 1.0117 % (at most 3), 7.08 mV at u_tx_frame.g_staging[1].u_staging.u_macro
   drc: the deck ran on 65 of the die's 325 windows; 0 markers beyond a stock block's

The hand-off views were checked as in ``handoff.rst``: 7,472 arcs of the Liberty models within 1.03 ps of the
router's timing of the block, the clock pins within 2.95 ps, the scan ports in shift within 0.82 ps, and the
hand-off SDC within 1.3 ps of the project's own constraints. Against OpenSTA's timing of the block the models
are at most 0.70 ps optimistic and up to 13.5 ps pessimistic, on 38 arcs of ``sp_in`` and ``apb_paddr``
where the two timers differ on a cell's delay. OpenSTA read hold at FF 4.47 ps on the project's constraints,
0.7 ps under sign-off's 5.2 ps.

The bench ran at K = 3 on the released RTL (``make bench-size``, run ``bench-k3-b``): 12 of 12 runs pass,
interval 6 cycles, transmit latency 14 cycles, hit latency 5 cycles.

Release 1.0 builds again from its commit: ``make gds`` on a clean checkout of 1e267b5 with an empty build
folder (run ``rebuild-1.0``) wrote the final DEF of signoff-7 byte for byte (sha256 ``2f1ea053...``).

After the release, ``flow/extract.tcl`` took the via resistances from the platform's file instead of a copy
in the settings (b61e7fd). ``make final`` on a clean checkout of it (run ``rebuild-1.1``) wrote release 1.1's
placed, routed, ECO and final DEF byte for byte, and the ECO's SPEF the same but for its date line.

Not run in the release: the DRC deck on windows other than its own draw of 65, and ``make model``.
