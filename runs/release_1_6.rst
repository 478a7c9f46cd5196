Release 1.6
===========

Release 1.6 is commit c51bc14: releases 1.3, 1.4 and 1.5 unchanged, and the square derivative ``hxe-square``
(``square_place.rst``, ``square_signoff.rst``, ``square_comparison.rst``). From a clean checkout of it with an
empty build folder and an empty HOME we ran the steps of a release one after the other (runs signoff-15,
handoff-10, release-10 to release-13):

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12      # 69 minutes, four levels with their own checks
   make handoff                                             # 13 minutes, release 1.4's views, the grade's, the derivative's
   signoff run signoff/hxe.toml --release -j 12 --out build/signoff/release-hxe                  # 11 minutes
   signoff run signoff/hxe_eco1.toml --release -j 12 --out build/signoff/release-hxe_eco1        # 12 minutes
   signoff run signoff/hxe_1g25.toml --release -j 12 --out build/signoff/release-hxe_1g25        # 12 minutes
   signoff run signoff/hxe_square.toml --release -j 12 --out build/signoff/release-hxe_square    # 11 minutes

The ``--record`` of ``make signoff`` wrote ``runs/signoff.csv`` again with the same figures for all four
levels, so the checkout stayed clean and the release commit is the commit that was built.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``make signoff``: release 1.3's level, the ECO level and the grade, with their own checks
     - FLOORPLAN CHECK PASS, SCAN SHIFT PASS: 17 chains, RESET CHECK PASS and THRESHOLD CHECK PASS on each, as
       in release 1.5
   * - ``make signoff``: the derivative, north edge, floorplan check with slices and spares of the ECO stage's
       output and of the final layout, scan shift, reset check, SLVT share by unit, feed points, spare table
     - the north edge is release 1.3's; FLOORPLAN CHECK PASS, twice, 23 spare clusters (368 cells), 53,758
       placed cells without them, 0.4% over the plan; SCAN SHIFT PASS: 17 chains; RESET CHECK PASS, twice; SLVT
       5.2% (2,809 of 54,126), the multipliers 6.9% to 16.4% each; the feed points are those of
       ``signoff/hxe_square.power.toml``, 25 bumps
   * - ``make signoff``: the four sign-off runs
     - SIGNOFF PASS hxe: 28 passed; SIGNOFF PASS hxe-eco1: 29 passed; SIGNOFF PASS hxe-1g25: 29 passed;
       SIGNOFF PASS hxe-square: 29 passed
   * - ``make signoff``: the skew reports
     - the ECO level 76.3 ps at SS, as release 1.3's; the grade 26.2 ps; the derivative 21.9 ps (227.0 to
       248.9 ps)
   * - ``make handoff``: release 1.4's views
     - scan enable within 785.9 ps, one shift cycle; ABSTRACT COMPARISON PASS; HANDOFF CHECK PASS, every model
       arc within 1.60 ps of the router's timing of the block
   * - ``make handoff``: the grade's views
     - scan enable within 780.6 ps; ABSTRACT COMPARISON PASS (header and pins); HANDOFF CHECK PASS, every model
       arc within 2.33 ps; the comparison's bad case fails as it must
   * - ``make handoff``: the derivative's views
     - scan enable within 731.3 ps; ABSTRACT COMPARISON PASS (release 1.3's pins, edges and order); HANDOFF CHECK
       PASS, every model arc within 1.29 ps and the scan arcs in shift within 0.74 ps; the comparison's bad case
       (``ld_ready`` moved past ``ld_valid``) fails as it must
   * - ``signoff run signoff/hxe.toml --release``
     - SIGNOFF PASS hxe: 29 passed, record 19 of 19
   * - ``signoff run signoff/hxe_eco1.toml --release``
     - SIGNOFF PASS hxe-eco1: 30 passed, record 19 of 19
   * - ``signoff run signoff/hxe_1g25.toml --release``
     - SIGNOFF PASS hxe-1g25: 30 passed, record 19 of 19
   * - ``signoff run signoff/hxe_square.toml --release``
     - SIGNOFF PASS hxe-square: 30 passed, record 19 of 19

The layouts, held to the builds that were signed off before (``scripts/compare_layouts.py`` for the two
layouts that the base stages write):

.. code-block:: text

   release 1.3's level, against signoff-11, signoff-12 and signoff-14
   DEF sha256 afa3aaa9e0211ea57005d90ccb8e82844b090ab009b31743f9b5cdba76d4f9c6

   the ECO level, against signoff-12 and signoff-14
   DEF sha256 f97f17d2bb0e481e0b0cedd6c012c1d5a50651541ca29392a45bd09a939089b2

   the grade, against grade-signoff-1 and signoff-14
   DEF sha256 79672479cbbcc8d061dc173746b226d43c12dcb4af46e1cd9e49e9dfe052e5d6

   the derivative, against square-signoff-4 and the derivative's DRC draws
   DEF sha256 9ed5b29f4c348db1742e510a25f70f0f5a6607f476a7c0072aebc3ba4a90fab7 (both)
   GDS sha256 without dates 4a70f07bbdf7bd9053de3699620dc4c4d78559c89f568c76e43d137c750c6ce5,
       10751718 records, 284 with dates (both)

Lines of signoff-15's report for the derivative:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_cycles=4060 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12
   bench_rx_hit_latency_cycles=5 synth_cells=48375 die_area_um2=30990 core_area_um2=28023
   cell_area_um2=9120.1 wire_length_um=4.635e+05 power_mw=28.691 period_ns=0.88889
   setup_slack_ns=0.03457 hold_slack_ns=0.012113 ...
   SIGNOFF PASS hxe-square: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

CI (``.ci/run`` on a clean clone with an empty HOME) passed at 86a260b, whose build inputs are the release
commit's: ``make test`` in 731 s (run ci-1.6a), with six DRC draws running beside it, and again at 2896d53,
the release record's commit, in 705 s with nothing else running (ci-1.6b).
