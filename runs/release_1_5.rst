Release 1.5
===========

Release 1.5 is commit 384d5b2: releases 1.3 and 1.4 unchanged, and the speed grade ``hxe-1g25`` at 1.25 GHz
(``grade_diagnosis.rst``, ``grade_clock_tree.rst``, ``grade_slew_margin.rst``, ``grade_signoff.rst``). From a
clean checkout of it with an empty build folder and an empty HOME we ran the steps of a release one after the
other (runs signoff-14, handoff-9, release-7, release-8 and release-9):

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12      # 43 minutes, three levels with their own checks
   make handoff                                             # 8 minutes, release 1.4's views, then the grade's
   signoff run signoff/hxe.toml --release -j 12 --out build/signoff/release-hxe              # 11 minutes
   signoff run signoff/hxe_eco1.toml --release -j 12 --out build/signoff/release-hxe_eco1    # 9 minutes
   signoff run signoff/hxe_1g25.toml --release -j 12 --out build/signoff/release-hxe_1g25    # 10 minutes

The ``--record`` of ``make signoff`` wrote ``runs/signoff.csv`` again with the same figures for all three
levels, so the checkout stayed clean and the release commit is the commit that was built.

A first clean build at 692ff5d (run signoff-13) gave SIGNOFF PASS at all three levels and passed every check
of the project's, and then stopped in its last step, the grade's skew report. The release 1.4 level's skew
report ahead of it had imported ``flow/picture.py`` and left a byte-code folder in ``flow/``, which the
stages counted as an input, and ``sha256sum`` cannot hash a folder. Commit 384d5b2 takes only the flow's
scripts and files as inputs and stops Python writing byte code into the tree. No build output changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``make signoff``: release 1.3's level, floorplan check after placement, of the ECO stage's output and
       of the final layout; equivalence, scan shift, reset check, SLVT share
     - FLOORPLAN CHECK PASS, three times, 54,157 placed cells without the 416 spares; EQUIVALENT; SCAN SHIFT
       PASS: 17 chains; RESET CHECK PASS (RTL and netlist); SLVT 5.6%
   * - ``make signoff``: the ECO level, floorplan check with the ECO's record, scan shift, reset check,
       SLVT share
     - FLOORPLAN CHECK PASS, 6 spares taken in 2 clusters; SCAN SHIFT PASS: 17 chains; RESET CHECK PASS,
       twice; SLVT 5.6% (3,071 of 54,573)
   * - ``make signoff``: the grade, frame, floorplan check with slices and spares of the ECO stage's output
       and of the final layout, scan shift, reset check, SLVT share by unit, feed points, spare table
     - FLOORPLAN CHECK PASS, twice, 22 spare clusters (352 cells), 54,380 placed cells without them, 1.6%
       over the plan; SCAN SHIFT PASS: 17 chains; RESET CHECK PASS, twice; SLVT 11.3% (6,206 of 54,732),
       the multipliers 20.5% to 35.6% each; the feed points are those of ``signoff/hxe.power.toml``
   * - ``make signoff``: the three sign-off runs
     - SIGNOFF PASS hxe: 28 passed; SIGNOFF PASS hxe-eco1: 29 passed; SIGNOFF PASS hxe-1g25: 29 passed
   * - ``make signoff``: the skew reports
     - the ECO level 76.3 ps at SS, as release 1.3's; the grade 26.2 ps at SS (222.5 to 248.6 ps)
   * - ``make handoff``: release 1.4's views
     - scan enable within 785.9 ps, one shift cycle; ABSTRACT COMPARISON PASS; HANDOFF CHECK PASS, every
       model arc within 1.60 ps of the router's timing of the block
   * - ``make handoff``: the grade's views
     - scan enable within 780.6 ps; ABSTRACT COMPARISON PASS (header and pins); HANDOFF CHECK PASS, every
       model arc within 2.33 ps; the comparison's bad case (``ld_ready`` moved) fails as it must
   * - ``signoff run signoff/hxe.toml --release``
     - SIGNOFF PASS hxe: 29 passed, record 19 of 19
   * - ``signoff run signoff/hxe_eco1.toml --release``
     - SIGNOFF PASS hxe-eco1: 30 passed, record 19 of 19
   * - ``signoff run signoff/hxe_1g25.toml --release``
     - SIGNOFF PASS hxe-1g25: 30 passed, record 19 of 19

The layouts, held to the builds that were signed off before (``scripts/compare_layouts.py`` for the two
layouts that the base stages write):

.. code-block:: text

   release 1.3's level, against signoff-11 and signoff-12
   DEF sha256 afa3aaa9e0211ea57005d90ccb8e82844b090ab009b31743f9b5cdba76d4f9c6 (all three)
   GDS sha256 without dates ce5c0878ae8b968f57784006aae4475772d63002fbbe781898c3baa66cc1c2bd,
       11344393 records, 293 with dates (all three)

   the ECO level, against signoff-12
   DEF sha256 f97f17d2bb0e481e0b0cedd6c012c1d5a50651541ca29392a45bd09a939089b2 (both)

   the grade, against grade-signoff-1 and the grade's DRC draws
   DEF sha256 79672479cbbcc8d061dc173746b226d43c12dcb4af46e1cd9e49e9dfe052e5d6 (both)
   GDS sha256 without dates dfeb3121ae6a0a840cec7d4b95743e9e5bb8a3f9c301db4b3d2a9c0bc5b05c58,
       11330925 records, 296 with dates

Lines of signoff-14's report for the grade:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_cycles=4155 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12
   bench_rx_hit_latency_cycles=5 synth_cells=49291 die_area_um2=31166 core_area_um2=28022
   cell_area_um2=9202.3 wire_length_um=5.1204e+05 power_mw=32.433 period_ns=0.8
   setup_slack_ns=0.004077 hold_slack_ns=0.009237 ...
   SIGNOFF PASS hxe-1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

CI (``.ci/run`` on a clean clone with an empty HOME) passed at 937cedf, the release record's commit, whose
build inputs are 384d5b2's: ``make test`` in 455 s (run ci-1.5b), and again at 86ac8d4 in 508 s (ci-1.5c).
