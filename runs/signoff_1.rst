First whole sign-off run
========================

Run ``signoff-1``: the whole ``signoff run signoff/hxe.toml`` at commit 82d5fd8 (NUM_CMUL = 6), on the
first routed layout, with 4 cores in 22 minutes. The layout went from placement to GDS with the stock
stages of the flow as committed then: clock trees with the SRAM clock pins hung on the register tree, repair
at both corners with a hold margin of 15 ps, routing on M2 to M7, no ECO needed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 89 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to
           u_apb_reset_sync.meta (apb_clk), core_rst_n (asynchronous) to u_core_reset_sync.meta (core_clk), ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.5384 % (at most 3), 38.8 mV at u_tx_frame.g_staging[3].u_staging.u_macro (170.594, 80.64)
           fail drop/VSS: 3.0336 % (at most 3), 21.2 mV at u_tx_frame.g_staging[3].u_staging.u_macro (170.594, 80.64)
           note: static, with ideal supplies: VDD over its 35 pin shapes on M9; VSS over its 35 pin shapes on M9
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hxe: run once with --record, and commit it
   SIGNOFF FAIL hxe (not signed off): 26 passed; failed: crossings, ir, record

Every other check passed, among them slack in both modes at SS, TT and FF, drc (0 markers beyond the
stock ones), lvs, routing (0 router violations), gatesim, equiv, rtl, mutants (28 of 30, 19 of 20 in
control logic) and coverage (99.7% of lines, 99.2% of branches).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +44.8 ps
   * - hold slack, func FF
     - +8.3 ps
   * - clock skew, latency (SS)
     - 24.5 ps, 226.6 ps
   * - placed cells, cell area
     - 63,817, 9,887 um2
   * - utilisation
     - 60.5%
   * - wire length
     - 498,092 um
   * - power (workload, TT)
     - 71.9 mW, of which macros 57.2 mW

Diagnosis and fixes
-------------------

- crossings: the configuration had no ``[[crossing]]`` entries yet. The drafts named every crossing that
  the register block was built with: the two reset synchronisers, the reset of each domain seen by the other,
  three request and three acknowledge toggles, and the held data that they qualify. They are now listed with
  their schemes and reasons.
- ir: the grid of that run had M8 only as a ring and M9 straps 1.6 um wide every 7.2 um, and the drop was
  judged with every M9 pin shape fed. The worst place was the staging register files, whose power in
  sign-off was the specification's 1.5 mW plus the 6 mW that the kit's fake view states. The grid was redone
  with M8 straps between the rails and M9 straps every 1.5 um, the feed points became those of a bump array
  (``signoff/hxe.power.toml``), and the macros' timing views for sign-off lost their own power, so that each
  macro draws the specification's figure.
- record: ``runs/signoff.csv`` is written by a run with ``--record``.
