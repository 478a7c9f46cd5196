Where the layout's cells come from
==================================

The layout of release 1.0 (signoff-7) holds 56,585 placed cells besides fill, decap, tap cells and the nine
macros, 4,585 (8.8%) above the specification's estimate of about 52,000 placed cells. Run ``cells-count``
sorts them by the step that made each cell and by unit, ``cells-removal`` takes repair buffers out of the
placed database and times the result, and ``cells-base`` to ``cells-macro`` repeat the flow with one setting
changed.

The count is made on the final DEF (sha256 ``2f1ea053...``, the file that sign-off recorded), the synthesis
netlist (``0d1a22ca...``) and the placed DEF:

.. code-block:: text

   python3 scripts/cell_classes.py --def build/flow/6_final.def --lef $(LEF) --netlist build/synth/hxe.v \
     --placed build/flow/2_place.def --liberty build/lib/asap7sc7p5t_*_SS_*.lib build/lib/fake*.lib \
     --rc $(PLATFORM_DIR)/setRC.tcl --sdc constraints/hxe_common.sdc --analyses build/cell_classes.txt

A synthesis cell keeps its name through the layout, and every cell that the layout adds carries the prefix of
the step that made it. A cell belongs to the unit of the layout pictures (``flow/picture.py``), by instance
name or else by the unit of most of its neighbours. The clock and scan-enable trees have no unit, because
their pins are left out of that vote. The script stops with exit 1 on ``tests/cases/cell_classes_bad.def``,
whose net names a cell that is not placed:

.. code-block:: text

   cell_classes: cannot read the inputs: tests/cases/cell_classes_bad.def: net on unknown component hold_9

Count by step
-------------

================================================  =========  =========  ==========  ======
Class (name in the layout)                        Synthesis  Placement  Clock tree  Final
================================================  =========  =========  ==========  ======
synthesis logic                                   36,004     35,600     35,446      35,446
synthesis registers                               12,464     12,464     12,464      12,464
port buffers (``input``, ``output``, scan ports)             930        930         930
scan-enable tree (``scan_enable_``)                          1,004      739         739
repair buffers (``rebuffer``)                                3,125      2,628       2,628
repair buffers (``load_slew``)                               67         82          83
rebuilt logic (``remap``)                                    261        412         412
clock tree (``clkbuf_``)                                                418         418
hold cells (``hold``)                                                   1,203       3,113
tie cells added by repair                                    352        352         352
all                                               48,468     53,803     54,674      56,585
================================================  =========  =========  ==========  ======

These figures correct the account in *Hold buffers on the scan links*, section "What is left above the
estimate". Synthesis gives 48,468 cells, not 48,459, and 47,910 of them reach the final layout. All added
cells draw their numbers from one counter, and the first port buffer is ``input4003``, so the number of a
``rebuffer`` tells which step made it. Global placement's two timing-driven repair passes (at overflow 0.34
and 0.18) leave 2,903. Setup repair at placement removes 387 of them and adds 609, and the clock tree stage
removes 882 and adds 385. The 2,628 that stay are 1,834 of global placement, 409 of placement repair and 385
of the clock tree stage.

Placement's ``repair_design`` gives each constant pin a tie cell of its own: 256 on the staging register
files' write masks, 89 on registers that synthesis keeps at a constant value and 9 on the tag macro's reserved
bits. The stage logs count cells without the 354 tie cells, hence their 56,231.

Count by unit
-------------

The synthesis netlist was sorted by the same rule on its own connections. The columns from the port buffers
on count the final layout, whose ``none`` row also holds the scan-enable tree (739) and clock tree (418).

==========  =========  =======  =========  =======  =========  =====  =====  ======  ========
Unit        Synthesis  Of them  Registers  Port     Rebuffers  Hold   Tie    Final   Added by
            cells      by name             buffers             cells  cells  cells   layout
==========  =========  =======  =========  =======  =========  =====  =====  ======  ========
tx_in       4,129      1,115    1,110      222      193        570           5,065   936
premul      17,862     1,980    1,953      2        1,085      13     62     18,711  849
link_fetch  2,803      1,176    1,168      68       88         766           3,726   923
tx_frame    2,471      825      817        145      191        77     255    3,450   979
rx_deframe  8,511      4,397    4,268      150      330        1,284         10,278  1,767
reorder     8,647      2,194    2,127      17       453        378    28     9,346   699
rx_rebuild  1,536      452      450        225      64                       1,998   462
apb_regs    2,463      569      569        83       127        2      7      2,708   245
none        46                  2          18       97         23            1,303   1,257
all         48,468     12,708   12,464     930      2,628      3,113  352    56,585  8,117
==========  =========  =======  =========  =======  =========  =====  =====  ======  ========

The pre-multiplier (K = 6) makes 37% of the synthesis cells. The plan has no estimate by unit. Its total of
52,000 placed cells rests on placement counts (51,363 cells at K = 6 against 42,172 at K = 3, runs
``place k6`` and ``place r9``) taken before the clock trees and hold repair, which now add 3,531 cells, and
on an earlier RTL whose synthesis gave 47,568 cells.

Repair buffers
--------------

We traced each ``rebuffer`` net back through buffers to the real driver and forward to the real loads, and
sorted the trees in this order: a macro pin among driver and loads, more than 32 loads, a port, more than
60 um from the driver to the farthest load, and the rest.

===============  =====  =========  =========  =========  ==========  ========  ===========
Net class        Trees  Rebuffers  Global     Placement  Clock tree  Loads     Span (um),
                                   placement  repair     stage       (median)  median, max
===============  =====  =========  =========  =========  ==========  ========  ===========
unit and macro   37     38         33         2          3           1         147, 155
high fan-out     449    1,361      965        185        211         41        32, 238
port net         67     88         54         4          30          2         72, 153
other long wire  407    605        374        155        76          4         81, 163
other            417    534        406        63         65          12        24, 60
===============  =====  =========  =========  =========  ==========  ========  ===========

Few long wires go to the macros (reorder address, write data and write enable at 140 to 155 um, one staging
write data at 57 um). Half of the rebuffers sit on wide control nets, led by the input queue's ``read_entry``
(867 loads, 85 rebuffers), the core reset synchroniser (1,290 loads, 83), the reorder bit
``pkt_answer_head[236]`` through an inverter (883 loads, 35) and the scan enable (22).

We then judged each segment of repair buffers by whether its driver could drive all its loads alone, with pin
capacitance from the SS Liberty, 0.1733 fF/um of wire over the spanning tree of the pins, an input slew of
80 ps and the wire's Elmore term. At 80% of the slew limit (256 ps), 850 segments need no buffer and 530 do.
We test at 80% because at the full 320 ps the timer did not agree (third row below).

Run ``cells-removal`` read ``build/flow/2_place.odb``, the SS Liberty and the functional constraints as the
placement stage does, took buffers out with ``remove_buffers`` (inverters go only in pairs, so we left them)
and timed with ``estimate_parasitics -placement``, ``report_check_types -max_slew -max_capacitance
-violators``, ``report_worst_slack -max`` and ``report_tns``, writing no database. The last row is the list
that the script's ``--removable`` option gives on the placed DEF.

=================================  =====  ========================  ========  ==========
Removed from the placed database   Cells  Slew and load violations  WNS (ps)  TNS (ps)
=================================  =====  ========================  ========  ==========
nothing                            0      0                         +11.6     0
all of global placement's buffers  1,324  7,895                     -1,071.9  -1,106,920
those judged not needed at 320 ps  631    308, worst 350.8 ps       -116.8    -8,893
those judged not needed at 256 ps  583    0                         -72.1     -3,168
=================================  =====  ========================  ========  ==========

About half of global placement's buffers are not needed on the legal placement, and most of the rest carry
wide nets. The spare ones still carry some setup, which the flow's own repair recovered in run ``cells-gpl``.

Scan-enable tree
----------------

``scan_enable_tree`` builds the tree after the chains (BUFx4, fan-out 24). ``scan_cluster`` halves a group
until it holds 24 pins or fewer, so the leaf groups end between 12 and 24 pins and average 13.6.

==============================  =================================  ============================================
Figure                          Built (placed DEF)                 Final layout
==============================  =================================  ============================================
levels                          3                                  7
buffers                         1,004 BUFx4 (4, 64, 936 by level)  762 (739 built, 22 inverters, one load_slew)
buffers driving enable pins     936                                724
pins a leaf (min, mean, max)    12, 13.6, 24                       2, 17.6, 53
spanning tree of a leaf, a pin  1.06 um                            1.24 um
==============================  =================================  ============================================

The tree drives 12,712 pins (12,464 flops and 248 clock gates). A pin loads 1.08 fF (the SDFH mean) and
0.21 fF of wire, 1.29 fF in all. The enable is held constant in both modes, so only the slew and load limits
bound the tree. From the SS Liberty, a BUFx8 can drive 103 such pins and a BUFx12f 150 within 80% of the
slew limit, so groups of 64 pins would need 199 leaf buffers and four above them, against 762 cells now.

Port buffers
------------

``buffer_ports`` gives every switching input and output a buffer of its own. We traced each port through all
buffers to its loads or its driver. A port counts as alone when its net meets 80% of its limits with no
buffer, under the port models of the constraints (a BUFx2 into inputs, 4 fF and 100 ps at outputs).

=======================  ===  =====  ========  ========  ====  =====  =================
Interface                Dir  Ports  Buffered  One load  One   Alone  To farthest (um),
                                               in 5 um   load         median, max
=======================  ===  =====  ========  ========  ====  =====  =================
west, spinor in, demand  in   238    232       0         13    229    22, 153
west, spinor out, ready  out  227    227       27        227   0      25, 148
east, links              in   144    144       0         144   144    7, 68
east, links              out  144    144       77        144   0      5, 56
north, load stream       in   65     65        0         1     65     65, 73
north, load stream       out  1      1         0         1     0      20, 20
north, APB               in   47     47        1         26    47     29, 77
north, APB               out  34     34        0         34    0      71, 93
north, scan              in   17     17        0         17    17     72, 121
north, scan              out  17     17        1         17    0      71, 120
resets and scan enable   in   3      2         0         2     2      86, 238
=======================  ===  =====  ========  ========  ====  =====  =================

- Every input but ten meets its limits without a buffer. The ten are the scan enable and nine header bits of
  ``sp_in_data`` (192 to 194 and 201 to 207), which also reach the link fetch 150 um away.
- Seven inputs have no port buffer: the scan enable, whose tree starts at the pin, and six west inputs that a
  repair buffer drives directly. Hold repair resized 318 input buffers to delay cells.
- No output meets 80 ps with its present driver, an INVx1 behind the output register in 391 of 423 cases.
  With that inverter at INVx3, 349 outputs would drive their pin alone (217 west, 125 east).

Hold cells
----------

We sorted the 3,113 hold cells by the endpoints behind them and by the driver ahead.

============================================  =====  =============  ===========  =======
Endpoints                                     Cells  Ahead of a     Delay cells  Buffers
                                                     fan-out split  (HB)
============================================  =====  =============  ===========  =======
data and scan inputs from ports               1,010  477            908          102
flop to flop D, through one inverter at most  1,083  0              1,083        0
logic to flop D                               204    0              204          0
macro inputs                                  813    0              706          107
scan links                                    3      0              3            0
============================================  =====  =============  ===========  =======

- The macro inputs are the link store's write data (373 cells on 256 pins, 384 with address and enable), the
  reorder data macros' write data (349 on 256 pins), the entry-8 macro (44) and the staging addresses (36).
  Most come from a register through one inverter, against a macro hold of 50 ps on a clock about 25 ps later.
- The flop-to-flop cells are one HB1xp67 each. 1,081 of the 1,083 sit between flops behind different clock
  gates, and none between flops on one leaf.
- 280 input ports (216 west, 64 of the load stream) have 477 hold cells ahead of a fan-out split, so every
  branch takes their delay. Moving them onto the branches that need them saves no cells but gives the ready
  logic back about 110 ps. On the worst setup path three of them take 112.9 ps ahead of 11 loads (sign-off,
  func, SS):

.. code-block:: text

   0.0036    0.5744 v sp_in_data[193] (in)
   0.0500    0.6244 v hold7838/Y (HB2xp67_ASAP7_75t_R)
   0.0311    0.6555 v hold8858/Y (HB1xp67_ASAP7_75t_R)
   0.0318    0.6874 v hold9395/Y (HB1xp67_ASAP7_75t_R)
   0.0449    0.7323 v input4385/Y (BUFx2_ASAP7_75t_L)

Flow with one setting changed
-----------------------------

Each run took the flow of commit c31ecbc from ``build/flow/1_floorplan.odb`` through the routing stage, on 4
threads, outside the build. ``cells-base`` changes nothing and gave the release's DEF files byte for byte.
``cells-gpl`` runs ``global_placement -keep_resize_below_overflow 0``, ``cells-scan`` sets ``SCAN_EN_FANOUT``
to 64 and ``SCAN_EN_BUFFER`` to BUFx12f, and ``cells-macro`` sets ``MACRO_CLOCK_LEVELS_UP`` to 1. Counts
include the tie cells, and timing is the routing stage's own.

===========  ======  ==============  ================  ==========  =====  ======================
Run          Cells   Repair buffers  Scan-enable tree  Hold cells  SLVT   Setup SS, hold FF (ps)
===========  ======  ==============  ================  ==========  =====  ======================
cells-base   56,585  2,711           739               3,113       7.2%   +15.1, +7.1
cells-gpl    56,032  1,679           711               3,484       14.5%  +16.3, +9.1
cells-scan   55,133  2,867           260               1,985       17.1%  +20.0, -3.4
cells-macro  56,342  2,716           739               2,915       7.4%   +13.7, +0.9
===========  ======  ==============  ================  ==========  =====  ======================

Each change does what it aims at. Global placement's buffers fall by 1,032 net of the repair that replaces
them, the scan-enable tree by 479, and the macros' hold cells by 401 (813 to 412). The rest of the count
moves by hundreds with the sizing of the clock tree and routing stages, which swap thousands of cells to SLVT
in two of the runs (as in hold-b). In ``cells-scan`` the flop-to-flop hold cells fell from 1,083 to 373, and
in ``cells-macro`` those of the input ports rose by 232.

What could be saved
-------------------

We estimated the savings at 900 to 1,030 cells without global placement's buffers, 480 to 560 with full
scan-enable groups, 400 with the macros clocked one level earlier, about 300 with one tie cell for each macro
and register bank, up to 700 with balanced clock gate branches and up to 350 with larger output inverters.
Together they would bring the count to between 53,300 and 54,500, but they do not simply add, because hold
cells move with every change of the clock tree and of sizing. The fixes that followed are part of release 1.1
and are recorded with it.

What was not run
----------------

- The one-change runs stopped at the routing stage, without the ECO stage or sign-off, and their SLVT shares
  were not held back.
- Inverter pairs among the repair buffers were not taken out, and the removal was timed only on placement
  estimates with ideal clocks.
- No run tried the larger output inverters or the shared tie cells, which are Liberty estimates.
- Macro timing rests on typical-only views, so the macros' hold cells and their clock change are estimates.
