Second whole sign-off run: the new power grid
=============================================

Run ``signoff-2``: the whole ``signoff run signoff/hxe.toml --record`` at commit 09d0cf9, after the grid was
rebuilt with M8 straps between the rails and M9 straps 0.96 um wide every 1.5 um, the drop fed from a 40 um
bump array (``signoff/hxe.power.toml``), the macros drawing the specification's power alone, and the crossings
listed.

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
           fail synchroniser/u_apb_regs.cfg_acknowledge: ... logic between stage 1
           (u_apb_regs.u_cfg_acknowledge_sync.meta) and u_apb_regs.u_cfg_acknowledge_sync.q takes
           u_apb_regs.u_core_reset_to_apb.rst_out_n (a clear or an enable goes under gated_by), ...
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 720 points of power.sources
   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 137 of 'Max. horizontal width of M7 : 640nm' at (110.07, 88.08) in hxe,
           (203.07, 66.82) in hxe, (206.07, 66.82) in hxe and 134 more; stock blocks have none
   SIGNOFF FAIL hxe (not signed off): 26 passed; failed: crossings, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - static drop, worst rail
     - 5.54% (38.8 mV), every M9 pin fed
     - 1.01% (7.0 mV), 720 bump points a rail
   * - power (workload, TT)
     - 71.9 mW, macros 57.2 mW
     - 32.1 mW, macros 16.6 mW
   * - setup slack, func SS
     - +44.8 ps
     - +11.7 ps
   * - hold slack, FF
     - +8.3 ps
     - +13.0 ps
   * - placed cells
     - 63,817
     - 67,263
   * - utilisation
     - 60.5%
     - 61.5%
   * - wire length
     - 498,092 um
     - 509,327 um
   * - DRC markers beyond the stock ones
     - 0
     - 137 (M7.W.2)
   * - mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20

Diagnosis and fixes
-------------------

- drc: the macro grid joined each macro's M4 supply bars to the M9 straps with stacks of up to eight cut
  columns at 0.114 um, so the M7 pad of a stack under a 0.96 um strap was about 0.9 um wide, over M7's limit
  of 0.64 um on horizontal width. The core's stacks, held to two columns, had none. The macro stacks are now
  held to five columns.
- crossings: the acknowledge synchronisers are cleared by the core's reset as seen on ``apb_clk``
  (``u_apb_regs.u_core_reset_to_apb.rst_out_n``), which the entry had named by the wrong net. The entry now
  names it under ``gated_by``.
- The setup slack fell from 44.8 to 11.7 ps because the finer M9 pitch doubles the via stacks that cross M5
  to M7; it is still met at every corner.
