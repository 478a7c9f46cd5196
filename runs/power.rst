Power of the logic, releases 1.0 and 1.1
========================================

The figures come from the power check of sign-off run ``signoff-8`` on the release 1.0 layout. Sign-off
computes the power of the final netlist with its extracted parasitics at TT and the activity of the bench's
sustained workload at 1.125 GHz, and writes each instance's power. The block draws 30.45 mW. The macros take
16.56 mW of it, the specification's 16.50 mW and 0.06 mW in the nets that they drive. The remaining
13.95 mW are the logic, and this record is about them.

Split by part and unit
----------------------

``scripts/power_split.py`` reads the instance power and the final DEF and splits the power by part and by
unit. A cell belongs to the unit of the layout pictures (``flow/picture.py``), by instance name or else by the
unit of most of its neighbours. The parts are:

- clock tree: clock gates and every other cell on a clock net but the registers,
- registers: the flip-flops, all scan flops,
- layout buffers: buffers and inverters that the layout added (port buffers, repair, scan enable),
- hold cells: the kit's delay cells, mostly from hold repair, some of them resized port buffers,
- logic: the rest of the synthesized cells.

===========================  ==========  =========  ======  ==============  ==========  ======  ======
Unit                         Clock tree  Registers  Logic   Layout buffers  Hold cells  Macros  Total
===========================  ==========  =========  ======  ==============  ==========  ======  ======
spinor input and projection  0.007       0.414      0.220   0.143           0.192               0.975
pre-multiply                 0.089       1.012      1.880   0.416           0.000               3.397
link fetch and load          0.013       0.275      0.069   0.147           0.052       5.012   5.568
framing and staging          0.012       0.719      0.236   0.185           0.007       6.017   7.175
deframing                    0.157       1.243      0.303   0.633           0.071               2.406
reorder                      0.057       0.773      0.314   0.118           0.024       5.532   6.818
rebuild                      0.003       0.227      0.109   0.097           0.000               0.436
APB registers                0.004       0.558      0.010   0.002           0.000               0.574
no unit                      3.096                  0.002   0.006                               3.104
total                        3.437       5.221      3.141   1.747           0.347       16.561  30.454
cells                        666         12,464     35,895  4,338           3,222       9       56,594
===========================  ==========  =========  ======  ==============  ==========  ======  ======

The figures are in mW (signoff-8), and the row without a unit holds the clock buffers and the port and
scan-enable buffers. The parts agree with the sign-off figures (clock 3.437 mW, sequential 5.221 mW, total
30.454 mW). The clock tree is 418 buffers (3.10 mW) and 248 clock gates (0.34 mW). The script fails on an
unreadable input, on an instance of the report that is not in the layout and on a cell of the layout without
power, and was seen to fail on ``tests/cases/power_split_bad.tsv``, whose third instance keeps the DEF's
escapes:

.. code-block:: text

   $ python3 scripts/power_split.py --instances tests/cases/power_split_bad.tsv
   power_split: 1 instances of the power report are not in the layout, first u_reorder.active\[0\]$_DFFE_PP_

Where power is wasted
---------------------

A scan flop (SDFHx1) whose clock runs every cycle draws 1.35 uW at TT with no data change, and a clock gate
with its clock running and its enable low about 1.07 uW. Of the 12,464 flops, 1,581 are on the free-running
clock and draw 2.42 mW. 1,076 of those change in fewer than 5% of cycles and draw 1.46 mW, almost all of it
in their clock pins. Most are banks that change only with an event, whose enable synthesis made into a
multiplexer in front of the flop (``$_DFFE_`` in their names), and counts that are written back unchanged in
most cycles. Input buses also switch while their valid is low. The workload drives a new random word on
``rx_data`` in every cycle (0.49 toggles a bit a cycle) while ``rx_valid`` is high in 27% of cycles, and
``sp_in_data`` and ``ld_data`` behave alike. Lines from the instance power (uW) and the activity:

.. code-block:: text

   instance                                                 cell                  internal switching   total
   u_rx_deframe.g_link[0].pkt_word[0]$_DFF_P_               SDFHx1_ASAP7_75t_R       2.016    0.580    2.596
   u_rx_deframe.g_link[0].g_word[3].pkt_assembly[0]$_DFF_P_ SDFHx1_ASAP7_75t_R       0.312    0.004    0.316
   u_apb_regs.tx_packets[0][0]$_DFFE_PP_                    SDFHx1_ASAP7_75t_R       1.319    0.021    1.340
   u_reorder.way_valid[17][3]$_DFFE_PP_                     SDFHx1_ASAP7_75t_R       1.361    0.000    1.361
   clkbuf_leaf_41_core_clk                                  BUFx12f_ASAP7_75t_L      6.600   28.643   35.247

   set "::so::activity(rx_valid\[0\])" {1.51261e+06 0.279385}
   set "::so::activity(u_rx_deframe.g_link\[0\].pkt_word\[0\]\$_DFF_P_.D)" {5.66284e+08 0.504024}
   set "::so::activity(u_rx_deframe.g_link\[0\].g_word\[3\].pkt_assembly\[0\]\$_DFF_P_.CLK)" {3.93279e+07 0.00873079}
   set "::so::activity(u_rx_deframe.g_link\[0\].g_word\[3\].pkt_assembly\[0\]\$_DFF_P_.D)" {5.66284e+08 0.50394}

A gated flop's clock rests low, so its master latch is open and follows every change on D. That is why the
assembly flops, clocked in about one cycle of 60, still draw 0.32 uW each. The waste we found, with the
signoff-8 activity at TT:

===  =====================================  ========  =================================  ===========
No.  Where                                  Now (mW)  Fix                                Saving (mW)
===  =====================================  ========  =================================  ===========
1    deframer ``pkt_word`` (128 flops) and  1.52      gate each link on ``rx_valid[n]``  about 1.1
     the 1,888 assembly flops it feeds
2    APB event counters (304 flops)         0.41      gate each counter on its event     0.38
                                                      or the reset
3    reorder ``way_valid`` (256 flops)      0.35      gate each face on an arrival       about 0.32
                                                      grant or a hit clear
4    framer counts and slots of each        0.28      gate each link on any of its       about 0.2
     link (208 flops)                                 events
5    framer ``pkt_word``, the ``tx_data``   0.21      gate each link on ``load_row``     about 0.12
     register (128 flops)                             or words left
6    applied configuration (40 flops),      0.12      gate on the apply and on each      about 0.1
     demand queue (48)                                push
7    clock tree, 418 BUFx12f                3.10      smaller buffers where the slew     up to 0.74
                                                      allows
8    D pins of ``beat0``, ``beat1``         0.31      a source that holds its data       up to 0.3
     (856 flops), ``beat_data`` (288)                 while valid is low
===  =====================================  ========  =================================  ===========

The idle words of fix 1 pass through 276 buffers and inverters to the D pins of the assembly flops. Its
1.52 mW are 0.31 mW in the word registers, 0.63 mW in the buffers on their nets and 0.59 mW in the assembly
flops. Its gates take their enable from an input port with a 400 ps budget, and the counters of fix 2 take
theirs from flops. Fix 3 needs ``arr_grant``, which comes late in the cycle, and must be timed at SS before it
is taken. Fix 5 moves the east port registers behind a gate, which changes their clock arrival at the port.
Fix 8 lies outside the block, because the 320 ps and 480 ps input budgets leave no room for a register or a
gate in front.

Of the deframer's 0.63 mW in layout buffers, 0.48 mW are on the ``pkt_word`` nets of fix 1 (154 buffers,
besides 122 inverters of synthesis). The 3,222 hold delay cells (0.35 mW) serve hold at FF with the margin
that the plan derives, and we leave them. The 248 clock gates were sized up by repair (ICGx2 to ICGx8DC) and
draw 0.34 mW, too little to be worth a change. Fixes 1 and 2 together would save about 1.5 mW, taking the
block from 30.45 to about 29.0 mW. Fixes 1 to 6 would save about 2.2 mW, and smaller clock buffers at most
0.74 mW more.

Clock tree
----------

The tree is built from BUFx12f alone, the only size that ``CTS_BUFFERS`` allows. Its 93 leaf buffers on the
free-running clock draw 2.03 mW (0.62 mW internal, 1.41 mW in their nets of about 20 clock pins each), the
268 leaves behind clock gates 0.46 mW, the 9 macro buffers 0.24 mW and the 48 upper buffers 0.37 mW. Only the
internal power and the input pin load depend on the buffer's size. The worst clock slew at TT is 52.3 ps, at a
clock gate's CLK pin.

We took signoff-8's database, TT parasitics and workload activity into the timer and replaced each
clock buffer, from the root down, by the smallest of BUFx2 to BUFx12f (LVT) that keeps the slew at every pin
of its net within the limit. Wires and placement stay as they are.

===================  ===============  ================  ===========  =================================
Limit at clock pins  Worst slew (ps)  Logic power (mW)  Saving (mW)  Insertion delay at registers (ps)
===================  ===============  ================  ===========  =================================
none (BUFx12f)       52.3             13.954                         147 to 197
60 ps                59.9             13.213            0.741        197 to 279
50 ps                49.9             13.279            0.675        not measured
===================  ===============  ================  ===========  =================================

At 60 ps the free-running leaves take BUFx2 to BUFx8 except two (6, 13, 24, 8, 19, 13 and 8 of BUFx2, x3,
x4, x4f, x5, x6f and x8), and their power falls from 2.03 to 1.60 mW. The clock gates gain 0.04 mW from the
slower edges. The saving is an upper bound, because sizing net by net spreads the insertion delay from 50 to
82 ps, and a tree built with the smaller sizes must spend buffers or sizing to balance it again. The flow
change would let the tree builder choose among BUFx4, BUFx6f, BUFx8 and BUFx12f with the 60 ps limit, and
needs a new layout and a whole sign-off, hold at FF above all.

Fixes taken into the RTL
------------------------

Fixes 1 and 2 are now in the RTL. Each deframer link captures a word only when ``rx_valid`` is high, and each
event counter has a clock gate that opens on its event or in reset, since the counters clear synchronously.
Every gate is an ``hxe_clock_gate`` with its test enable on ``scan_en``, as *Tarragona-HXE implementation plan*,
section "Clocking, reset and test", asks for banks with a common enable. The counters hold the same value as
before in every cycle. The deframer's ``pkt_word`` now keeps its last valid word through idle cycles, but it
is read only in the cycle after ``rx_valid``, so no port changes. In run ``power-a`` on this change the
bench passed at K = 6 and in twelve runs at K = 3 with the figures of release 1.0, synthesis gave 48,821
cells (7,593.2 um2) against 48,468 (7,585.5 um2), and the synthesized netlist was proved equal to its own
RTL.

Release 1.1
-----------

Run signoff-9 signed off the layout of release 1.1, with both fixes and the cell recovery of
``cell_recovery.rst``, on the same workload. The block draws 29.45 mW against 30.45 mW; the logic and its
clock draw 12.88 mW against 13.89 mW.

.. list-table:: Power by part, mW (signoff-8 against signoff-9)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
     - Change
   * - clock tree
     - 3.437
     - 3.647
     - +0.210
   * - registers
     - 5.221
     - 4.267
     - -0.954
   * - combinational logic
     - 3.141
     - 3.414
     - +0.273
   * - layout buffers
     - 1.747
     - 1.357
     - -0.390
   * - hold delay cells
     - 0.347
     - 0.193
     - -0.154
   * - macros
     - 16.561
     - 16.573
     - +0.012
   * - total
     - 30.454
     - 29.451
     - -1.003

.. list-table:: Power by unit, mW, all parts
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - spinor input and projection
     - 0.975
     - 0.989
   * - pre-multiply
     - 3.397
     - 3.654
   * - link fetch and load (with the link store)
     - 5.568
     - 5.507
   * - framing and staging (with staging)
     - 7.175
     - 7.183
   * - deframing
     - 2.406
     - 1.405
   * - reorder (with its macros)
     - 6.818
     - 6.858
   * - rebuild
     - 0.436
     - 0.417
   * - APB registers
     - 0.574
     - 0.196
   * - no unit (clock buffers, port and scan-enable buffers)
     - 3.104
     - 3.241

The deframers fell by 1.00 mW (registers 1.243 to 0.668 mW, their layout buffers 0.633 to 0.276 mW) and the
APB registers by 0.38 mW, as estimated. The buffers that the layout no longer adds saved 0.39 mW and the hold
cells 0.15 mW. Three parts rose. The clock tree has 27 more gates and 441 buffers against 418 (+0.21 mW). The
pre-multiplier's logic rose by 0.26 mW and leakage from 0.061 to 0.117 mW, because setup repair on the global
routes of this layout met a 5.3 ps miss by moving cells to SLVT (17.7% of cells, against 7.2%); its paths
ended with 69.6 ps of setup slack. Setup repair that changes only the failing paths would keep most of
that, and is left for a later release together with the smaller clock buffers.

Not run
-------

- The savings in the table of waste are estimates from signoff-8's instance power and activity; the measured
  result is in the section on release 1.1.
- Equivalence of the gated RTL with the release 1.0 RTL was not proved. Both attempts ran out of time (660 s
  and 752 s). Both found exactly the 128 ``pkt_word`` bits to differ, which part while ``rx_valid`` is low,
  and no port showed a difference. The counters agreed with their old registers.
- The new gates' enables were timed only by sign-off's clock-gating checks in signoff-9, which passed.
- Fixes 3 to 8 were not tried. The clock tree was sized in the timer only, without a new tree.
