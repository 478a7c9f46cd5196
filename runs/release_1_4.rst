Release 1.4
===========

Release 1.4 is commit 4761a44: release 1.3 with the load-complete flag, STATUS[3], added as a functional ECO
in the metal layers alone (``eco1.rst``). It was built at commit c4eb256, whose tree differs from 4761a44's
only in ``runs/signoff.csv``, which that build's ``--record`` wrote and 4761a44 commits. From a clean checkout
with an empty build folder and an empty HOME we ran the steps of a release one after the other (runs
``signoff-12``, ``handoff-8``, ``release-5`` and ``release-6``):

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6       # about 50 minutes, both levels
   make handoff                                             # about 8 minutes
   signoff run signoff/hxe.toml --release -j 10             # about 15 minutes, its own output folder
   signoff run signoff/hxe_eco1.toml --release -j 10        # about 10 minutes, its own output folder

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``make signoff``: release 1.3's level, floorplan check after placement, of the ECO output and of the
       final layout
     - FLOORPLAN CHECK PASS, three times; 54,157 placed cells without the 416 spares, 1.2% over the plan;
       26 tie nets holding 754 spare inputs
   * - ``make signoff``: release 1.3's level, equivalence, scan shift, reset check, SLVT share
     - EQUIVALENT; SCAN SHIFT PASS: 17 chains; RESET CHECK PASS (RTL and netlist); SLVT 5.6%
   * - ``make signoff``: the ECO level, floorplan check with the ECO's record
     - FLOORPLAN CHECK PASS; 6 spares in the record, 6 taken in the layout in 2 clusters; 26 tie nets holding
       742 spare inputs, 52 of 52 spare flops on the ``scan_en`` network; the spare table equals
       ``doc/spare_clusters_eco1.rst``
   * - ``make signoff``: the ECO level, scan shift, reset check (patched RTL and its synthesis), SLVT share
     - SCAN SHIFT PASS: 17 chains; RESET CHECK PASS, twice; SLVT 5.6% (3,071 of 54,573)
   * - ``make signoff``: the two sign-off runs
     - SIGNOFF PASS hxe: 28 passed; SIGNOFF PASS hxe-eco1: 29 passed (not applicable: antenna, rebuilt,
       levels, faults, and record, which ``--record`` writes)
   * - ``make signoff``: the ECO level's clock-skew report
     - 76.3 ps at SS, as release 1.3's
   * - ``make handoff``
     - scan enable within 785.9 ps, one shift cycle; ABSTRACT COMPARISON PASS; HANDOFF CHECK PASS, every
       model arc within 1.60 ps of the router's timing of the block
   * - ``signoff run signoff/hxe.toml --release``
     - SIGNOFF PASS hxe: 29 passed, record 19 of 19
   * - ``signoff run signoff/hxe_eco1.toml --release``
     - SIGNOFF PASS hxe-eco1: 30 passed, record 19 of 19

The layouts, held to earlier builds with ``scripts/compare_layouts.py``:

.. code-block:: text

   release 1.3's level against release 1.3's clean build (signoff-11)
   DEF sha256 afa3aaa9e0211ea57005d90ccb8e82844b090ab009b31743f9b5cdba76d4f9c6 (both)
   GDS sha256 without dates ce5c0878ae8b968f57784006aae4475772d63002fbbe781898c3baa66cc1c2bd,
       11344393 records, 293 with dates (both)
   LAYOUTS EQUAL

   the ECO level against the working build on which eco1-signoff-1 and the DRC draws ran
   DEF sha256 f97f17d2bb0e481e0b0cedd6c012c1d5a50651541ca29392a45bd09a939089b2 (both)
   GDS sha256 without dates 68faf5ae0d3c89d76fe6f023e605b316e4353b45dadf4ff4b592387b206ef8af,
       11346187 records, 293 with dates (both)
   LAYOUTS EQUAL

So the DRC draws of the changed wires (runs eco1-drc-30 to -116) judged the released GDS. Every hand-off view
of handoff-8 equals, by sha256, the one that the working build wrote from the same layout.

Lines of signoff-12's report for the ECO level:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_cycles=4060 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12
   bench_rx_hit_latency_cycles=5 synth_cells=48375 die_area_um2=31166 core_area_um2=28022
   cell_area_um2=9116.8 wire_length_um=5.1979e+05 power_mw=28.524 period_ns=0.88889
   setup_slack_ns=0.036841 hold_slack_ns=0.009111 ...
   SIGNOFF PASS hxe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

CI (``.ci/run`` on a clean clone with an empty HOME) passed at c4eb256, ``make test`` in 350 s.
