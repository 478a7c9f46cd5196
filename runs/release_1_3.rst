Release 1.3
===========

Release 1.3 is commit eca76fa: release 1.2's RTL, layout, constraints and flow settings, with the testbench
opened for the load restart's test (``load_restart.rst``) and for the survivors of three further mutant draws
(``mutant_draws.rst``), the floorplan check's new spare rules, and the records of the ECO's hold margin
(``hold_margin.rst``) and of the clock skew (``clock_skew.rst``). From a clean checkout of eca76fa, with an
empty build folder and an empty HOME, we ran the three steps of a release one after the other (runs
``signoff-11``, ``handoff-7`` and ``release-4``). ``make signoff`` ran with ``--record``; the figures did not
move, so ``runs/signoff.csv`` is unchanged and the release commit is the one that was built.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6   # 1,955 s
   make handoff                                         # 313 s
   signoff run signoff/hxe.toml --release -j 6          # 1,482 s, its own output folder

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``make signoff``: floorplan check after placement, of the ECO output and of the final layout
     - FLOORPLAN CHECK PASS, three times; 54,157 placed cells without the 416 spares, 1.2% over the plan's
       53,540; 26 tie nets holding 754 spare inputs, 52 of 52 spare flops on the ``scan_en`` network
   * - ``make signoff``: the spare cluster table of the integration notes
     - the final layout's table equals ``doc/spare_clusters.rst``
   * - ``make signoff``: equivalence of the final netlist
     - EQUIVALENT, exit 0
   * - ``make signoff``: scan shift, reset check, SLVT share
     - SCAN SHIFT PASS: 17 chains; RESET CHECK PASS (RTL and netlist); SLVT 5.6% (3,071 of 54,573)
   * - ``make signoff``: the whole sign-off run
     - SIGNOFF PASS hxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``make handoff``
     - scan enable within 785.9 ps, one shift cycle; HANDOFF CHECK PASS
   * - ``signoff run --release``
     - SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (release)

The release run compared the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed
   figures: bench_cycles=4060 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12
   bench_rx_hit_latency_cycles=5 synth_cells=48821 die_area_um2=31166 core_area_um2=28022
   cell_area_um2=9116.8 wire_length_um=5.1965e+05 power_mw=28.523 period_ns=0.88889
   setup_slack_ns=0.036841 hold_slack_ns=0.008157 ...

The layout is release 1.2's. ``scripts/compare_layouts.py`` against the clean build of release 1.2 (the build
that signoff-10 judged) gave:

.. code-block:: text

   DEF sha256 afa3aaa9e0211ea57005d90ccb8e82844b090ab009b31743f9b5cdba76d4f9c6 (both)
   GDS sha256 without dates ce5c0878ae8b968f57784006aae4475772d63002fbbe781898c3baa66cc1c2bd,
       11344393 records, 293 with dates (both)
   LAYOUTS EQUAL

Lines of signoff-11's report:

.. code-block:: text

   setup/func/SS   0.036841 ns  u_premul.g_cmul[3].u_cmul.opnd_half_im[9]$_DFF_P_/QN to ...prod_im_save[18]$_DFF_P_/D
   hold/func/FF    0.008157 ns  rx_valid[6] to u_rx_deframe.g_link[6].u_capture_gate.u_icg/ENA
   hold/func/SS    0.020679 ns  ld_data[61] to u_link_load.g_beat[3].g_full.beat_data[61]$_DFF_P_/D
   ir drop/VSS     1.0017 % (at most 3), 7.01 mV at u_tx_frame.g_staging[1].u_staging.u_macro
   clocks slew/func/TT  43.08 ps (at most 60); 0 of 12516 pins over
   drc: the deck ran on 65 of the die's 325 windows; 83787 markers lie in 18 rules that stock blocks break too
   PASS  mutants      2 of 2 items passed (30 of 30, 20 of 20)
   PASS  gatesim      24 of 24 items passed

The GDS files differ only in the dates of their library and structure records. The hand-off views (LEF,
both Liberty models, netlist, SPEF, both SDC files) have the same sha256 as handoff-6's. Every figure of
signoff-11's report equals signoff-10's except the bench's simulation time (2.04 s against 1.37 s on a busy
machine; the loads run grew from 8,473 to 16,723 simulated cycles, and the other runs by about 5,500
together). Sign-off's mutant draw catches 30 of 30 and 20 of 20, with 99.7% of lines and 99.5% of
branches covered, as before, and the gate-level check passes all 24 runs on both netlists from every start.

The figures of release 1.2 therefore stand for release 1.3: setup +36.8 ps (func SS), hold +8.2 ps (FF) and
+20.7 ps (SS), 28.52 mW at the workload, IR drop 1.00% (VSS) and 0.81% (VDD), skew 76.3 ps, clock slew 43.1 ps
at typical, port registers 36.3 ps from the mean arrival, 519,654 um of wire, 0 DRC markers beyond a stock
block's in the deck's 65 windows (``release_1_2.rst``).

CI (``.ci/run`` on a clean clone at eca76fa with an empty HOME) passed in 416 s for ``make test``, 7 min in
all.

The RTL is release 1.1's. The bench at K = 3 (``make bench-size``) passed its twelve runs on the new bench
(runs ``bench-size-restart`` and the stand-in of ``mutant_draws.rst``).
