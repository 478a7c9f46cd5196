Power analysis of release 1.4 for the power-recovered level
===========================================================

Release 1.4 draws 28.524 mW at TT on the bench's sustained workload, 16.574 mW in the macros at the
specification's figures and 11.950 mW in the logic and its clock. The level ``hxe-lp`` must bring the block to
27.3 mW, which asks 1.22 mW of the logic and clock. This record breaks release 1.4's power down by part, unit,
clock level, register bank and toggle rate, names the waste, and estimates what each fix saves and what it
costs. We wrote it after the level's four layouts (lp-1 to lp-4) had been built and signed off, so it checks
the plan's means after the fact, and each estimate stands beside the saving that the level's power record
(``runs/lp_power.rst``) measured.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was run
   * - signoff-16
     - 3e61f62
     - ``make signoff`` of release 1.7 from a clean checkout and an empty build folder, the five levels in
       order. Release 1.4's run ``hxe-eco1`` read the final DEF with sha256 f97f17d2... and gave SIGNOFF PASS
       and 28.524 mW, the figure of ref14. The level's run ``hxe-lp`` read the final DEF with sha256
       f1f22d1f... and gave SIGNOFF OPEN with the power goal open at 27.633 mW, the figures of lp-4.
   * - analysis-1
     - 81c8d3f
     - ``make lp-analysis LP_ANALYSIS_BUILD=...`` on signoff-16's ``hxe-eco1`` run and release 1.4's final DEF
   * - analysis-2
     - 81c8d3f
     - ``make lp-analysis-level LP_ANALYSIS_BUILD=...`` on signoff-16's ``hxe-lp`` run and the level's final
       DEF, the same tables without the estimates

``scripts/power_banks.py`` reads the run's instance power, the activity file and the Liberty files that
sign-off's power script names, and the final DEF. It stops unless the DEF's sha256 is the one that the run's
report lists, the parts add up to the report's block, clock and sequential power within 1.5 uW, and the
leakage to its leakage within 0.5 uW. It stops on any line of the activity or the power report that it cannot
read. It was seen to stop on ``tests/cases/power_banks_bad`` (``make lp-analysis-selftest``)::

   power_banks: tests/cases/power_banks_bad/power/activity.tcl:5: line not read: set ::so::activity(u_reorder.way_valid\[3\]\[0\]\$_DFFE_PP_.CLK) {2.25209e+09 0.499995}

The first and last lines of analysis-1::

   Run hxe-eco1 (DEF sha256 f97f17d2): 136551 instances, 28.524 mW at the report's 28.524 mW, core_clk 1.1260 GHz, apb_clk 199.9 MHz, core reset in 0.0069 of cycles
   power_banks: hxe-eco1 (DEF sha256 f97f17d2), 12516 flops, 1299 free-running, 835 clock tree cells, built fixes 1.254 mW

Power by part and unit
----------------------

The parts and units are those of ``scripts/power_split.py``. All figures are in mW (analysis-1).

===================  =====  ======  ==========  ========  ==========  =======  ==========  ========  =====  ======  ======
part                 tx_in  premul  link_fetch  tx_frame  rx_deframe  reorder  rx_rebuild  apb_regs  none   total   cells
===================  =====  ======  ==========  ========  ==========  =======  ==========  ========  =====  ======  ======
clock tree           0.010  0.087   0.012       0.009     0.196       0.069    0.011       0.020     2.547  2.960   835
registers            0.413  1.003   0.275       0.713     0.670       0.774    0.226       0.168     0.068  4.310   12,516
combinational logic  0.234  1.932   0.069       0.237     0.223       0.361    0.092       0.007     0.001  3.155   36,472
layout buffers       0.232  0.347   0.122       0.151     0.257       0.099    0.082       0.001     0.037  1.328   3,504
hold delay cells     0.114  0.001   0.030       0.005     0.040       0.007    0.000       0.000     0.000  0.198   1,246
macros                              5.011       6.020                 5.543                                 16.574  9
total                1.003  3.369   5.519       7.136     1.386       6.852    0.411       0.195     2.652  28.524  54,582
===================  =====  ======  ==========  ========  ==========  =======  ==========  ========  =====  ======  ======

The link fetch column holds ``u_link_load`` too, and tx_in holds ``u_project``. The row without a unit holds
the clock buffers, the port and scan-enable buffers and the spare flops.

Clock tree
----------

The tree is walked from each clock port (analysis-1, mW). A leaf drives registers, gates or macros and no
buffer. The sinks of the gates are the registers behind them, through their own buffers.

=============================  =====  =====  ========  =========  =====
cells                          count  sinks  internal  switching  total
=============================  =====  =====  ========  =========  =====
core_clk upper buffers         49     271    0.218     0.558      0.776
core_clk leaves at registers   48     1,197  0.159     0.472      0.631
core_clk leaves at gates       31     140    0.119     0.384      0.503
core_clk leaves at macros      9      13     0.039     0.181      0.219
core_clk clock gates           275    2,988  0.336     0.065      0.414
core_clk buffers behind gates  417    8,646  0.102     0.303      0.406
apb_clk buffers                6      102    0.003     0.008      0.011
total                          835           0.974     1.971      2.960
=============================  =====  =====  ========  =========  =====

By level from ``core_clk``, the gates counted as a level (mW):

=====  ============  =====  ============  =====  =====  =====
level  free-running  mW     behind gates  mW     gates  mW
=====  ============  =====  ============  =====  =====  =====
1      1             0.009
2      1             0.023
3      4             0.055
4      17            0.158
5      31            0.435                       17     0.033
6      43            0.815  40            0.047  97     0.156
7      40            0.634  349           0.350  161    0.225
8                           28            0.010
=====  ============  =====  ============  =====  =====  =====

The free-running buffers draw 2.140 mW of the tree's 2.960 mW, the gates 0.414 mW and the buffers behind them
0.406 mW. The gates are reached one level before the registers. 140 of them hang on leaves of their own, 4.5
gates a leaf, and the other 135 on upper buffers, while a register leaf carries 25 registers. The 120 word
gates of the deframers draw 0.159 mW of the gates' 0.414 mW, and the 64 per-set tag gates of the reorder
buffer 0.056 mW, each open in 2% of cycles or less. From these figures a clock sink costs, at TT on the
workload:

===============================================  ========  ===========================================
sink                                             uW        taken from
===============================================  ========  ===========================================
register on a free-running leaf                  0.527     register leaves' power over their 1,197 sinks
gate on a free-running leaf                      3.591     gate leaves' power over their 140 gates
a clock gate with its enable low                 0.891     median internal power of the 218 gates open in
                                                           fewer than 5% of cycles
register behind a gate, in each open cycle       0.575     gates' switching and the buffers behind them,
                                                           over their registers' open cycles
clock pin of an SDFHx1 (RVT, LVT) each cycle     1.36,     flops whose D and Q never change
                                                 1.42
===============================================  ========  ===========================================

A gate with its clock running therefore costs about 4.5 uW before it opens, and a flop on the free-running
clock about 1.9 uW, so a gate pays for itself from about three bits that are rarely loaded.

Flops on the free-running clock
-------------------------------

1,299 of the 12,516 flops run on a free-running clock (1,197 on ``core_clk``, 102 on ``apb_clk``) and draw
1.792 mW, 1.659 mW of it in their clock pins. 870 of them change in fewer than 5% of cycles and draw 1.073 mW.
The banks that draw most, with how often a bit changes (changes a cycle of the mean and of the busiest bit):

==================================  =====  ======  =======  ======  ===========
register (``core_clk``)             bits   mean    busiest  mW      with enable
==================================  =====  ======  =======  ======  ===========
``u_reorder.way_valid``             256    0.0010  0.0044   0.349   256
``u_tx_frame`` ``pkt_word``         128    0.1309  0.1535   0.207   0
``u_premul.schedule``               84     0.1052  0.2687   0.134   0
spare flops                         48     0       0.0002   0.068   0
``u_reorder.queue``                 48     0.0087  0.0181   0.061   48
``u_rx_deframe`` ``word_count``     32     0.1259  0.2794   0.055   32
``u_tx_frame.pending_count``        32     0.0084  0.0349   0.044   0
``u_tx_frame.outstanding``          32     0.0165  0.0349   0.044   0
``u_tx_frame.ready_count``          32     0.0106  0.0349   0.044   0
``u_apb_regs.credit_limit``         32     0.0000  0.0002   0.044   32
``u_tx_frame.reserved_count``       32     0.0134  0.0349   0.043   0
``u_tx_frame.write_slot``           24     0.0098  0.0175   0.032   24
``u_tx_frame.read_slot``            24     0.0098  0.0175   0.032   24
``u_reorder.demand_in``             12     0.2625  0.3526   0.031   0
``u_tx_frame.words_left``           16     0.2015  0.2794   0.029   16
``u_tx_frame.phase``                16     0.2016  0.2796   0.028   16
``u_tx_frame.rows_written``         16     0.0504  0.0699   0.023   16
``u_tx_frame.read_row``             16     0.0504  0.0699   0.023   16
131 other registers, both clocks    419                     0.502
==================================  =====  ======  =======  ======  ===========

"With enable" counts the flops in which synthesis found an enable (``$_DFFE_`` in their names). The reorder
valid bits have an enable each, 256 banks of one bit, and the framer's counts and its output word have none,
so synthesis can infer a gate for none of the three (design review P3). The framer's output word changes in
13% of cycles because the workload keeps the transmit links busy, while the counts change in 1 to 2% and the
valid bits in 0.1%.

Flops behind gates and operand waste
------------------------------------

A gated flop still draws power when its D pin changes while its gate is shut. The registers behind gates that
draw most beyond their clock pins (analysis-1, mW):

========================================  =====  ======  =============  =====  =========  ==========
register                                  bits   open    D changes not  flops  beyond     D from
                                                         loaded, a bit         the clock
                                                         a cycle               pin
========================================  =====  ======  =============  =====  =========  ==========
``u_rx_deframe`` ``pkt_assembly``         1,888  0.0168  0.1228         0.212  0.155      register
``u_tx_in`` ``beat1``                     448    0.0672  0.3301         0.155  0.104      port
``u_tx_in`` ``beat0``                     408    0.0672  0.3286         0.141  0.095      port
``u_link_load`` ``beat_data`` (full)      256    0.0430  0.4525         0.090  0.072      port
``u_rx_deframe`` ``pkt_word``             128    0.2687  0.3625         0.110  0.048      port
``u_reorder.pkt_answer_tail``             237    0.0000  0.1702         0.023  0.023      logic
========================================  =====  ======  =============  =====  =========  ==========

Most of it is input buses that switch while their valid is low (``sp_in_data``, ``ld_data``, ``rx_data``),
0.33 mW in all. They lie outside the block, and the 320 ps, 480 ps and 400 ps budgets leave no room for a gate
in front of them. The one case inside the block is the deframers' assembly registers. Each word that a link
captures changes ``pkt_word``, which feeds the D pins of every assembly word of that link, and the 1,888
assembly flops draw 0.155 mW from those changes. Isolating them would put an AND input on each of the same
1,888 nets, which sees the same changes and costs about what the D pins cost now, so no saving is counted.
The answer tail register (0.023 mW) is too small to be worth a change.

Layout buffers, logic and leakage
---------------------------------

The layout buffers draw 1.328 mW. By the stage that added them, 1,625 rebuffering cells draw 0.464 mW, 568
slew repair cells 0.437 mW, 371 input buffers 0.272 mW, 406 output buffers 0.103 mW and 245 resized hold
buffers 0.047 mW. By their source, the largest are the pre-multiplier's logic (295 cells, 0.181 mW), the
``sp_in_data`` port (269, 0.165 mW), the deframers' ``pkt_word`` (135, 0.142 mW), ``ld_data`` (68, 0.115 mW)
and the multipliers' link operands (411, 0.206 mW). These nets carry data that the block uses, and gating
changes none of them.

The combinational logic draws 3.155 mW, 1.932 mW of it in the pre-multiplier, whose operands and products sit
behind gates and change only when they are loaded. Logic whose output changes in fewer than 5% of cycles
draws 0.18 mW in all. We found no logic inside the block whose inputs change while its result is unused,
besides the assembly flops above, so operand isolation is not used.

===========  ======  ========  =========  =====  ==============  =========
unit         cells   internal  switching  total  output changes  under 5%
                                                 a cycle
===========  ======  ========  =========  =====  ==============  =========
tx_in        3,072   0.094     0.136      0.234  0.0647          0.010
premul       16,103  0.844     1.070      1.932  0.1099          0.059
link_fetch   1,631   0.021     0.047      0.069  0.0376          0.027
tx_frame     1,959   0.060     0.176      0.237  0.0761          0.014
rx_deframe   4,147   0.059     0.164      0.223  0.0419          0.040
reorder      6,454   0.102     0.257      0.361  0.0362          0.025
rx_rebuild   1,167   0.039     0.053      0.092  0.1009          0.000
apb_regs     1,575   0.002     0.004      0.007  0.0034          0.004
===========  ======  ========  =========  =====  ==============  =========

=======  ======  =====  ============
class    cells   share  leakage (mW)
=======  ======  =====  ============
RVT      39,085  71.6%  0.0058
LVT      12,417  22.8%  0.0121
SLVT     3,071   5.6%   0.0387
total    54,573         0.0567
=======  ======  =====  ============

The leakage is 0.057 mW in all and the hold cells draw 0.198 mW. Threshold swaps and hold cells are not
counted as means.

Estimates
---------

A fix puts a set of flops behind gates. Its saving is the clock power of those flops before, less after, at
the sink costs above:

- in the flops, the clock pin's power in the cycles that the gate is shut,
- in the free-running leaves, each flop that leaves them (0.527 uW), less each new gate on a gate leaf
  (3.591 uW),
- in the gates, each new gate (0.891 uW shut) and its gated net in its open cycles (0.575 uW a register).

A gate opens in the share of cycles that its terms add up to, which bounds it from above. The terms come
from release 1.4's own activity:

- A reorder valid gate opens on the changes of its group's 32 valid bits (an arrival sets one and a hit
  clears one) and in reset.
- A reorder tag gate for eight sets opens in the open cycles of the eight per-set tag gates that it replaces.
- A framer count gate opens on the link's row writes (changes of ``rows_written[n][0]``), row reads
  (``load_row``), packet starts (``load_first``, one for each reservation) and credits (``credit_in``), and in
  reset and the cycle after.
- A framer word gate opens while ``tx_valid`` is high, which its enable leads by one cycle, and in reset and
  the cycle after.
- For a register of 8 to 64 bits with one enable, the script finds the condition under which each bit keeps
  its value by evaluating the logic up to three cells before D. The gate opens as often as the busiest bit.

An inferred gate also removes the hold path in front of D, and its cell is counted as saved where it drives
that flop alone. For apb_clk the gate and gated-net costs are scaled to that clock. The hold cells, layout
buffers and the gates' enable logic are not estimated, and neither is any change of the tree's upper levels.

Waste and fixes
---------------

Each waste with its fix, the estimate (analysis-1, mW) and what the fix costs. For fixes 1 to 9 "now" is the
clock power of the flops that the fix gates, in their clock pins, leaves and gates, and for the others the
power of the waste itself. Fixes 1 to 5 are the ones the level built.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 24 8 32

   * - No.
     - Waste
     - Now
     - Fix
     - Saving
     - Cost
   * - 1
     - ``way_valid``, 256 flops, one enable a bit, change in 0.1% of cycles
     - 0.483
     - a valid gate for each group of eight sets, open on an arrival or hit-clear select of the group or in
       reset (8 gates, open 4.1% of cycles)
     - 0.427
     - Timing: the enable comes from ``arr_grant`` late in the cycle and must meet setup at the gate, whose
       clock pin is reached one leaf stage early. Reset: the gate opens in reset, since the bits clear then.
       No port register, no crossing. Scan: test enable on ``scan_en``.
   * - 2
     - 64 per-set tag gates, each open in 0.2% of cycles, each with its own leaf sink
     - 0.291
     - one tag gate for each group of eight sets (8 gates, open 1.7% of cycles), with each tag field loaded
       only when its own set's arrival select is high
     - 0.222
     - Timing: the same select path as fix 1, and the set select joins each field's hold logic. No reset, port
       or crossing change.
   * - 3
     - framer counts, slots and space flag, 200 flops loaded with their next-state sums in every cycle
     - 0.378
     - a count gate per link, open on a reservation, row write, row read, credit or in reset and the cycle
       after (8 gates, open 18% of cycles)
     - 0.271
     - Reset: a free-running flop ``reset_last`` holds the reset for the cycle after, in which the space flag
       loads its free value. Timing: enables from the pre-multiplier's reservation and row paths. No port
       register (``credit_in`` stays free-running).
   * - 4
     - framer output word behind ``tx_data``, 128 flops reloaded in every cycle
     - 0.242
     - a word gate per link, open on a row load, while words are left, or in reset and the cycle after (8
       gates, open 28% of cycles)
     - 0.136
     - Port arrival: the 128 ``tx_data`` port registers move behind gates and must stay within 44.4 ps of the
       mean clock arrival. Reset: the gate stays open in reset and the cycle after (design review P4).
   * - 5
     - 212 flops in 15 registers of 8 to 64 bits with one enable each
     - 0.288
     - gates inferred by synthesis, one a register (open 14% of cycles on average)
     - 0.198
     - Crossings: the synchronisers keep their clock, and three gates are on ``apb_clk``. Scan: synthesis
       ties the test enable low and the floorplan stage connects it to ``scan_en``. Timing: a bank whose
       enable is late keeps its multiplexer. ``picked`` is open in 99.7% of cycles and loses 0.005 mW.
   * - 6
     - framer read sequencing (``active``, ``phase``, ``read_row``, ``words_left``, ``tx_valid``,
       ``load_row``, ``load_first``, packet count), 88 flops
     - 0.167
     - a gate per link, open while the link is active, sends or may start (open 60% of cycles)
     - 0.028
     - Port arrival: ``tx_valid`` is a port register. Timing: ``can_start`` is late. Not built.
   * - 7
     - 120 deframer word gates, each with a gate leaf sink, each open in 1.7% of cycles
     - 0.599
     - a gate for every three words of a link (40 gates), with a hold multiplexer before each of the 1,888
       assembly flops, whose inputs cost what the D pins cost now (0.155 mW)
     - 0.081
     - Area: 1,888 more cells, on a level that is already 6% over the planned cell count. Timing: the
       multiplexers sit on the receive path. Not built.
   * - 8
     - deframer word counts, 4 flops a link
     - 0.060
     - a gate per link on ``word_valid``
     - 0.008
     - Under the 8 bits that pay for a gate. Not built.
   * - 9
     - pre-multiplier row schedule, 84 flops shifting in every cycle
     - 0.159
     - a gate per lane while any slot is valid
     - -0.013
     - Its slots are valid in most cycles of the workload, so the bound on the gate's open share reaches 1. Not
       built.
   * - 10
     - 48 spare flops on free-running leaves
     - 0.068
     - none
     -
     - The metal-only ECOs need their spare flops clocked.
   * - 11
     - input buses switching while their valid is low, into gated registers
     - 0.33
     - a gate or register in front of them
     -
     - Outside the block. The port budgets leave no room.
   * - 12
     - the free-running tree
     - 2.140
     - trees built for power
     -
     - None of the five trees in ``runs/lp_clock_tree.rst`` drew less than release 1.4's. The level keeps its
       tree and sizes it for 65 ps.

Sum against 1.22 mW
-------------------

The five fixes that the level built add up to 1.254 mW in this estimate, 0.03 mW more than the 1.22 mW asked.
Of that, 0.795 mW is in the flops and gates of the units, 0.457 mW in the free-running leaves and 0.002 mW in
the hold paths that inferred gates remove. Fixes 6 to 8 would add 0.117 mW, for 1.371 mW in all. Fix 7 rests
almost wholly on gate-leaf sinks, the part of the estimate that the level shows to be too high (below), so we
do not count on it. The level's power record quotes an estimate of about 0.4 mW more for grouping the word
gates by three, and this analysis does not give that figure.

The sum reaches 1.22 mW only by 0.03 mW, and it does so on a model whose shared-tree part the level measured
at half. Had the free-running tree been taken at the 0.236 mW that the level measured, the built fixes would
add up to 1.03 mW. The plan asked for this record before the first layout, and the level was built without it.

Estimate against measurement
----------------------------

The measured savings are those of ``runs/lp_power.rst`` (run lp-4): the change of each unit's registers and
clock-tree cells, and, for the shared tree, the change of the clock buffers without a unit. Signoff-16's run of
the level gives the same figures (27.633 mW, analysis-2). The estimate of each row adds up the fixes of that
unit, including its inferred gates.

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - Fix
     - Estimate (analysis-1, mW)
     - Measured (lp-4, mW)
     - Estimate less measured
   * - Reorder valid and tag gates, with the inferred gates of ``queue`` and ``active``
     - 0.412 in the unit (flops 0.390, gates 0.022)
     - 0.430 (registers 0.412, tree 0.018)
     - -0.018
   * - Framer count and word gates
     - 0.292 in the unit (flops 0.348, gates -0.056)
     - 0.272 (registers 0.328, tree -0.056)
     - +0.020
   * - Inferred gates in ``u_apb_regs``
     - 0.068 (flops 0.071, gates -0.003)
     - 0.075
     - -0.007
   * - Other inferred gates (deframer, link load, spinor input)
     - 0.023 (flops 0.035, gates -0.013)
     - within the other units' change
     -
   * - Shared tree
     - 0.457 (reorder 0.321, framer 0.115, inferred 0.021)
     - 0.236
     - +0.221
   * - Hold paths removed by inferred gates
     - 0.002
     - within the logic's change
     -
   * - Other parts (logic, layout buffers, hold cells, other units' registers)
     - not estimated
     - -0.119
     - +0.119
   * - Total
     - 1.254
     - 0.894
     - +0.360

In the units the estimate is within 0.02 mW of each measured saving, and the gates opened about as it said.
Their measured open shares in analysis-2 are 4.08% for the valid gates (4.05% estimated), 1.68%
for the tag gates (1.68%), 16.5% for the count gates (at most 18.2%) and 27.6% for the word gates (at most
28.2%). The new gates drew 1.7 to 2.0 uW each in themselves, against the 0.89 uW assumed, since repair sized
them up, but their gated nets cost less than assumed, so the framer's tree came out as estimated.

The difference lies in the shared tree and in the parts left out. The estimate takes each sink that leaves the
free-running tree to save its share of a leaf and leaves the upper levels as they are. The level's tree
instead kept 46 register leaves for 468 sinks, against 48 for 1,197, sized to BUFx4 for its 65 ps aim, and
its upper levels drew 0.10 mW more, with 18 BUFx12f against 10.

.. list-table::
   :header-rows: 1

   * - Free-running tree (mW)
     - Release 1.4 (analysis-1)
     - hxe-lp (analysis-2)
     - Change
     - Estimated
   * - Upper buffers
     - 0.776 (49)
     - 0.878 (47)
     - +0.102
     - 0
   * - Leaves at registers
     - 0.631 (48 leaves, 1,197 sinks)
     - 0.318 (46 leaves, 468 sinks)
     - -0.313
     - -0.382
   * - Leaves at gates
     - 0.503 (31 leaves, 140 gates)
     - 0.479 (39 leaves, 123 gates)
     - -0.024
     - -0.072
   * - Leaves at macros and the ``apb_clk`` tree
     - 0.230
     - 0.219
     - -0.011
     - -0.004
   * - Total
     - 2.140
     - 1.894
     - -0.246
     - -0.457

The parts left out cost 0.119 mW: the combinational logic, which holds the gates' enable logic (+0.038 mW),
the layout buffers (+0.028 mW), the hold cells of the ECO stage's wider margin (+0.028 mW) and the registers
of the other units. Neither the upper tree nor these parts can be read from release 1.4's layout, which is all
that the plan gave this record. After the gates, 496 flops stay
on the free-running clocks and draw 0.746 mW (analysis-2), mainly the pre-multiplier's schedule, 54 spare
flops and the framers' and deframers' sequencing, which fixes 6 to 9 show are worth little.

Not run
-------

- The estimates were made after the level's layouts, on signoff-16's data, and did not choose its fixes.
- Fixes 6 to 9 were neither built nor timed. Their costs are read from the RTL.
- The enable logic, layout buffers and hold cells that a fix brings, and any change of the tree's upper
  levels, were not estimated.
- For the registers with an enable, the script's grouping is by register, so it finds 15 gates where
  synthesis built 14. Synthesis put ``credit_limit`` and ``face_enable`` behind one gate, ``active`` with
  ``active_set`` and ``active_tag``, and ``offer_link`` with ``arr_link``. No hold condition was found for
  ``u_rx_deframe.buffer_valid``, whose bits have an enable each, and synthesis left it ungated as well.
- The activity comes from sign-off's simulation without cell delays, so glitch power is left out, and the
  macros' power rests on the specification's figures, so every figure here is an estimate.
- Only ``make lp-analysis``, ``make lp-analysis-level`` and ``make lp-analysis-selftest`` were run for this
  record, not ``make test``.
