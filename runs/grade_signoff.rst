Speed grade: sign-off
=====================

The grade's layout is attempt 2's (runs/grade_slew_margin.rst, final DEF sha256 79672479...). Run
grade-signoff-1 judged it on the working build at commit c2996d1 with ``signoff run signoff/hxe_1g25.toml
-j 8 --record``:

.. code-block:: text

   SIGNOFF PASS hxe-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=32.433 period_ns=0.8 setup_slack_ns=0.004077 hold_slack_ns=0.009237
   timed_endpoints=53012 exceptions=8 excepted_endpoints=356 max_delays_ns=0.8

``record`` had nothing to compare, since the run wrote the grade's first rows of ``runs/signoff.csv``.
The layout was built again after the grade's spare bound was set (commit 63ad3b1), and gave the same final
DEF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (hxe-eco1, 1.125 GHz)
     - Grade (hxe-1g25, 1.25 GHz)
   * - setup at SS, worst
     - +36.8 ps
     - +4.1 ps (``ld_data[38]`` into the load unit)
   * - hold at FF and SS, worst
     - +9.1, +21.0 ps
     - +9.2, +27.5 ps
   * - port registers from the mean arrival at SS (at most 5% of the period)
     - 36.3 ps (of 44.4)
     - 12.0 ps (of 40)
   * - skew at SS, project's report
     - 76.3 ps
     - 26.2 ps (222.5 to 248.6)
   * - cells in the final layout, SLVT share
     - 54,573, 5.6%
     - 54,732, 11.3%
   * - cell area, utilisation with macros
     - 9,117 um2
     - 9,202 um2, 57.7%
   * - power at TT on the workload
     - 28.52 mW (macros 16.57)
     - 32.43 mW (macros 18.44)
   * - static drop, VDD and VSS
     - 0.81%, 1.00%
     - 0.92%, 1.12%
   * - mutants, coverage of lines and branches
     - 30/30 and 20/20, 100% and 99.7%
     - 30/30 and 20/20, 100% and 99.7%
   * - bench figures: interval, transmit, receive hit (cycles)
     - 3, 12, 5
     - 3, 12, 5

Release 1.4's column is signoff-12's and eco1-signoff-1's (runs/release_1_4.rst, runs/eco1.rst). The
bench's figures are the same in cycles, 12 cycles of transmit latency being 9.6 ns at 1.25 GHz against
10.7 ns, and 5 cycles of receive hit latency 4.0 ns against 4.4 ns.

The workload, 800 spinors sent and 800 returned, takes 6,080 core cycles at 1.25 GHz, 4,864 ns, against
5,950 cycles and 5,289 ns for release 1.3 at 1.125 GHz. The block used 157.7 nJ on it against 150.9 nJ, 197 pJ a packet against
189 pJ. The logic and its clock alone, the block less the macros' figures, drew 13.99 mW against 11.95 mW,
85.1 pJ a packet against 79.0 pJ. Of the logic's 2.04 mW more, 1.09 mW is the clock tree (4.05 against
2.96 mW), whose buffers all stay BUFx12f in the grade (runs/grade_clock_tree.rst); most of the rest follows
the clock. Leakage rose from 0.057 to 0.082 mW with the SLVT share.

Own checks
----------

On the same layout (``make grade-checks``):

- floorplan check of the ECO stage's and the final layout: outline and pins as release 1.3's, 9 macros,
  7,249 registers of 221 banks in their bands, 17 chains, 22 spare clusters (352 cells, 0.64% of the
  placed cells) with every control tile within 42.5 um of a spare flop of its clock (bound 45 um), 54,380
  cells without spares, 1.6% above the plan's 53,540: FLOORPLAN CHECK PASS;
- scan shift through 17 chains, 12,509 scan flops: SCAN SHIFT PASS;
- four-state reset check on the patched RTL and its synthesis at 800 ps: RESET CHECK PASS;
- threshold check: SLVT 11.3% of 54,732 cells. The six multipliers hold 31% of the cells and 71% of the
  SLVT cells, and their own shares run from 20.5% (multiplier 1) to 35.6% (multiplier 3). The projection
  is at 22.7%, and every other unit under 9%;
- feed points: those of ``signoff/hxe.power.toml``, since the grid is release 1.3's;
- the spare table ``doc/spare_clusters_1g25.rst``, written from the final layout.

Sign-off's DRC draws 65 of the die's 325 windows a run; the draws for the grade are counted below.
