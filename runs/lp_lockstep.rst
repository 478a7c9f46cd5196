Lockstep of the power-recovered level against release 1.4
=========================================================

The power-recovered level ``hxe-lp`` adds clock gates to three banks that release 1.4 clocks in every cycle:
``way_valid`` in the reorder buffer (one gate per set in run lockstep-1, one per group of eight sets in
lockstep-2), the framer's counts and slots (one per link) and the
framer's word register ``pkt_word`` behind ``tx_data`` (one per link). Its function must be release 1.4's at
every port in every cycle, resets included. We checked that by simulating release 1.4's RTL (the locked RTL
with the ECO's patch) and the level's RTL (the same with ``lp/hxe_lp_rtl.patch`` on top) side by side on the
same inputs. This covers rows P3 and P4 of the design review (Seventh round: power recovery at 1.125 GHz).

The run is lockstep-1, at commit 74a9ffb with the lockstep files and ``lp/hxe_lp_rtl.patch`` (sha256
629c1ae9764101fd...) in the working tree, uncommitted. ``rtl/``, ``tb/``, ``eco/`` and ``design.json`` were
those of the commit.

How the lockstep runs
---------------------

- **Two copies.** ``lp/lockstep.mk`` copies the RTL and the bench under ``build/lp/lockstep``, patches one
  copy with the ECO's patches and the other with those and the level's patch, and renames every module of each
  copy with a prefix (``eco1_``, ``lp_``) by ``scripts/prefix_modules.py``. The macro models and the kit's
  cell models (``SEQ_R.v``, for the clock gate cell) are given once, since both copies use them unchanged.
- **Pair.** ``tests/lockstep_hxe.sv`` is a module named ``hxe`` with the block's ports and its ``NUM_CMUL``
  parameter. It holds both copies, drives both from the same inputs and gives release 1.4's outputs to the
  bench. Before every rising edge of ``core_clk`` and of ``apb_clk`` it compares all 12 output ports of the
  two copies on all four states, so an X on one side only is a difference. The first difference ends the
  run with the port, its lowest differing bit, the clock, the cycle and both values.
- **Bench.** The bench reaches into the design in one place only: ``tests/cases/hxe_tb_size.sv`` sets
  ``hxe_tb.dut.NUM_CMUL`` for the other size. The pair keeps that parameter and passes it to both copies.
  By hand, the workload run at K = 3 through that second top passed the lockstep (7,121 core cycles).
- **Pass.** A run passes when the simulator exits 0, its last two lines are the bench's ``BENCH PASS`` and
  the pair's ``LOCKSTEP PASS`` summary. Anything else, a crash included, fails the run.

The directed reset test
-----------------------

``tests/lockstep_reset_tb.sv`` drives the pair with models of the west side, both link layers, the load
source and an APB master. It loads the whole link store, then runs one iteration per reset. Each iteration
waits until traffic has drained, then sends two spinors to a reference link and one to each other link,
with two receive packets of one set on two other links and their demands in the opposite order, and resets
one domain alone:

- **Core reset.** Asserted 4 to 44 cycles after the last beat of the reference link's first spinor, one
  iteration per cycle, for 1 and for 5 cycles (82 resets).
- **APB reset.** Asserted on a fixed ``apb_clk`` edge, 0 to 36 cycles after the traffic starts, twice
  over, for 1 and for 4 ``apb_clk`` cycles (148 resets). The core sees it through two synchronisers, so the
  second pass lands on other words.
- **First cycle after the reset.** After a core reset, in the first cycle in which ``core_rst_n`` is high,
  beat 0 of a spinor, a demand, a load beat, ``sp_out_ready``, a credit pulse on every transmit link and a
  word on every receive link are offered, and an APB read of STATUS starts in the first ``apb_clk`` cycle.
  After an APB reset, a write of CTRL starts in the first ``apb_clk`` cycle and the spinor, demand and load
  offers follow in the first ``core_clk`` cycle.

Resets of one cycle are shorter than the interface specification's four (Resets). We kept them because the
word gate's open cycle after a reset matters only there: after a longer reset the register has already
loaded the row's last word while the reset was asserted. After a reset of one cycle, a transfer offered in
the first cycle after it can also be taken just before the retimed reset reaches the logic, which then drops
it. The test therefore does not count transfers of the two edges after a core reset, and after an APB reset
of one cycle it writes CTRL a second time, since the first write ends before the APB registers are reset.

The test records, at the edge on which the reset reaches the logic (for the APB reset, the edge on which the
core sees it), what the reference link is sending, from ``tx_valid`` and release 1.4's ``load_row`` and
``words_left``, and fails unless each of 17 positions was reached by each of the four kinds of reset: the
row load before word 0 (an idle link) and words 0 to 15. Word 4r + 3 is the cycle in which row r + 1 loads,
so the positions hold every value of the word count and every row load.

.. list-table:: Resets reaching each position (resets, and ``words_left`` at the reset)
   :header-rows: 1

   * - Position
     - Core, 1 cycle
     - Core, 5 cycles
     - APB, 1 cycle
     - APB, 4 cycles
   * - row 0 load
     - 1, 0
     - 1, 0
     - 1, 0
     - 1, 0
   * - words 0, 4, 8, 12
     - 2 each, 3
     - 2 each, 3
     - 6, 2, 4, 4; 3
     - 6, 5, 3, 2; 3
   * - words 1, 5, 9, 13
     - 2 each, 2
     - 2 each, 2
     - 2, 4, 6, 5; 2
     - 4, 5, 5, 4; 2
   * - words 2, 6, 10, 14
     - 2 each, 1
     - 2 each, 1
     - 6, 6, 3, 4; 1
     - 4, 5, 5, 4; 1
   * - words 3, 7, 11, 15
     - 2 each, 0
     - 2 each, 0
     - 6, 2, 3, 4; 0
     - 3, 3, 4, 6; 0
   * - outside a packet
     - 8
     - 8
     - 6
     - 5

Results
-------

Run lockstep-2 repeated ``make lp-lockstep lp-lockstep-selftest`` at commit 5b40c3d, on the patch with one
valid gate and one tag gate per group of eight sets (sha256 4796f227867533eb...), from an empty build folder. All 13
runs passed with the same cycle and reset counts as below, and both bad cases were caught in the same runs
with the same first differences, since they change the framer's gates, which the new patch leaves as they
were. The figures below are those of lockstep-1.

Every run passed, and no output port differed in any compared cycle. Resets are counted at the ports from
their first low edge, so the reset at the start of each run is included.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk cycles
     - apb_clk cycles
     - Core resets
     - APB resets
   * - smoke
     - 2,555
     - 453
     - 1
     - 1
   * - workload
     - 5,956
     - 1,057
     - 1
     - 1
   * - latency
     - 3,066
     - 544
     - 1
     - 1
   * - stalls, seed 1
     - 10,489
     - 1,862
     - 1
     - 1
   * - stalls, seed 2
     - 10,393
     - 1,845
     - 1
     - 1
   * - misses
     - 5,269
     - 935
     - 1
     - 1
   * - loads
     - 22,755
     - 4,039
     - 1
     - 1
   * - parity
     - 7,831
     - 1,390
     - 1
     - 1
   * - reset_core
     - 4,768
     - 846
     - 2
     - 1
   * - reset_apb
     - 5,793
     - 1,028
     - 1
     - 2
   * - apb
     - 12,816
     - 2,275
     - 1
     - 1
   * - limits
     - 6,181
     - 1,097
     - 1
     - 1
   * - directed reset test
     - 44,631
     - 7,926
     - 83
     - 149
   * - all 13
     - 142,503
     - 25,297
     - 95
     - 161

The directed test made 230 first-cycle accesses, sent 2,078 spinors and saw 1,552 whole packets on the
transmit links.

Bad cases
---------

Two patches in ``tests/cases/`` shut a gate of the level in one cycle in which the ungated register changes.
``make lp-lockstep-selftest`` runs each through the short runs (the directed test and the bench's smoke,
reset_core and reset_apb runs), and both were caught:

.. code-block:: text

   caught  lp_count_gate_no_credit in 3 of 4 runs
           reset_directed: LOCKSTEP FAIL: tx_valid differs from bit 3 at core_clk cycle 5883 (5223.660 ns): release 1.4 38, level 30
           test=reset_apb: LOCKSTEP FAIL: tx_valid differs from bit 0 at core_clk cycle 1885 (1673.436 ns): release 1.4 e1, level e0
           test=reset_core: LOCKSTEP FAIL: tx_valid differs from bit 3 at core_clk cycle 1862 (1653.012 ns): release 1.4 f, level 7
   caught  lp_word_gate_no_reset in 2 of 4 runs
           reset_directed: LOCKSTEP FAIL: tx_data differs from bit 34 at core_clk cycle 1971 (1749.804 ns): release 1.4 xxxxxxxxxxxxxxxx55e2xxxxxxxx, level xxxxxxxxxxxxxxxx2ae6xxxxxxxx
           test=reset_core: LOCKSTEP FAIL: tx_data differs from bit 1 at core_clk cycle 2211 (1962.924 ns): release 1.4 fc1c28c400000000000000000000502a, level a5b528c4000000000000000000001bc8
   lp-lockstep-selftest: every bad case caught

Through all 13 runs (the self-test with ``LOCKSTEP_SHORT_RUNS`` naming all 13 and ``LOCKSTEP_DIR`` set to
``build/lp/lockstep/all_runs``), the missed credit failed 11 runs, all but smoke and misses, and the word gate shut in reset failed the
directed test and reset_core only. The bench's reset_core run holds its core reset for eight cycles, so the
word gate without its reset terms is caught there too, but a gate that only misses the cycle after the reset
is not. We tried that fault and three others by hand through the short runs, each as a patch on a scratch
copy, and did not keep them as cases:

.. list-table::
   :header-rows: 1

   * - Fault
     - Short runs that failed
     - First difference in the directed test
   * - word gate open in reset, shut in the cycle after
     - directed test only
     - ``tx_data`` at cycle 1971, after a core reset of one cycle
   * - count gate shut in the cycle after a reset
     - all four
     - ``sp_in_ready``, since the space flags stay 0 after the reset at the start
   * - ``way_valid`` gate without the hit-clear select
     - directed test, reset_core
     - ``sp_out_valid``, a freed way still hits
   * - ``way_valid`` gate without the reset
     - directed test, reset_core
     - ``sp_out_valid``, a way valid across a core reset

Times
-----

Wall-clock times on this machine, with the simulator on four threads and one run at a time.
``lp-lockstep`` started from an empty ``build/lp/lockstep`` and built the copies, and the next two followed it.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Time (s)
   * - ``lp-lockstep``
     - 13
     - 10.9
   * - ``lp-lockstep-short``
     - 4
     - 4.3
   * - ``lp-lockstep-selftest``
     - 4 on the level, then 4 for each case
     - 6.9
   * - the self-test over all 13 runs
     - 13 on the level, then 13 for each case
     - 22.9

Not run
-------

- Netlists. The lockstep compares RTL only, and the gated netlist is proved equal to the level's RTL by
  sign-off's equivalence check.
- Scan. ``scan_en`` is 0 in every run, so the gates' test enables are not exercised here.
- The other bench simulator, and the bench at K = 3 but for the one run above.
- Other simulator seeds and other clock periods: every run uses seed 1 and 888.889 ps, with the bench's own
  seeds from ``design.json``.
- The lockstep targets are not yet part of ``make test``.
