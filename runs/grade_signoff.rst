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

DRC draws
---------

Sign-off's ``drc`` check runs the deck on 65 of the die's 325 windows a run. The grade's die is release
1.3's, so we drew further windows as release 1.2's record did (runs/drc_coverage.rst), each seed run alone on
the same layout with its own output folder, two cores a run and six at once:

.. code-block:: text

   signoff run signoff/hxe_1g25.toml -j 2 --only drc --seed N --out build/1g25/signoff/drc-N

Seeds 1 to 12 ran first on the working build of grade-signoff-1 (runs grade-drc-1 to grade-drc-12, 1,086 to
1,205 s each). On the clean build of release 1.5 (signoff-14, whose grade layout is the same DEF byte for
byte) we drew seeds 1 to 26 (runs grade-drc-13 to grade-drc-26 for the new seeds, 921 to 1,110 s each); seeds
1 to 12 drew the same windows as before. ``scripts/drc_coverage.py`` counted the squares, with signoff-14's
own draw first and release-9's last:

.. code-block:: text

   run                      windows   new  so far  judged   stock  drc
   hxe-1g25                      65    65      65       0   80451  pass
   drc-1                         65    40     105       0   83941  pass
   drc-2                         65    28     133       0   80796  pass
   drc-3                         65    20     153       0   82516  pass
   drc-4                         65    15     168       0   78670  pass
   drc-5                         65    13     181       0   77007  pass
   drc-6                         65     7     188       0   80417  pass
   drc-7                         65     6     194       0   78786  pass
   drc-8                         65     3     197       0   81336  pass
   drc-9                         65     8     205       0   76358  pass
   drc-10                        65     3     208       0   81502  pass
   drc-11                        65     7     215       0   77216  pass
   drc-12                        65     8     223       0   76082  pass
   drc-13                        65     4     227       0   78966  pass
   drc-14                        65     5     232       0   76950  pass
   drc-15                        65     4     236       0   80656  pass
   drc-16                        65     1     237       0   83053  pass
   drc-17                        65     0     237       0   84714  pass
   drc-18                        65     4     241       0   81353  pass
   drc-19                        65     2     243       0   77409  pass
   drc-20                        65     3     246       0   79578  pass
   drc-21                        65     5     251       0   77102  pass
   drc-22                        65     6     257       0   79856  pass
   drc-23                        65     2     259       0   77008  pass
   drc-24                        65     1     260       0   80587  pass
   drc-25                        65     1     261       0   81701  pass
   drc-26                        65     2     263       0   77842  pass
   release-hxe_1g25              65     0     263       0   80451  pass

   north row first: # drawn, . not drawn, M drawn and m not drawn, both mostly under a macro
    12 .#############MmM#####..#
    11 ####M#########mmmM##M#..#
    10 ####M.########mmmM##M####
     9 ####M##M######mmmm##M##..
     8 ######MM##m###mmMM##M##.#
     7 ######Mm##m###mMmM##M###.
     6 ######Mm##M###mmm########
     5 .#####Mm##m###mMM########
     4 ..####Mm##M###mMm########
     3 ######Mm#.m##..##########
     2 .#####mM##M..#.##########
     1 ######Mm#.m#..###########
     0 ##.#.#.M##m##.########.##

   squares of 9.82 x 9.76 um: 263 of 325 drawn (81%), 230 of the 258 not mostly under a macro (89%)

No run found a marker beyond those that stock blocks also give. The 28 runs covered 263 of the 325 squares
(81%) and 230 of the 258 squares not mostly under a macro (89%); release 1.2's 55 draws covered 88% and 94%.
The first five seeds brought 13 to 40 new squares each, seeds 13 to 26 none to 6, and release-9 drew
sign-off's own windows again. The 62 squares not drawn were not checked by the deck: 34 lie mostly under the
macros, which are black boxes taken as their LEF pins, and of the 28 others 13 are on the die's edge rows and
columns and 9 in the band south of the link store (columns 9 to 14, rows 1 to 3).

Hand-off
--------

``make handoff`` on the working build at 692ff5d (run grade-handoff-1, 11 min 47 s with release 1.4's views)
wrote the grade's views into ``build/1g25/handoff/`` and read them back:

.. code-block:: text

   abstract: 941 pins, the same as the reference's: True; header and pins compared, obstructions left out
   ABSTRACT COMPARISON PASS
   | LEF | 245.592 x 126.9 um, 941 pins, 1101 shapes, 465 west and 288 east pins in order |
   | arcs against the router | 7472 compared, 0 absent from both views, largest 2.33 ps, tolerance 5.0 ps |
   | scan arcs against the router in shift | 272 compared, largest 2.33 ps, tolerance 5.0 ps |
   | clock pins against the router | 28 figures compared, largest 2.71 ps, tolerance 5.0 ps |
   HANDOFF CHECK PASS

The scan enable's latest change reaches its pins 780.6 ps after the edge at SS, so the tester allows one
shift cycle after it, as for release 1.4. ``make grade-handoff-selftest`` fails the abstract comparison on a
copy with ``ld_ready`` moved.
