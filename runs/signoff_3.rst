Third whole sign-off run: one rule left
=======================================

Run ``signoff-3``: the whole ``signoff run signoff/hxe.toml --record`` at commit 9f5a3eb
(RTL frozen at e0fc5f5, macro supply stacks of five cut columns, crossings listed), with 4 cores in 31
minutes while CI ran beside it.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M5.W.3: 345 of 'M5 horizontal width may not be an even integer multiple of its minimum
           width' at (164.07, 38.56) in hxe, (164.07, 38.62) in hxe, (161.07, 38.56) in hxe and 342 more;
           stock blocks have none
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
   SIGNOFF FAIL hxe (not signed off): 27 passed; failed: drc

Every other check passed: crossings (11 of 11), slack in func and shift at SS, TT and FF, ir, power, gatesim,
equiv, rtl, mutants (30 of 30 and 20 of 20), coverage (99.7% of lines, 99.5% of branches), routing, lvs,
clocks, electrical, sdc, constrained, exceptions, macros, goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - setup slack, func SS
     - +11.7 ps
     - +61.9 ps
   * - hold slack, func FF
     - +13.0 ps
     - +12.1 ps
   * - static drop, worst rail
     - 1.01%
     - 1.00% (7.0 mV)
   * - power (workload, TT)
     - 32.1 mW
     - 31.2 mW
   * - placed cells
     - 67,263
     - 63,370
   * - synthesised cells
     - 49,309
     - 48,468
   * - clock skew, latency, slew
     - 27.5 ps, 235 ps
     - 21.2 ps, 229 ps, 33.3 ps
   * - wire length
     - 509,327 um
     - 482,282 um
   * - DRC markers beyond the stock ones
     - 137 (M7.W.2)
     - 345 (M5.W.3)

Diagnosis and fix
-----------------

The five-column macro stacks of signoff-2's fix have an M5 pad 0.48 um wide, 20 times M5's minimum width of
0.024 um, and the kit's deck forbids even multiples (M5.W.3). The markers lie at the macros' supply bars
(the first at the link store's south edge). Four columns give an M5 pad of 0.366 um and an M7 pad of about
0.4 um, which keeps both rules; the core's stacks of two columns (0.138 um) never broke either. The setup
slack rose from 11.7 to 61.9 ps because the ECO stage no longer repairs against another layout's parasitics
(it had lost 145 ps in a run between signoff-2 and signoff-3), and because the RTL lost the link fetch's
request queue.
