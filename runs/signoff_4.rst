Sign-off from a clean checkout
==============================

Run ``signoff-4``: ``make signoff`` in a fresh clone at commit 034813e, with an empty build folder and an
empty HOME. It synthesised the RTL, ran the layout stages to GDS, proved the final netlist equal to the RTL,
ran the project's own checks, and then the whole sign-off run, in about 45 minutes on 8 layout threads and 4
sign-off cores. The macro supply stacks have four cut columns from this run on.

Own checks, as printed:

.. code-block:: text

   outline: core 236.790 x 118.260 um, cells 9047.1 um2, macros 6977.2 um2, utilisation 57.2%
   chains: 16 on core_clk of 772 to 773 flops, 1 on apb_clk of 98 flops
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS: 17 chains
   RESET CHECK PASS: no unknown control output in 128 core cycles after reset
   SLVT share 9.9% (6260 of 63428), limit 28%
   THRESHOLD CHECK PASS

Sign-off, as printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 65 of the die's 325 windows; --seed draws others
   FAIL  record       18 of 19 items passed
           fail setup_slack_ns: 0.023774, recorded as 0.061906 (within 0.0178)
   SIGNOFF FAIL hxe (not signed off): 28 passed; failed: record

Every check but ``record`` passed. The recorded figures were those of signoff-3, whose macro stacks had five
cut columns; with four, the routes around the macros moved and the worst setup path lost 38 ps, more than the
2% of the period that ``record`` allows. The figures were recorded again on this layout (signoff-5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / shift SS
     - +23.8 ps / +590 ps
   * - hold slack, FF (both modes)
     - +10.1 ps
   * - static drop, worst rail
     - 1.02% (7.2 mV)
   * - power (workload, TT)
     - 31.1 mW, macros 16.6 mW
   * - placed cells, cell area
     - 63,428, 9,858 um2
   * - synthesised cells, registers
     - 48,468, 12,464
   * - die, core
     - 245.43 x 126.90 um, 236.79 x 118.26 um
   * - utilisation, final
     - 60.6%
   * - clock skew, latency, slew
     - 23.0 ps, 228 ps, 33.6 ps
   * - wire length
     - 482,829 um
   * - DRC beyond the stock rules, router violations
     - 0, 0
   * - mutants, coverage
     - 30 of 30 and 20 of 20; 99.7% of lines, 99.5% of branches
