Square derivative: sign-off
===========================

The derivative's layout was signed off four times on the working build, each time with ``signoff run
signoff/hxe_square.toml -j 12``. The first layout (square-trial-1, ``runs/square_place.rst``) passed every
check, but its hand-off check failed on two scan ports, and the fix of that left hold at FF below the 5 ps
that the top level keeps. The fourth run, on the layout of commit 837c61f (final DEF sha256 9ed5b29f...), is
the one released:

.. code-block:: text

   SIGNOFF PASS hxe-square: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9120.1 wire_length_um=4.635e+05 power_mw=28.691 period_ns=0.88889
   setup_slack_ns=0.03457 hold_slack_ns=0.012113 timed_endpoints=53016 exceptions=8 excepted_endpoints=356

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup, SS
     - Hold, FF
     - Hand-off check
   * - square-signoff-1
     - square-trial-1 (3bd3f2d)
     - FAIL on ``record`` alone, the level having no row in ``runs/signoff.csv`` yet
     - +39.8 ps
     - +7.8 ps
     - not run
   * - square-signoff-2
     - the same, ``--record``
     - PASS, 29 passed
     - +39.8 ps
     - +7.8 ps
     - FAIL (square-handoff-1)
   * - square-signoff-3
     - square-trial-3 (7b5676f)
     - PASS, 29 passed
     - +34.6 ps
     - +3.4 ps
     - PASS (square-handoff-3)
   * - square-signoff-4
     - square-trial-4 (837c61f)
     - PASS, 29 passed
     - +34.6 ps
     - +12.1 ps
     - PASS (square-handoff-4)

Scan ports in the hand-off check
--------------------------------

The hand-off check times the scan ports in the shift mode with the functional Liberty model in a top module
and holds them to the block's own shift timing within 5 ps, both ways. On the first layout it failed
(square-handoff-1):

.. code-block:: text

   FAULT shift, model against the router SS: scan_in[16] setup fall slack 9932.11 ps with the model, 9939.29 ps in the block, -7.18 ps
   FAULT shift, model against the router SS: scan_in[1] setup fall slack 10056.77 ps with the model, 10063.66 ps in the block, -6.89 ps
   HANDOFF CHECK FAIL: 4 faults

Release 1.3's scan ports stand over their chains' ends, since the stitching moves them there. The derivative
keeps them at their places in release 1.3's order, so its chains, cut from the order of the clock tree, ended
anywhere under the north edge, far from their ports. We took the long port nets for the cause and
matched each chain to the port pair nearest its ends, turning it round where that helped, with the port
buffers under the ports (square-trial-2, 358 um from chain ends to ports in all). The check failed again on
two other ports by the same amount (square-handoff-2, scan_in[15] by 7.06 ps and scan_in[16] by 5.16 ps), so
the wires were not the cause.

Both failing chains started on a flop whose D is tied low: the spare flop ``spare_20_flop_0`` and
``u_premul.sum_im_carry[1][1]``, a constant register that synthesis keeps. The kit's setup checks on SI depend
on D: for SDFHx1 at LVT and SS, the fall constraint with D high is 18.6 ps and with D low 11.5 ps at the same
slews. The block's shift timing of a flop whose D is a constant 0 takes only the second, 7.1 ps apart. The
functional model cannot know D and keeps the worst, and that difference is the fault. Where the north pins
are given, a chain now starts on its first flop with a live D (``scan_live_start`` in ``flow/scan.tcl``,
7b5676f), and the largest difference of the 272 scan arcs fell to 0.73 ps (square-handoff-3), as in release
1.4's views. The matching and the buffers under the ports stay, since they keep every scan port's net short.
The three rules act only where the north pins are given, so release 1.3's and the speed grade's layouts do
not change (their final DEFs rebuilt byte for byte in signoff-15).

Hold margin of the ECO stage
----------------------------

On square-trial-3 the ECO stage repaired hold at FF to +9.05 ps on the routed database's parasitics, after which the port path from ``dem_face[2]`` to
``u_reorder.demand_in[11]`` read +4.8 ps once the changed nets were routed, and +3.4 ps at sign-off
(square-signoff-3). That passes sign-off but not the 5 ps that the top level keeps. The derivative's ECO stage
therefore keeps 8 ps, not 4 ps, for the gap between its own timing and sign-off's
(``HOLD_SIGNOFF_ERROR`` in ``square/hxe_square_settings.tcl``): on square-trial-4 it added 432 cells against
72, hold at FF read +12.8 ps in the final stage and +12.1 ps at sign-off, and setup stayed at +34.6 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Square derivative (square-signoff-4)
   * - setup at SS, worst, func and shift
     - +34.6 ps (a multiplier's operand to its product register), +559 ps
   * - hold at FF and SS, worst
     - +12.1 ps (``ld_data[41]`` into the load unit), +16.9 ps
   * - port registers from the mean arrival at SS (at most 5% of the period)
     - 11.5 ps (of 44.4)
   * - skew at SS, project's report (``make square-clock-skew``)
     - 21.9 ps (227.0 to 248.9 ps, mean 235.9 ps)
   * - cells in the final layout, SLVT share
     - 54,126 (368 spares), 5.2%
   * - cell area, utilisation with macros
     - 9,120.1 um2, 57.4%
   * - power at TT on the workload
     - 28.69 mW (clock tree 3.38 mW)
   * - static drop, VDD and VSS
     - 0.87%, 0.95%
   * - mutants, coverage of lines and branches
     - 30/30 and 20/20, 100% and 99.7%
   * - bench figures: interval, transmit, receive hit (cycles)
     - 3, 12, 5

The bench, mutants and coverage are those of the patched sources, which the ECO level signs off too; the
derivative's own part is the layout. The comparison with release 1.4 is in ``runs/square_comparison.rst``.

Own checks
----------

On the same layout (``make square-checks``):

- floorplan check of the ECO stage's and the final layout, with the square settings: core 167.4 x 167.4 um, 9
  macros, 7,249 registers of 221 banks in their bands, 17 chains (16 of 775 to 776 flops, one of 102), 23 spare
  clusters (368 cells, 0.68% of the placed cells) with every control tile within 41.9 um of a spare flop of its
  clock (bound 45 um), 53,758 cells without spares, 0.4% above the plan's 53,540: FLOORPLAN CHECK PASS;
- scan shift through 17 chains, 12,511 scan flops: SCAN SHIFT PASS;
- four-state reset check on the patched RTL and its synthesis, shared with the ECO level: RESET CHECK PASS;
- threshold check: SLVT 5.2% of 54,126 cells, the multipliers' own shares 6.9% to 16.4%, the projection 10.2%,
  the pre-multiplier's own logic 8.3%, every other unit under 4% but the core reset synchroniser (one of its
  four cells): THRESHOLD CHECK PASS;
- feed points: ``signoff/hxe_square.power.toml`` is the final layout's, 25 bumps with feed points (13 VDD, 12
  VSS), and the north edge is release 1.3's (``make square-north-check``);
- the spare table ``doc/spare_clusters_square.rst``, written from the final layout.

The hand-off views (square-handoff-4) passed the pin-order comparison with release 1.3's abstract (465 west,
186 north and 288 east pins), and the hand-off check: 7,472 arcs within 1.29 ps of the block's timing, the 272
scan arcs in shift within 0.74 ps, the clock pins within 2.43 ps.

DRC draws
---------

Sign-off's ``drc`` check runs the deck on 65 of the die's 324 windows a run. We drew further windows as release
1.2's record did (``runs/drc_coverage.rst``), each seed run alone on the layout of square-signoff-4 with its
own output folder, two cores a run and six at once (runs square-drc-1 to square-drc-12, 1,049 to 1,225 s
each):

.. code-block:: text

   signoff run signoff/hxe_square.toml -j 2 --only drc --seed N --out build/square/signoff/drc-N

``scripts/drc_coverage.py`` counted the squares, with square-signoff-4's own draw first:

.. code-block:: text

   run                      windows   new  so far  judged   stock  drc
   hxe-square                    65    65      65       0   74379  pass
   drc-1                         65    41     106       0   77807  pass
   drc-2                         65    33     139       0   77059  pass
   drc-3                         65    17     156       0   76564  pass
   drc-4                         65    20     176       0   75284  pass
   drc-5                         65    14     190       0   73491  pass
   drc-6                         65     7     197       0   78272  pass
   drc-7                         65     6     203       0   77814  pass
   drc-8                         65     8     211       0   73452  pass
   drc-9                         65     9     220       0   78247  pass
   drc-10                        65     7     227       0   80210  pass
   drc-11                        65     2     229       0   76400  pass
   drc-12                        65     6     235       0   75745  pass

   north row first: # drawn, . not drawn, M drawn and m not drawn, both mostly under a macro
    17 ...######MMM.##...
    16 #.m.####MmmmM##m..
    15 ##M#####MmmmM##m..
    14 ##m#####mmmmM##M..
    13 ##M#####mmmmM##M..
    12 ########mmmMm##m..
    11 ########MmMm.####.
    10 #####.##MMmm####..
     9 ###M####MMMM####..
     8 ###mM##m##########
     7 ###mM##m##########
     6 #.#Mm##m###.######
     5 #..MM##m##########
     4 ###MM##m.#########
     3 ###mM#.m##########
     2 ###mm#.M.######..#
     1 ###MM##m..####...#
     0 #.#m.##m#.####..#.

   squares of 9.78 x 9.78 um: 235 of 324 drawn (73%), 201 of the 248 not mostly under a macro (81%)

No run found a marker beyond those that stock blocks also give. The 13 runs covered 235 of the 324 squares
(73%) and 201 of the 248 squares not mostly under a macro (81%); the speed grade's 28 runs covered 81% and
89% of its die, release 1.2's 55 draws 88% and 94%. The first five seeds brought 14 to 41 new squares each,
seeds 6 to 12 two to nine. The 89 squares not drawn were not checked by the deck: 42 lie mostly under the
macros, which are black boxes taken as their LEF pins. Of the 47 others, 17 are in the two columns east of the
staging pairs above the middle of the die, 8 in the south-east corner and 22 scattered.
