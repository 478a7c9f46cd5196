Runs
====

One row for each run that decided something. Figures are at the slow corner unless a column says
otherwise; WNS and TNS at placement are estimates without a clock tree. The record of each run is in the file
named in the last column. ``signoff.csv`` holds the figures of the last recorded sign-off run of each level,
and the pictures ``place.png``, ``layout.png``, ``layout_1g25.png``, ``place_square.png``, ``layout_square.png``
and ``layout_lp.png`` are drawn by ``make pictures`` (``flow/picture.py``) from release 1.8's placed and final
DEFs, those of signoff-18.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-k3
     - 7dc356b
     - synthesis, NUM_CMUL = 3
     - +10 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 6,213 (38,987 cells)
     - ``synthesis.rst``
   * - synth-k6
     - 7dc356b
     - synthesis, NUM_CMUL = 6
     - +2 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 7,442 (47,568 cells)
     - ``synthesis.rst``
   * - place base
     - afb1b30 (parent)
     - placement, NUM_CMUL = 3
     - -260.5
     - -32,518
     - not run
     - 11.0%
     - not run
     - 44,055 cells
     - ``place_slices.rst``
   * - place r9
     - afb1b30
     - placement, NUM_CMUL = 3
     - +25.7
     - 0
     - not run
     - 1.0%
     - not run
     - 7,465 (42,172 cells)
     - ``place_slices.rst``
   * - place k6
     - afb1b30
     - placement, NUM_CMUL = 6
     - +17.8
     - 0
     - not run
     - 0.3%
     - not run
     - 51,363 cells
     - ``place_slices.rst``
   * - place k6b
     - 5348452
     - placement, NUM_CMUL = 6, port buffers, macros on track
     - +18.7
     - 0
     - not run
     - 0.6%
     - not run
     - 54,621 cells
     - ``place_slices.rst``
   * - signoff-1
     - 82d5fd8
     - whole sign-off
     - +44.8
     - 0
     - +8.3
     - 0 (global route)
     - 0
     - 9,887 (63,817 cells)
     - ``signoff_1.rst``
   * - signoff-2
     - 09d0cf9
     - whole sign-off
     - +11.7
     - 0
     - +13.0
     - 0 (global route)
     - 137
     - 10,190 (67,263 cells)
     - ``signoff_2.rst``
   * - signoff-3
     - 9f5a3eb
     - whole sign-off
     - +61.9
     - 0
     - +12.1
     - 0 (global route)
     - 345
     - 9,874 (63,370 cells)
     - ``signoff_3.rst``
   * - signoff-4
     - 034813e
     - make signoff, clean checkout
     - +23.8
     - 0
     - +10.1
     - 0 (global route)
     - 0
     - 9,858 (63,428 cells)
     - ``signoff_4.rst``
   * - signoff-5
     - 034813e
     - whole sign-off, SIGNOFF PASS
     - +23.8
     - 0
     - +10.1
     - 0 (global route)
     - 0
     - 9,858 (63,428 cells)
     - ``signoff_5.rst``
   * - signoff-6
     - a543828
     - make signoff, clean checkout, SIGNOFF PASS
     - +23.8
     - 0
     - +10.1
     - 0 (global route)
     - 0
     - 9,858 (63,428 cells)
     - ``signoff_6.rst``
   * - hold-diag
     - a543828
     - clock tree of signoff-6's placement, before repair
     - not judged
     - not judged
     - -43.3 (FF, before repair)
     - not run
     - not run
     - 5,272 scan inputs under 15 ps at FF
     - ``hold_buffers.rst``
   * - hold-a
     - 5528f7c
     - final stage: chains along the tree, 9 ps margin, delay cells
     - +25.2 (flow)
     - 0
     - +8.1 (FF, flow)
     - 0 (global route)
     - 0 (router)
     - 9,244 (56,585 cells)
     - ``hold_buffers.rst``
   * - hold-b
     - 5528f7c + scan-enable groups
     - final stage
     - +54.2 (flow)
     - 0
     - +9.8 (FF, flow)
     - not recorded
     - 0 (router)
     - 55,786 cells (flow), SLVT 18.4%
     - ``hold_buffers.rst``
   * - hold-c
     - hold-b + delay cells at inputs
     - final stage
     - +25.9 (flow)
     - 0
     - +7.6 (FF, flow)
     - 0 (global route)
     - 0 (router)
     - 56,134 cells (flow)
     - ``hold_buffers.rst``
   * - signoff-7a
     - 5528f7c (parent)
     - whole sign-off, FAIL: parasitics on 34 scan nets
     - +28.8
     - 0
     - +7.7
     - 0 (global route)
     - not run
     - 9,244
     - ``signoff_7.rst``
   * - signoff-7
     - 5528f7c
     - whole sign-off, --record, SIGNOFF PASS
     - +28.8
     - 0
     - +7.7
     - 0 (global route)
     - 0
     - 9,244 (56,585 cells)
     - ``signoff_7.rst``
   * - bench-k6, bench-k3
     - 17ab13d
     - bench at NUM_CMUL = 6 (sign-off) and 3 (make bench-size)
     - not run
     - not run
     - not run
     - not run
     - not run
     - interval 3 and 6 cycles
     - ``bench_size.rst``
   * - handoff-1, handoff-2
     - d1f2b25
     - make handoff and make handoff-selftest
     - +25.4 (hand-off SDC)
     - 0
     - +8.1 (FF)
     - not run
     - not run
     - models within 3.0 ps of the block
     - ``handoff.rst``
   * - drc-1 to drc-10
     - 5528f7c
     - drc alone, seeds 1 to 10, PASS each
     - not run
     - not run
     - not run
     - not run
     - 0 beyond stock; 193 of 325 windows drawn with signoff-7
     - 9,244
     - ``drc_windows.rst``
   * - signoff-8
     - 1e267b5
     - make signoff, clean checkout, empty build, SIGNOFF PASS
     - +28.8
     - 0
     - +7.7
     - 0 (global route)
     - 0
     - 9,244 (56,585 cells)
     - ``release_1_0.rst``
   * - handoff-3
     - 1e267b5
     - make handoff after signoff-8, HANDOFF CHECK PASS
     - +25.4 (hand-off SDC)
     - 0
     - +8.1 (FF)
     - not run
     - not run
     - models within 3.0 ps of the block
     - ``release_1_0.rst``
   * - release-1
     - 1e267b5
     - signoff run --release, SIGNOFF PASS (release 1.0)
     - +28.8
     - 0
     - +7.7
     - 0 (global route)
     - 0
     - 9,244 (56,585 cells)
     - ``release_1_0.rst``
   * - cells-count, cells-removal
     - c31ecbc
     - count of release 1.0's cells by step and unit; repair buffers taken out in the timer
     - not run
     - not run
     - not run
     - not run
     - not run
     - 56,585 cells
     - ``cell_classes.rst``
   * - power-a
     - c31ecbc
     - power split of signoff-8 by part and unit; RTL gates tried, bench at K = 6 and 3
     - not run
     - not run
     - not run
     - not run
     - not run
     - 30.45 mW
     - ``power.rst``
   * - handoff-4
     - 04c6c24
     - make handoff and handoff-selftest on release 1.0's layout, clock pins and shift added, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - clock pins within 2.7 ps
     - ``handoff.rst``
   * - gpl0
     - c31ecbc + changes
     - stages to final: no placement-time buffers, hold repair under the margin only
     - +25.0 (own)
     - 0
     - +5.5 (FF, own)
     - not recorded
     - 0
     - 53,721 stage cells
     - ``cell_recovery.rst``
   * - se, comb, ports
     - c31ecbc + changes
     - stages to the clock tree: full scan-enable groups alone, with gpl0, and without port buffers; carried on as comb2 and ports2
     - -56.2 (se, clock tree)
     - not recorded
     - not recorded
     - not run
     - not run
     - 52,996 / 51,227 / 50,683 placed
     - ``cell_recovery.rst``
   * - comb2
     - 3ca3a95
     - stages to final: gpl0 with full scan-enable groups
     - +19.1 (own)
     - 0
     - +5.3 (FF, own)
     - not recorded
     - 0
     - 53,059 stage cells
     - ``cell_recovery.rst``
   * - ports2, comb3, comb4, ctsbuf
     - comb2 + one change
     - stages to final or route: no port buffers, earlier macro clocks, hold cells behind port buffers, mixed clock buffers; all dropped
     - see record
     - see record
     - see record
     - not recorded
     - 0
     - 53,205 to 53,287
     - ``cell_recovery.rst``
   * - cand1
     - 3ca3a95
     - signoff --only slack, electrical, clocks, placement, power, ir on comb2's layout, PASS
     - +32.5
     - 0
     - +2.8 (FF)
     - not run
     - not run
     - 9,093 (53,413 cells), 30.85 mW
     - ``cell_recovery.rst``
   * - cand2
     - 102c90a
     - stages to final and signoff --only slack, electrical, placement, power, PASS
     - +48.4
     - 0
     - +5.3 (FF)
     - not recorded
     - 0
     - 9,149 (54,113 cells), 29.13 mW
     - ``cell_recovery.rst``
   * - tie
     - 1ad162d
     - stages to final at 4 threads, the planned size
     - +33.2 (own)
     - 0
     - +6.8 (FF, own)
     - not recorded
     - 0
     - 53,540 cells
     - ``cell_recovery.rst``
   * - signoff-9a
     - 4a1058b
     - make signoff, clean checkout: stopped at the feed-point check, whose file was the old layout's
     - not run
     - not run
     - not run
     - not run
     - not run
     - 53,540 cells
     - ``release_1_1.rst``
   * - signoff-9b
     - 413f641
     - make signoff, clean checkout: SIGNOFF FAIL, the RTL check could not read the gated counters
     - met (not recorded)
     - 0
     - met (not recorded)
     - not recorded
     - 0
     - 53,540 cells
     - ``release_1_1.rst``
   * - signoff-9
     - deddff3
     - make signoff --record, clean checkout, empty build, SIGNOFF PASS
     - +69.6
     - 0
     - +5.2
     - 0 edges short of tracks (3,140 tracks over the adjusted capacity, global route)
     - 0
     - 9,117 (53,442 cells), 29.45 mW
     - ``release_1_1.rst``
   * - handoff-5
     - b1396fa
     - make handoff after signoff-9, HANDOFF CHECK PASS
     - +57.4 (hand-off SDC)
     - 0
     - +5.2 (FF)
     - not run
     - not run
     - models within 1.03 ps of the block
     - ``release_1_1.rst``
   * - release-2
     - b1396fa
     - signoff run --release, SIGNOFF PASS (release 1.1)
     - +69.6
     - 0
     - +5.2
     - 0 edges short of tracks (3,140 tracks over the adjusted capacity, global route)
     - 0
     - 9,117 (53,442 cells)
     - ``release_1_1.rst``
   * - bench-k3-b
     - deddff3
     - make bench-size on the released RTL, 12 of 12 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - interval 6 cycles
     - ``release_1_1.rst``
   * - rebuild-1.0
     - 1e267b5
     - make gds on a clean checkout of release 1.0: the final DEF of signoff-7 byte for byte
     - +25.2 (own)
     - 0
     - +8.1 (FF, own)
     - not recorded
     - 0
     - 56,585 cells
     - ``release_1_1.rst``
   * - rebuild-1.1
     - b61e7fd
     - make final on a clean checkout after the via resistances were read from the platform: release 1.1's placed, routed and final DEF byte for byte, the ECO's SPEF the same but for its date
     - +56.0 (own)
     - 0
     - +6.6 (FF, own)
     - not recorded
     - 0
     - 53,442 cells
     - ``release_1_1.rst``
   * - spares
     - c698100 with 557bff7's tie net name
     - release 1.1's flow with spare clusters, final, partial sign-off: hold SS -0.04 ps and scan-enable slew fail
     - +42.7
     - 0
     - +2.1 (FF), -0.04 (SS)
     - not recorded
     - not run
     - 9,211 (54,504 cells, 416 spares), 29.26 mW
     - ``tapeout_base.rst``
   * - base0
     - 228f4d9
     - spares, setup repair of failing paths on routes, scan-enable tree of eight above level 0; final, partial sign-off passes
     - +27.4
     - 0
     - +2.0 (FF)
     - not recorded
     - not run
     - 9,184 (54,174 cells), 29.11 mW
     - ``tapeout_base.rst``
   * - tagregion
     - 228f4d9
     - base0 with the reorder tag-field flops in a region under the link store (a change to 2_place.tcl that was not kept): global routing fails
     - not run
     - not run
     - not run
     - 134% of capacity near (151.6, 1.1) um
     - not run
     - not measured
     - ``tapeout_base.rst``
   * - ctsbuf
     - 228f4d9 with e9fad16's sizing
     - base0 with clock buffers sized to 55 ps at SS after the tree; final, partial sign-off passes
     - +36.8
     - 0
     - +5.3 (FF)
     - not recorded
     - not run
     - 9,114 (54,529 cells), 28.52 mW
     - ``tapeout_base.rst``
   * - base2
     - e9fad16
     - base0, sized clock buffers, ECO hold to 9 ps; final, partial sign-off passes
     - +36.8
     - 0
     - +8.2 (FF)
     - not recorded
     - not run
     - 9,117 (54,573 cells), 28.52 mW
     - ``tapeout_base.rst``
   * - signoff-10
     - a0e954b
     - make signoff --record, clean checkout, empty build, SIGNOFF PASS (release 1.2)
     - +36.8
     - 0
     - +8.2
     - not recorded
     - 0
     - 9,117 (54,573 cells, 416 spares), 28.52 mW
     - ``release_1_2.rst``
   * - handoff-6
     - 6a889ad
     - make handoff after signoff-10, HANDOFF CHECK PASS
     - not recorded
     - 0
     - +8.2 (FF)
     - not run
     - not run
     - models within 1.60 ps of the block
     - ``release_1_2.rst``
   * - release-3
     - 6a889ad
     - signoff run --release, SIGNOFF PASS (release 1.2)
     - +36.8
     - 0
     - +8.2
     - not recorded
     - 0
     - 9,117 (54,573 cells)
     - ``release_1_2.rst``
   * - rebuild-1.1b
     - b1396fa
     - make gds on a clean checkout of release 1.1: signoff-9's final DEF byte for byte
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - 53,442 cells
     - ``release_1_2.rst``
   * - drc-12-1 to drc-12-126
     - a0e954b
     - the drc check alone on release 1.2's final layout, seeds 1 to 29, 101 to 124 and 126: 55 draws with signoff-10's
     - not run
     - not run
     - not run
     - not run
     - 0 in every run; 287 of 325 squares drawn (88%), 243 of 258 not under a macro (94%)
     - not measured
     - ``drc_coverage.rst``
   * - skew-1
     - 6fa9867
     - make clock-skew on release 1.2's final layout with signoff-10's timing: 76.3 ps of skew at SS, 28.4 ps for the same tree before the sizing pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - ``clock_skew.rst``
   * - porthold-1
     - 7af39f9
     - make port-hold on release 1.2's final layout against signoff-10: every port path of the ECO's timing session paired with sign-off's
     - not run
     - not run
     - +9.1 (FF, ECO's session), +8.2 at sign-off; port paths at most 1.4 ps (FF) and 0.7 ps (SS) worse at sign-off
     - not run
     - not run
     - unchanged
     - ``hold_margin.rst``
   * - bench-restart
     - 74f2dd9
     - design, bench and coverage checks; 12 of 12 runs pass, loads run 16,723 cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - clear 3.001 to 4.000 T after e1 at 15 phases
     - ``load_restart.rst``
   * - gatesim-restart
     - 74f2dd9
     - gate-level check on release 1.2's synthesized and final netlists, 24 of 24 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - the same 15 clears
     - ``load_restart.rst``
   * - bench-size-restart
     - 74f2dd9
     - make bench-size at K = 3, 12 of 12 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - the same 15 clears
     - ``load_restart.rst``
   * - mutants-restart
     - 74f2dd9
     - mutants check, 30 of 30 and 20 of 20 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - ``load_restart.rst``
   * - restart-fault-1 to restart-fault-7
     - 74f2dd9
     - bench check with one planted fault each (tests/cases/load_restart_*.patch); the loads run fails in each
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - ``load_restart.rst``
   * - mutants-seed1 to mutants-seed3, main, main-before
     - eb112f9 (main-before d1d6dc0)
     - mutant draws of seeds 1 to 3 and the main draw with coverage; 27, 30 and 30 of 30, 20, 19 and 19 of 20 (on d1d6dc0's bench 26, 28 and 29 of 30, 17, 18 and 18 of 20)
     - not run
     - not run
     - not run
     - not run
     - not run
     - main: 30 of 30, 20 of 20, lines 99.7%, branches 99.5%
     - ``mutant_draws.rst``
   * - gates-synth
     - eb112f9
     - the twelve bench runs on the netlist of make synth in the simulator, from an unknown and three random starts, all pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - ``mutant_draws.rst``
   * - signoff-11
     - eca76fa
     - make signoff --record, clean checkout, empty build, SIGNOFF PASS (release 1.3); figures as signoff-10's, final DEF byte for byte release 1.2's
     - +36.8
     - 0
     - +8.2
     - not recorded
     - 0
     - 9,117 (54,573 cells, 416 spares), 28.52 mW
     - ``release_1_3.rst``
   * - handoff-7
     - eca76fa
     - make handoff after signoff-11, HANDOFF CHECK PASS; views equal to handoff-6's
     - not recorded
     - 0
     - +8.2 (FF)
     - not run
     - not run
     - models within 1.60 ps of the block
     - ``release_1_3.rst``
   * - release-4
     - eca76fa
     - signoff run --release, SIGNOFF PASS (release 1.3)
     - +36.8
     - 0
     - +8.2
     - not recorded
     - 0
     - 9,117 (54,573 cells)
     - ``release_1_3.rst``
   * - rebuild-1.3a
     - e796711
     - make gds check-layout on a clean checkout with an empty build: final DEF byte for byte release 1.2's, GDS equal without its dates (scripts/compare_layouts.py); FLOORPLAN CHECK PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - 54,573 cells
     - ``release_1_3.rst``
   * - porthold-2, skew-2
     - 99c7218
     - make port-hold clock-skew on signoff-11's build, with the one shared extraction of the final layout: the figures of porthold-1 and skew-1 (port paths at most 1.38 ps worse at FF and 0.74 ps at SS at sign-off; skew 28.4 ps before sizing, 76.3 ps at sign-off)
     - not run
     - not run
     - +8.2 (FF) at sign-off
     - not run
     - not run
     - unchanged
     - ``hold_margin.rst``, ``clock_skew.rst``
   * - bench-eco1
     - 2db3404
     - the ECO level (hxe-eco1) lock, design and bench checks with the patched bench on the patched RTL: pass, twelve runs in 1.83 s; gate simulation of the patched synthesis from three random starts and all ones: pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - ``eco1.rst``
   * - complete-fault-1 to -12
     - 1846edf, 61d7c8c
     - the patched bench with one planted fault of tests/cases/load_complete_*.patch each: every run fails in the check it was written for
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - ``eco1.rst``
   * - eco1-edit
     - 629f8f0
     - ECO edit stage on release 1.3's final database: 6 spares taken, 14 changed nets; equiv and rtl pass on the edited DEF, equiv fails on a NOR fed from the wrong address bit
     - +68.6 (estimate, new paths)
     - 0
     - +51.7 (FF, estimate)
     - not run
     - not run
     - unchanged
     - ``eco1.rst``
   * - eco1-route-trial, eco1-route
     - aecb275, 30cff66
     - the changed nets routed in a second session with 58,922 nets held as special wiring, spliced; every held net equal to release 1.3's; 0 router violations; frozen 0 cells added, removed, resized, moved, 14 nets rerouted
     - +36.8
     - 0
     - +9.1 (FF)
     - 0 (14 nets)
     - 0 router
     - 9,117 (54,573 cells)
     - ``eco1.rst``
   * - eco1-signoff-1
     - 3dea68a
     - signoff run signoff/hxe_eco1.toml on the working build: every check passes but record (no row yet)
     - +36.8
     - 0
     - +9.1 (FF)
     - not recorded
     - 0
     - 9,117 (54,573 cells), 28.52 mW
     - ``eco1.rst``
   * - eco1-drc-30, -19, -120, -27, -116
     - 3dea68a
     - signoff --only drc --seed N on the ECO's layout, seeds chosen so that their draws hold the changed wires: with sign-off's draw they hold all 15 squares of the changed wires (scripts/drc_coverage.py --nets: DRC COVERAGE PASS), 186 of 325 squares in all
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's
     - unchanged
     - ``eco1.rst``
   * - ci-1.4
     - c4eb256
     - .ci/run on a clean clone with an empty HOME: make test passed in 350 s, the ECO level's lock, design and bench checks and the held-net comparison's bad case included
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - ``release_1_4.rst``
   * - signoff-12
     - c4eb256
     - make signoff --record, clean checkout, empty build and HOME: SIGNOFF PASS hxe (28 passed) and hxe-eco1 (29 passed), the project's checks on both levels; release 1.3's final DEF byte for byte, the ECO's equal to eco1-signoff-1's; runs/signoff.csv gains the hxe-eco1 rows (commit 4761a44)
     - +36.8
     - 0
     - +9.1 (FF, ECO), +8.2 (FF, release 1.3)
     - not recorded
     - 0
     - 9,117 (54,573 cells), 28.52 mW
     - ``release_1_4.rst``
   * - handoff-8
     - c4eb256
     - make handoff after signoff-12, from the ECO's layout: ABSTRACT COMPARISON PASS, HANDOFF CHECK PASS
     - not recorded
     - 0
     - +9.1 (FF)
     - not run
     - not run
     - models within 1.60 ps of the block
     - ``release_1_4.rst``
   * - release-5
     - 4761a44 (clean checkout of c4eb256 with its record)
     - signoff run signoff/hxe.toml --release: SIGNOFF PASS hxe: 29 passed, record 19 of 19
     - +36.8
     - 0
     - +8.2
     - not recorded
     - 0
     - 9,117 (54,573 cells)
     - ``release_1_4.rst``
   * - release-6
     - 4761a44 (clean checkout of c4eb256 with its record)
     - signoff run signoff/hxe_eco1.toml --release: SIGNOFF PASS hxe-eco1: 30 passed, record 19 of 19
     - +36.8
     - 0
     - +9.1
     - not recorded
     - 0
     - 9,117 (54,573 cells)
     - ``release_1_4.rst``
   * - grade-trial
     - 7e47d94 with the grade's clock tree block taken out
     - 1.25 GHz grade, first trial to final layout: synthesis at 800 ps in release 1.3's frame, placement before repair -400.7 ps, flow's final +7.8 ps
     - +7.8 (flow)
     - 0
     - +7.3 (FF, flow)
     - 3,861
     - 0 (router)
     - 9,179 (55,158 cells)
     - ``grade_diagnosis.rst``
   * - grade-trial-timing
     - 7e47d94 as above
     - signoff --only slack, clocks, electrical, sdc, constrained, exceptions, parasitics, corners on grade-trial: 8 passed; skew 79.3 ps
     - +20.0
     - 0
     - +4.7 (FF)
     - 3,861
     - not run
     - 9,179 (55,158 cells)
     - ``grade_diagnosis.rst``
   * - grade-attempt-1
     - 7e47d94
     - clock tree kept at BUFx12f, no sizing pass, to final layout
     - -7.4 (flow)
     - -7.4 (flow)
     - +8.7 (FF, flow)
     - 2,744
     - 0 (router)
     - 9,203 (54,736 cells)
     - ``grade_clock_tree.rst``
   * - grade-attempt-1-timing
     - 7e47d94
     - signoff --only slack, clocks on grade-attempt-1: both pass; skew 25.7 ps
     - +4.8
     - 0
     - +9.2 (FF)
     - 2,744
     - not run
     - 9,203 (54,736 cells)
     - ``grade_clock_tree.rst``
   * - grade-full-1
     - 7e47d94
     - whole sign-off of grade-attempt-1: SIGNOFF FAIL, electrical (scan enable slew 370.6 ps against 320 ps) and record (no row yet); 28 passed, 32.44 mW
     - +4.8
     - 0
     - +9.2 (FF)
     - 2,744
     - 0
     - 9,203 (54,736 cells)
     - ``grade_slew_margin.rst``
   * - grade-attempt-2
     - c2996d1
     - slew and load repair on the global routes with 20% in hand, to final layout
     - -9.4 (flow)
     - -17.1 (flow)
     - +9.5 (FF, flow)
     - 2,744
     - 0 (router)
     - 9,202 (54,732 cells)
     - ``grade_slew_margin.rst``
   * - grade-signoff-1
     - c2996d1
     - signoff run signoff/hxe_1g25.toml --record on grade-attempt-2: SIGNOFF PASS hxe-1g25, 29 passed; skew 26.2 ps, 32.43 mW
     - +4.1
     - 0
     - +9.2 (FF)
     - 2,744
     - 0
     - 9,202 (54,732 cells)
     - ``grade_signoff.rst``
   * - grade-drc-1 to grade-drc-12
     - c2996d1 (the layout of grade-signoff-1)
     - signoff run signoff/hxe_1g25.toml -j 2 --only drc --seed 1 to 12: each passes; with grade-signoff-1's draw 223 of 325 squares (69%)
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's
     - 9,202 (54,732 cells)
     - ``grade_signoff.rst``
   * - ci-1.5
     - ab63562
     - .ci/run on a clean clone with an empty HOME: make test passed in 465 s, with the grade's bench at 800 ps, placement, early check and floorplan check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``grade_signoff.rst``
   * - grade-handoff-1
     - 692ff5d
     - make handoff on the working build: release 1.4's views and the grade's, ABSTRACT COMPARISON PASS and HANDOFF CHECK PASS for both; the grade's models within 2.33 ps of the router
     - not recorded
     - 0
     - +9.2 (FF)
     - not run
     - not run
     - 9,202 (54,732 cells)
     - ``grade_signoff.rst``
   * - signoff-13
     - 692ff5d
     - make signoff --record, clean checkout, empty build and HOME: SIGNOFF PASS hxe, hxe-eco1 and hxe-1g25 with the project's checks on all three, then the grade's skew report stopped on a byte-code folder in flow/ that the ECO level's skew report had left (fixed in 384d5b2)
     - +4.1 (grade), +36.8
     - 0
     - +9.2 (FF, grade)
     - not recorded
     - 0
     - 9,202 (54,732 cells, grade)
     - ``release_1_5.rst``
   * - signoff-14
     - 384d5b2
     - make signoff --record, clean checkout, empty build and HOME: SIGNOFF PASS hxe (28 passed), hxe-eco1 (29) and hxe-1g25 (29), the project's checks on all three levels, skew 76.3 ps (ECO level) and 26.2 ps (grade) at SS; runs/signoff.csv written again unchanged; the three final DEFs byte for byte those of signoff-12 and grade-signoff-1
     - +4.1 (grade), +36.8
     - 0
     - +9.2 (FF, grade), +9.1 (FF, ECO)
     - not recorded
     - 0
     - 9,202 (54,732 cells, grade), 32.43 mW
     - ``release_1_5.rst``
   * - handoff-9
     - 384d5b2
     - make handoff after signoff-14: release 1.4's views and the grade's, ABSTRACT COMPARISON PASS and HANDOFF CHECK PASS for both; models within 1.60 ps (release 1.4) and 2.33 ps (grade) of the router
     - not recorded
     - 0
     - +9.2 (FF, grade)
     - not run
     - not run
     - 9,202 (54,732 cells, grade)
     - ``release_1_5.rst``
   * - release-7
     - 384d5b2
     - signoff run signoff/hxe.toml --release: SIGNOFF PASS hxe: 29 passed, record 19 of 19
     - +36.8
     - 0
     - +8.2
     - not recorded
     - 0
     - 9,117 (54,573 cells)
     - ``release_1_5.rst``
   * - release-8
     - 384d5b2
     - signoff run signoff/hxe_eco1.toml --release: SIGNOFF PASS hxe-eco1: 30 passed, record 19 of 19
     - +36.8
     - 0
     - +9.1
     - not recorded
     - 0
     - 9,117 (54,573 cells)
     - ``release_1_5.rst``
   * - release-9
     - 384d5b2
     - signoff run signoff/hxe_1g25.toml --release: SIGNOFF PASS hxe-1g25: 30 passed, record 19 of 19
     - +4.1
     - 0
     - +9.2
     - not recorded
     - 0
     - 9,202 (54,732 cells)
     - ``release_1_5.rst``
   * - grade-drc-13 to grade-drc-26
     - 384d5b2 (the grade's layout of signoff-14, the DEF of grade-signoff-1)
     - signoff run signoff/hxe_1g25.toml -j 2 --only drc --seed 13 to 26, with seeds 1 to 12 drawn again to the same windows: each passes; with signoff-14's and release-9's draws 263 of 325 squares (81%), 230 of the 258 not mostly under a macro (89%)
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's
     - 9,202 (54,732 cells)
     - ``grade_signoff.rst``
   * - ci-1.5b
     - 937cedf
     - .ci/run on a clean clone with an empty HOME: make test passed in 455 s, with the grade's bench at 800 ps, placement, early check and floorplan check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_5.rst``
   * - grade-attempt-3
     - d913ff8 with the grade's clock buffer sizes set to BUFx8, BUFx10 and BUFx12f (not committed)
     - clock tree sized without BUFx4 and BUFx6f, to final layout, then signoff --only slack, clocks, electrical, power, ir (all pass) and the skew report: skew 60.8 ps against the aim of 40, clock tree 3.55 mW (-0.50), block 31.91 mW; not taken
     - +20.8
     - 0
     - +6.9 (FF)
     - not recorded
     - not run
     - 9,173 (54,772 cells)
     - ``grade_clock_tree.rst``
   * - ci-1.5c
     - 86ac8d4
     - .ci/run on a clean clone with an empty HOME: make test passed in 508 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_5.rst``
   * - ci-1.5d
     - ff48987
     - .ci/run on a clean clone with an empty HOME after the stages' shared inputs were found by file type: make test passed in 485 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_5.rst``
   * - square-trial-1
     - 3bd3f2d
     - square derivative, first trial to final layout: placement before repair -283.7 ps, no overflow at placement, 173 tracks over the adjusted capacity at global routing (all with free tracks), flow's final +23.6 ps
     - +23.6 (flow)
     - 0
     - +9.2 (FF, flow)
     - 0 at placement, 173 at global routing
     - 0 (router)
     - 9,096 (53,724 cells)
     - ``square_place.rst``
   * - square-signoff-1
     - 3bd3f2d (the layout of square-trial-1)
     - signoff run signoff/hxe_square.toml: 29 passed, record failed (no row for hxe-square yet)
     - +39.8
     - 0
     - +7.8 (FF), +19.9 (SS)
     - not recorded
     - 0
     - 9,096, 28.73 mW
     - ``square_comparison.rst``
   * - square-signoff-2
     - 3bd3f2d (the same layout)
     - signoff run ... --record: SIGNOFF PASS hxe-square (29 passed); skew 23.3 ps at SS (make square-clock-skew)
     - +39.8
     - 0
     - +7.8 (FF), +19.9 (SS)
     - not recorded
     - 0
     - 9,096, 28.73 mW
     - ``square_comparison.rst``
   * - square-handoff-1
     - 3bd3f2d (the same layout)
     - make square-handoff: HANDOFF CHECK FAIL, 4 faults: the functional model's shift arcs of scan_in[1] and scan_in[16] 5.2 to 7.2 ps more pessimistic than the block's timing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``square_signoff.rst``
   * - square-trial-2
     - working tree after 3bd3f2d: chains matched to their ports, port buffers under the ports
     - square derivative to final layout
     - +27.9 (flow)
     - 0
     - +9.5 (FF, flow)
     - not recorded
     - 0 (router)
     - not recorded
     - ``square_signoff.rst``
   * - square-handoff-2
     - the layout of square-trial-2
     - make square-handoff: HANDOFF CHECK FAIL, 3 faults, scan_in[15] and scan_in[16] 5.2 to 7.1 ps pessimistic; both chains start on a flop whose D is tied low
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``square_signoff.rst``
   * - square-trial-3
     - 7b5676f
     - square derivative to final layout, chains starting on a flop with a live D
     - +22.0 (flow)
     - 0
     - +4.8 (FF, flow)
     - 175 tracks at global routing (all with free tracks)
     - 0 (router)
     - not recorded
     - ``square_signoff.rst``
   * - square-signoff-3
     - 7b5676f (the layout of square-trial-3)
     - signoff run ... --record: SIGNOFF PASS hxe-square (29 passed), but hold at FF +3.4 ps on dem_face[2], below the 5 ps kept for the top level; its figures were not committed
     - +34.6
     - 0
     - +3.4 (FF), +17.8 (SS)
     - not recorded
     - 0
     - not recorded
     - ``square_signoff.rst``
   * - square-trial-4
     - 837c61f
     - square derivative to final layout, the ECO stage's hold margin 13 ps: 432 cells added against 72
     - +22.0 (flow)
     - 0
     - +12.8 (FF, flow)
     - 175 tracks at global routing (all with free tracks)
     - 0 (router)
     - 9,120 (54,126 cells)
     - ``square_signoff.rst``
   * - square-signoff-4
     - 837c61f (the layout of square-trial-4, final DEF sha256 9ed5b29f...)
     - signoff run ... --record: SIGNOFF PASS hxe-square (29 passed), the project's checks passing (make square-checks), skew 21.9 ps at SS
     - +34.6
     - 0
     - +12.1 (FF), +16.9 (SS)
     - not recorded
     - 0
     - 9,120 (54,126 cells), 28.69 mW
     - ``square_signoff.rst``
   * - square-handoff-4
     - 837c61f (the same layout)
     - make square-handoff: ABSTRACT COMPARISON PASS (pin order), HANDOFF CHECK PASS, 7,472 arcs within 1.29 ps, scan arcs within 0.74 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``square_signoff.rst``
   * - square-handoff-3
     - 7b5676f (the layout of square-trial-3)
     - make square-handoff: ABSTRACT COMPARISON PASS (pin order), HANDOFF CHECK PASS, scan arcs within 0.73 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``square_signoff.rst``
   * - ci-1.6a
     - 86a260b
     - .ci/run on a clean clone with an empty HOME, beside six DRC draws: make test, now with the square derivative's placement, early check and floorplan check, passed in 731 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``square_signoff.rst``
   * - square-drc-1 to square-drc-12
     - 837c61f (the layout of square-signoff-4)
     - signoff run signoff/hxe_square.toml -j 2 --only drc --seed 1 to 12: each passes; with square-signoff-4's draw 235 of 324 squares (73%), 201 of the 248 not mostly under a macro (81%)
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's
     - not run
     - ``square_signoff.rst``
   * - signoff-15
     - c51bc14
     - make signoff --record, clean checkout, empty build and HOME: SIGNOFF PASS hxe (28 passed), hxe-eco1 (29), hxe-1g25 (29) and hxe-square (29), the project's checks on all four levels, skew 76.3 ps (ECO level), 26.2 ps (grade) and 21.9 ps (derivative) at SS; runs/signoff.csv written again unchanged; the four final DEFs byte for byte those of signoff-14 and square-signoff-4
     - +34.6 (derivative), +4.1 (grade), +36.8
     - 0
     - +12.1 (FF, derivative), +9.2 (FF, grade), +9.1 (FF, ECO)
     - not recorded
     - 0
     - 9,120 (54,126 cells, derivative), 28.69 mW
     - ``release_1_6.rst``
   * - handoff-10
     - c51bc14 (the build of signoff-15)
     - make handoff: release 1.4's, the grade's and the derivative's views, ABSTRACT COMPARISON PASS and HANDOFF CHECK PASS for each (model arcs within 1.60, 2.33 and 1.29 ps), 756 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_6.rst``
   * - release-10 to release-13
     - c51bc14 (the build of signoff-15)
     - signoff run --release on hxe, hxe-eco1, hxe-1g25 and hxe-square: SIGNOFF PASS on each (29, 30, 30 and 30 passed, record 19 of 19)
     - as signoff-15
     - 0
     - as signoff-15
     - not recorded
     - 0
     - as signoff-15
     - ``release_1_6.rst``
   * - ci-1.6b
     - 2896d53
     - .ci/run on a clean clone with an empty HOME at the release record's commit, nothing else running: make test passed in 705 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_6.rst``
   * - rebuild-1.6a
     - the two commits after 7b65908 (hold margins summed after the level's settings, one feed-point rule)
     - make gds eco-gds grade-final square-final on the working build: every stage ran again and the four final DEFs are byte for byte those of signoff-15 (afa3aaa9..., f97f17d2..., 79672479..., 9ed5b29f...); the three feed-point checks and the floorplan self-test pass
     - as signoff-15
     - 0
     - as signoff-15
     - not recorded
     - 0 (router)
     - as signoff-15
     - ``release_1_6.rst``
   * - ci-1.6c
     - 618e1a0
     - .ci/run on a clean clone with an empty HOME after the settings and make mends: make test passed in 779 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_6.rst``

   * - rebuild-1.7a
     - be51ca5
     - make gds, eco-gds, grade-final and square-final from an empty build folder: the four final DEFs byte for byte those of signoff-15 (afa3aaa9..., f97f17d2..., 79672479..., 9ed5b29f...)
     - as signoff-15
     - 0
     - as signoff-15
     - not recorded
     - 0 (router)
     - as signoff-15
     - ``lp_power.rst``
   * - rebuild-1.7b
     - 43c8215
     - make gds and eco-gds from an empty build folder: release 1.3's and release 1.4's final DEFs byte for byte (afa3aaa9..., f97f17d2...)
     - as signoff-15
     - 0
     - as signoff-15
     - not recorded
     - 0 (router)
     - as signoff-15
     - ``lp_power.rst``
   * - ref14
     - 43c8215
     - signoff run signoff/hxe_eco1.toml --only power on rebuild-1.7b: 28.524 mW at TT, release 1.4's reference for the level
     - not run
     - not run
     - not run
     - not run
     - not run
     - as signoff-15
     - ``lp_power.rst``
   * - lockstep-2
     - 5b40c3d
     - make lp-lockstep lp-lockstep-selftest on the reorder gates per group of eight sets: 13 runs passed, both bad cases caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``lp_lockstep.rst``
   * - lp-1
     - 81c49af
     - hxe-lp layout, per-set valid gates, inferred gates from 4 bits: sign-off power, slack and clocks, 27.838 mW
     - +40.6
     - 0
     - +9.1 (FF)
     - not recorded
     - 0 (router)
     - not recorded
     - ``lp_power.rst``
   * - lp-2
     - 5b40c3d
     - hxe-lp layout, reorder gates per group of eight sets, inferred gates of 8 to 64 bits: 27.638 mW, port skew 79.0 ps at TT fails
     - +39.6
     - 0
     - +9.1 (FF)
     - not recorded
     - 0 (router)
     - 56,480 cells
     - ``lp_power.rst``
   * - lp-3
     - 43c8215
     - hxe-lp layout, gates on leaves of their own, tree sized for 65 ps: whole sign-off, 27.621 mW, 1.2 ps of hold left at FF on rx_data
     - +33.9
     - 0
     - +1.2 (FF)
     - not recorded
     - 0
     - 9,250.9 (56,308 cells)
     - ``lp_power.rst``
   * - lp-4
     - f50a20a
     - hxe-lp layout, ECO keeps 12 ps more hold: whole sign-off with --record, SIGNOFF OPEN, 28 passed, power goal open at 27.633 mW
     - +33.9
     - 0
     - +6.5 (FF)
     - not recorded
     - 0
     - 9,303.4 (57,212 cells)
     - ``lp_power.rst``
   * - ci-1.7a
     - 92bab92
     - .ci/run on a clean clone with an empty HOME, with the level's synthesis, placement, early and floorplan checks and short lockstep runs added, two other builds running beside it: make test passed in 682 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``lp_power.rst``
   * - idle-1
     - f8daf04
     - make idle-power on the final layouts of release 1.4 and hxe-lp at rest: 4.078 against 2.848 mW without macros, 97.97% and 98.37% of pins annotated; the self-test's bad dump fails at 0%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``lp_idle_power.rst``
   * - analysis-1
     - 81c8d3f
     - make lp-analysis on signoff-16's release 1.4 run (final DEF f97f17d2..., 28.524 mW): power by part, unit, clock level, bank and toggle rate, and the fixes that the level built estimated at 1.254 mW against the 1.22 mW asked
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``lp_analysis.rst``
   * - analysis-2
     - 81c8d3f
     - make lp-analysis-level on signoff-16's hxe-lp run (final DEF f1f22d1f..., 27.633 mW, as lp-4): the fixes measured at 0.894 mW, the free-running tree 0.246 mW lower against 0.457 mW estimated
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``lp_analysis.rst``
   * - trial-place-1
     - 3e61f62
     - sign-off's rtl, equiv, crossings and power checks on lp-4's placement with the 14 inferred gates: the first three pass, power cannot run before routing (no routed net to extract)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``lp_power.rst``
   * - lp-drc-1 to lp-drc-12
     - 3e61f62 (the layout of lp-4 and signoff-16)
     - signoff run signoff/hxe_lp.toml -j 2 --only drc --seed 1 to 12: each passes; with signoff-16's draw 227 of 325 squares (70%), 204 of the 258 not mostly under a macro (79%)
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's
     - not run
     - ``lp_power.rst``
   * - signoff-16
     - 3e61f62
     - make signoff --record, clean checkout, empty build and HOME: SIGNOFF PASS hxe (27 passed, lock not applicable before the locked files were beside the checkout), hxe-eco1 (29), hxe-1g25 (29) and hxe-square (29), SIGNOFF OPEN hxe-lp (28 passed, power goal open at 27.633 mW), the project's checks on all five levels with placed-cells-lp open, skew 76.3, 26.2, 21.9 and 83.2 ps at SS; runs/signoff.csv written again unchanged; the four earlier final DEFs byte for byte those of signoff-15
     - +33.9 (level), +34.6 (derivative), +4.1 (grade), +36.8
     - 0
     - +6.5 (FF, level), +12.1 (FF, derivative), +9.2 (FF, grade), +9.1 (FF, ECO)
     - not recorded
     - 0
     - 9,303 (57,212 cells, level), 27.633 mW
     - ``release_1_7.rst``
   * - handoff-11
     - 3e61f62 (the build of signoff-16)
     - make handoff: release 1.4's, the grade's, the derivative's and the level's views, ABSTRACT COMPARISON PASS and HANDOFF CHECK PASS for each (model arcs within 1.60, 2.33, 1.29 and 4.09 ps), each comparison's bad case failing, 21 minutes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_7.rst``
   * - release-14 to release-18
     - 3e61f62 (the build of signoff-16)
     - signoff run --release on hxe, hxe-eco1, hxe-1g25, hxe-square and hxe-lp: SIGNOFF PASS on the first four (29, 30, 30 and 30 passed, record 19 of 19), SIGNOFF FAIL hxe-lp (29 passed, goals failed on power_mw 27.633)
     - as signoff-16
     - 0
     - as signoff-16
     - not recorded
     - 0
     - as signoff-16
     - ``release_1_7.rst``
   * - ci-1.7b
     - 24408e8
     - .ci/run on a clean clone with an empty HOME while the release runs went on at 12 cores beside it: make test passed in 1,350 s, over the 20 minutes that CI allows on a shared machine
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_7.rst``
   * - ci-1.7c
     - 641bf26
     - .ci/run on a clean clone with an empty HOME, nothing else running: make test passed in 1,076 s; the four early checks take 142 to 171 s each and the mutants 185 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_7.rst``
   * - ci-1.7d
     - b9b95ca
     - .ci/run with make -j3 test on a clean clone with an empty HOME, nothing else running: passed in 385 s, the same targets and verdicts as ci-1.7c
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_7.rst``
   * - ci-1.7e
     - 2ebeaf2
     - .ci/run (make -j3 test) on a clean clone with an empty HOME after the shared testbench module and power reader: passed in 340 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_7.rst``
   * - slices-1
     - d1356cb (check) on release 1.7's layouts built at ada0485
     - floorplan check knowing every datapath bank: FLOORPLAN CHECK FAIL on all five levels, 7,249 of 9,641 registers of 221 banks in their bands, 2,392 without
     - not run
     - not run
     - not run
     - not run
     - not run
     - as release 1.7
     - ``slice_bands.rst``
   * - slices-2
     - d1356cb
     - final layouts of all five levels with 9,641 registers of 232 banks in bands; the spare check fails on every level (control tiles of slice registers, nearest spare flop 45.8 to 72.3 um)
     - met at the flow's timing
     - 0
     - met at the flow's timing
     - 0
     - 0 (router)
     - not recorded
     - ``slice_bands.rst``
   * - slices-3
     - f502228
     - control tiles of control registers only: the grade, the derivative and the power level pass their spare bounds, release 1.3's at 50 um; the grade misses setup by 2.4 ps at the flow's timing (late ICGx8DC gates of the load stream)
     - -2.4 (grade)
     - not recorded
     - met
     - 0
     - 0 (router)
     - not recorded
     - ``slice_bands.rst``
   * - slices-4
     - 4ffa9f5
     - final layouts of release 1.8 for hxe-1g25, hxe-square and hxe-lp (kept), 9,653 registers of 235 banks in bands; release 1.3's layout moved its scan ports
     - +29.0 (hxe), +13.5 (grade), +27.9 (derivative), +20.0 (level), flow's timing
     - 0
     - +9.3, +8.9, +9.3, +16.7 (FF, flow's timing)
     - 0
     - 0 (router)
     - not recorded
     - ``slice_bands.rst``
   * - slices-5
     - working tree of 9ecde58, frame alone
     - release 1.3's layout in release 1.3's frame: FLOORPLAN CHECK FAIL, APB and load tiles 50.3 to 65.7 um from a spare flop, 54,699 cells (+2.2%), 1,905 hold cells
     - +26.8 (flow)
     - 0
     - +8.5 (FF, flow)
     - 0
     - 0 (router)
     - not recorded
     - ``slice_bands.rst``
   * - slices-6
     - working tree, frame and scan rules at given ports
     - the same three spare findings (65.7 um) at release 1.3, and the grade at 54,738 cells (+2.2%); not kept
     - +27.2 (hxe), +12.1 (grade), flow
     - 0
     - +8.6, +9.1 (FF, flow)
     - 0
     - 0 (router)
     - not recorded
     - ``slice_bands.rst``
   * - slices-7
     - 0e2fc13
     - 16 free rows at the north edge: FLOORPLAN CHECK PASS, 19 clusters, worst tile 33.6 um (bound 35 um), 54,042 cells (+0.9%); with the scan rules of slices-6 in a second build 53,932 cells and 33.7 um
     - +27.5 (flow)
     - 0
     - +9.3 (FF, flow)
     - 0
     - 0 (router)
     - 9,121 (54,346 cells)
     - ``slice_bands.rst``
   * - signoff-17
     - 9ecde58
     - make signoff --record, clean checkout, empty build and HOME: the project's checks pass on all five levels, then SIGNOFF FAIL hxe, clocks: port skew 67.8 ps at SS against 44.4 ps (the load stream's beat registers behind their gates); the other levels' sign-offs did not run
     - +43.3
     - 0
     - +8.1 (FF)
     - not recorded
     - 0
     - 9,121
     - ``slice_bands.rst``
   * - slices-8
     - aa6a293
     - release 1.3's layout with the builder's BUFx12f tree (434 buffers): FLOORPLAN CHECK PASS, 54,180 cells (+1.2%), 1,692 hold cells; sign-off's clocks check alone passes 16 of 16
     - +34.0 (flow)
     - 0
     - +7.5 (FF, flow)
     - 0
     - 0 (router)
     - 9,165 (54,484 cells)
     - ``slice_bands.rst``
   * - signoff-18
     - aa6a293
     - make signoff --record, clean checkout, empty build and HOME, locked files beside it: SIGNOFF PASS hxe (28 passed), hxe-eco1, hxe-1g25 and hxe-square (29 each), SIGNOFF OPEN hxe-lp (28 passed, power 27.494 mW against 27.3 mW); the project's checks pass on all five levels with placed-cells-lp open; skew 27.1, 24.7, 26.8 and 61.3 ps at SS; runs/signoff.csv written with the new figures
     - +48.0 (hxe), +45.2 (ECO), +22.0 (grade), +46.1 (derivative), +31.0 (level)
     - 0
     - +9.1, +9.1, +7.3, +9.6, +16.2 (FF)
     - not recorded
     - 0
     - 9,165 (hxe, 54,484 cells), 29.21 mW
     - ``release_1_8.rst``
   * - handoff-12
     - aa6a293 (the working build, the same final DEFs as signoff-18)
     - make handoff: ABSTRACT COMPARISON PASS and HANDOFF CHECK PASS for hxe-eco1, hxe-1g25, hxe-square and hxe-lp, model arcs within 1.20, 2.81, 1.54 and 1.37 ps of the router, scan enable latest 825.7, 751.6, 561.1 and 914.9 ps at SS
     - as signoff-18
     - 0
     - as signoff-18
     - not recorded
     - not run
     - as signoff-18
     - ``release_1_8.rst``
   * - eco1-drc-1.8
     - aa6a293 (the working build)
     - signoff run signoff/hxe_eco1.toml --only drc --seed 30, 19, 120, 27, 116, 1, 2 and 3: each passes; with signoff-18's draw 207 of 325 squares, 19 of the 20 squares of the ECO's changed wires (DRC COVERAGE FAIL on square 13,12)
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - ``release_1_8.rst``
   * - ci-1.8a
     - 9ecde58
     - .ci/run (make -j3 test) on a clean clone with an empty HOME: passed in 375 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1_8.rst``
   * - rebuild-1.8a
     - db6713c (the working build)
     - hxe-1g25 and hxe-square laid out again without their repeated settings: final DEFs 9fac21f6 and f212c0be, those of signoff-18; FLOORPLAN CHECK PASS at 45 and 35 um; floorplan-selftest passes
     - as signoff-18
     - 0
     - as signoff-18
     - 0
     - 0 (router)
     - as signoff-18
     - ``release_1_8.rst``
