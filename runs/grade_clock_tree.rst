Speed grade, attempt 1: the clock tree without its sizing pass
==============================================================

The first trial (runs/grade_diagnosis.rst) met setup but missed two targets, both through the clock tree:
79.3 ps of skew at SS in the project's report against an aim of 40 ps, and +4.7 ps of hold at FF against the
9 ps that the ECO stage repairs to. Release 1.2's diagnosis (runs/clock_skew.rst, run skew-1) found the
cause of the skew in the sizing pass of ``flow/3_cts.tcl``. The tree builder balances a tree of BUFx12f,
and the pass then gives each buffer the smallest size that keeps its loads' slew within 55 ps. The lightly
loaded buffers become BUFx4, 10 to 20 ps slower, and they lie on the deeper branches, so the spread
triples. In the trial the pass made 126 BUFx4, 188 BUFx6f, 72 BUFx8, 42 BUFx10 and 38 BUFx12f of the 466
buffers.

Attempt 1 (run grade-attempt-1, commit 7e47d94) keeps the balanced tree. The grade's settings list BUFx12f
alone as a size for the pass, so every buffer keeps the builder's size. Nothing else changed, and the
placement is the trial's. We judged the attempt at the clock tree and the global routes, and then read it
in sign-off's timer (run grade-attempt-1-timing, ``--only slack,clocks``) and in the project's skew report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Attempt 1
   * - skew at SS, placement estimates, before any sizing
     - 18.0 ps
     - 18.0 ps
   * - skew at SS in sign-off (project's report, 12,409 sinks)
     - 79.3 ps (236.0 to 315.3)
     - 25.7 ps (222.4 to 248.2)
   * - mean sink arrival at SS
     - 278.7 ps
     - 237.7 ps
   * - clock tree, before repair: setup WNS, hold at FF
     - -516.2, -189.0 ps
     - -471.5, -164.8 ps
   * - hold buffers added at the clock tree stage
     - 1,201
     - 789
   * - global routes, before repair: setup WNS, hold at FF
     - -6.5, -16.9 ps
     - -12.7, -12.0 ps
   * - global routing, demand over the adjusted capacities (no edge short of tracks in either)
     - 3,861 tracks
     - 2,744 tracks
   * - hold buffers in the final layout
     - 1,709
     - 1,283
   * - placed cells without spares (the plan's 53,540, 2% allowed)
     - 54,806 (+2.4%)
     - 54,384 (+1.6%)
   * - sign-off: setup at SS
     - +20.0 ps
     - +4.8 ps
   * - sign-off: hold at SS, at FF
     - +18.1, +4.7 ps
     - +28.7, +9.2 ps
   * - SLVT share
     - 11.4%
     - 11.5%

The skew falls to a third, and with it the lateness of the port registers behind the reference register, which
set the hold misses. Hold at FF meets the 9 ps, the tree stage needs 412 fewer hold buffers, and the final layout 426
fewer, which also brings the cell count back within the floorplan check's 2% of the plan. Setup at SS falls from +20.0 to +4.8 ps. The worst setup paths are now the load stream's, ``ld_data``
into the beat registers of ``u_link_load``: a 480 ps budget, 3 or 4 cells, and 38 to 41 ps between the
reference register's late arrival and the capture register's early one, most of it the 5% derate on a
latency of about 240 ps. The delay cells that hold repair put on each of these paths for FF take about
195 ps of the 293 ps that the budget and the uncertainty leave.

The trade is clock power. The sign-off run of attempt 1 (grade-full-1) reads 4.06 mW in the clock tree at TT
on the workload at 1.25 GHz, where release 1.3's sized tree read 2.96 mW at 1.125 GHz (signoff-12), about
3.29 mW at 1.25 GHz. The skew and hold margins cost about 0.77 mW, 2.4% of the grade's 32.4 mW.

The same sign-off run failed one check that the trial had passed: the slew at a scan enable leaf net, 370.6 ps
against 320 ps at SS. That is attempt 2 (runs/grade_slew_margin.rst).

Attempt 3, not taken
--------------------

BUFx4 and BUFx6f are the sizes whose extra delay spread the sinks in the trial, so attempt 3 (run
grade-attempt-3, on commit d913ff8 with one line of ``grade/hxe_1g25_settings.tcl`` changed, not committed)
let the sizing pass choose among BUFx8, BUFx10 and BUFx12f only:

.. code-block:: text

   set CTS_BUFFER_SIZES {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

The placement was the release's byte for byte. The pass made 387 BUFx8, 41 BUFx10 and 38 BUFx12f of the 466
buffers. We read the layout in sign-off's timer (``--only slack,clocks,electrical,power,ir``, all five pass)
and in the project's skew report, against signoff-14 on the release's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (signoff-14)
     - Attempt 3
   * - skew at SS, project's report
     - 26.2 ps (222.5 to 248.6)
     - 60.8 ps (229.2 to 290.0)
   * - port register skew at SS, sign-off
     - 12.0 ps
     - 28.9 ps
   * - hold buffers added at the clock tree stage
     - 789
     - 942
   * - setup at SS, hold at FF, sign-off
     - +4.1, +9.2 ps
     - +20.8, +6.9 ps
   * - clock tree power at TT, whole block
     - 4.05, 32.43 mW
     - 3.55, 31.91 mW
   * - cell area, placed cells without spares
     - 9,202.3 um2, 54,380
     - 9,173.1 um2, 54,420

Lines of the attempt's sign-off report and skew report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   setup/func/SS   0.020785 ns (at least 0), ld_valid to u_link_load.g_beat[4].u_beat_gate.u_icg/ENA
   hold/func/FF    0.006899 ns (at least 0), ld_data[49] to u_link_load.g_beat[1].g_full.beat_data[49]$_DFF_P_/D
   port_skew/func/SS/core_clk  0.0289 ns (at most 0.04), u_rx_rebuild.second_beat$_DFFE_PP_/CLK at 0.2389, mean 0.2678
   total           31.91 mW on the run test=workload, mode func, corner TT
   corner  sinks  earliest ps  mean ps  latest ps  skew ps
   SS      12409  229.2        267.8    290.0      60.8

BUFx8 alone still spreads the sinks: the skew is 60.8 ps against the aim of 40 ps, and hold at FF falls below
the 9 ps that the ECO stage repairs to in the router's timer. Setup gains 16.7 ps, and its worst path is still
on the load stream (``ld_valid`` into a beat's clock gate); we did not read why it gained. The attempt saves 0.52 mW
(1.6%), so a tree that keeps both would need a pass that sizes for delay as well as slew, which was not tried.
Release 1.5 keeps the balanced tree of attempt 1.
