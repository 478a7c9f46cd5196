Release 1.7
===========

Release 1.7 adds the power-recovered level ``hxe-lp`` to releases 1.3 to 1.6, which stay as they are. Its
clean release run was made at commit 3e61f62: from a clean checkout with an empty build folder and an empty
HOME we ran the steps of a release one after the other (runs signoff-16, handoff-11, release-14 to
release-18). The commits after 3e61f62 add the analysis record, the idle power, the trial of sign-off's netlist
checks on the level's placed layout, the level's DRC draws, these records and their scripts and make
targets. They change no RTL, constraint, layout script or setting. Of the sign-off inputs only the reason of
the pending power row was reworded to the analysis's figures, and the reset check's testbench takes the block
at rest from a module shared with the idle power run; the reset check passes again on it. The layouts and
sign-off figures below are therefore those of the release.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12      # 105 minutes, five levels with their own checks
   make eco-clock-skew grade-clock-skew square-clock-skew lp-clock-skew   # already made by make signoff
   make handoff                                             # 21 minutes, the views of four levels
   signoff run signoff/hxe.toml --release -j 12 --out build/signoff/release-hxe
   signoff run signoff/hxe_eco1.toml --release -j 12 --out build/signoff/release-hxe_eco1
   signoff run signoff/hxe_1g25.toml --release -j 12 --out build/signoff/release-hxe_1g25
   signoff run signoff/hxe_square.toml --release -j 12 --out build/signoff/release-hxe_square
   signoff run signoff/hxe_lp.toml --release -j 12 --out build/signoff/release-hxe_lp

The ``--record`` of ``make signoff`` wrote ``runs/signoff.csv`` again with the same figures for all five
levels, so the checkout stayed clean. The level's sign-off gave lp-4's figures exactly.

The level's twelve DRC draws ran beside ``make signoff`` in another build of the same commit, and CI ran beside
the release runs, so the times above are those of a shared machine.

The level is not signed off. Its sign-off ends SIGNOFF OPEN with the power goal open, 27.633 mW against at
most 27.3 mW, and its release run fails, since a release run allows nothing open. Releases 1.3 to 1.6 are
signed off again at this commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``make signoff``: release 1.3's level, the ECO level, the grade and the derivative, with their own checks
     - FLOORPLAN CHECK PASS, SCAN SHIFT PASS: 17 chains, RESET CHECK PASS and THRESHOLD CHECK PASS on each, as
       in release 1.6
   * - ``make signoff``: the level's own checks on its ECO-stage and final layouts
     - FLOORPLAN CHECK PASS, twice, with the placed-cell count open as ``placed-cells-lp`` (56,764 without
       spares, +6.0% against the plan's 53,540); slices 7,249 registers of 221 banks in their bands; 448 spare
       cells in 28 clusters, worst control tile 33.7 um from a spare flop (bound 35 um); SCAN SHIFT PASS: 17
       chains; RESET CHECK PASS on the gated RTL and its synthesis; SLVT 8.2% (4,703 of 57,212), THRESHOLD
       CHECK PASS; the feed points are those of ``signoff/hxe.power.toml``
   * - ``make signoff``: the five sign-off runs
     - SIGNOFF PASS hxe: 27 passed (``lock`` not applicable, see below); SIGNOFF PASS hxe-eco1: 29 passed;
       SIGNOFF PASS hxe-1g25: 29 passed; SIGNOFF PASS hxe-square: 29 passed; SIGNOFF OPEN hxe-lp: 28 passed,
       open: goals (``power_mw`` 27.633, at most 27.3)
   * - ``make signoff``: the skew reports
     - the ECO level 76.3 ps at SS; the grade 26.2 ps; the derivative 21.9 ps; the level 83.2 ps (265.8 to
       349.0 ps), all as before
   * - ``make handoff``: release 1.4's, the grade's and the derivative's views
     - as in release 1.6: ABSTRACT COMPARISON PASS and HANDOFF CHECK PASS for each, model arcs within 1.60,
       2.33 and 1.29 ps of the router; each comparison's bad case fails as it must
   * - ``make handoff``: the level's views
     - scan enable within 1,010.4 ps at SS, one shift cycle; ABSTRACT COMPARISON PASS (941 pins, release 1.3's
       header and pins); HANDOFF CHECK PASS, 7,472 model arcs within 4.09 ps of the router, the 272 scan arcs
       in shift within 4.09 ps; the comparison's bad case (``ld_ready`` moved) fails as it must
   * - ``signoff run signoff/hxe.toml --release`` (release-14, 17 minutes)
     - SIGNOFF PASS hxe: 29 passed, lock 3 of 3, record 19 of 19
   * - ``signoff run signoff/hxe_eco1.toml --release`` (release-15, 17 minutes)
     - SIGNOFF PASS hxe-eco1: 30 passed, record 19 of 19
   * - ``signoff run signoff/hxe_1g25.toml --release`` (release-16, 17 minutes)
     - SIGNOFF PASS hxe-1g25: 30 passed, record 19 of 19
   * - ``signoff run signoff/hxe_square.toml --release`` (release-17, 13 minutes)
     - SIGNOFF PASS hxe-square: 30 passed, record 19 of 19
   * - ``signoff run signoff/hxe_lp.toml --release`` (release-18, 15 minutes)
     - SIGNOFF FAIL hxe-lp: 29 passed, record 19 of 19; failed: goals (``power_mw`` 27.633, at most 27.3),
       since a release run takes no pending row

``make signoff`` ran its first sign-off, release 1.3's, before the checkout's parent folder held the locked
files, so its ``lock`` check was not applicable there (27 passed against release 1.6's 28). The four later
runs and the release runs compared the lock and passed it, and ``signoff lock`` passes on the release commit.

The layouts, against the builds that were signed off before:

.. code-block:: text

   release 1.3's level   DEF sha256 afa3aaa9e0211ea57005d90ccb8e82844b090ab009b31743f9b5cdba76d4f9c6
   the ECO level         DEF sha256 f97f17d2bb0e481e0b0cedd6c012c1d5a50651541ca29392a45bd09a939089b2
   the grade             DEF sha256 79672479cbbcc8d061dc173746b226d43c12dcb4af46e1cd9e49e9dfe052e5d6
   the derivative        DEF sha256 9ed5b29f4c348db1742e510a25f70f0f5a6607f476a7c0072aebc3ba4a90fab7
   the level             DEF sha256 f1f22d1f95ef10489b7328c628c134d290d9216c3fe7b808d50bcd2c336d987f

The first four are those of ``release_1_6.rst``, byte for byte. The level's was built again in a second build
folder from the same commit with the same sha256, and its sign-off figures are lp-4's to the last digit that
``runs/signoff.csv`` keeps.

Lines of signoff-16's report for the level:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 197 s
   PASS  power        4 of 4 items passed, 441 s
   PASS  ir           2 of 2 items passed, 643 s
   PASS  drc          3 of 3 items passed, 733 s
   PASS  clocks       16 of 16 items passed, 841 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 27.633 (at most 27.3) [open: ...]
   SIGNOFF OPEN hxe-lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Lines of release-18, the level's release run:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 27.633 (at most 27.3) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL hxe-lp (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Continuous integration
----------------------

``.ci/run`` on a clean clone with an empty HOME passed in 1,350 s while the release runs went on beside it
(ci-1.7b at 24408e8), and in 1,076 s with nothing else running (ci-1.7c at 641bf26), against 682 s for
ci-1.7a at 92bab92. The four early checks take 142 to 171 s each, most of it in two one-thread timing runs,
and the mutants 185 s. ``.ci/run`` therefore runs ``make -j3 test``, which ran the same targets with the same
verdicts and passed in 385 s on a clean clone with nothing else running (ci-1.7d at b9b95ca).
