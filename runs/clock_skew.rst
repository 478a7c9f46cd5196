Clock skew of release 1.2
=========================

The core clock enters on the north edge and reaches 12,414 registers, 48 of them spare flops, and 13 macro
clock pins. 11,217 registers sit behind 275 clock gates. The tree builder builds the tree of BUFx12f alone
(``flow/3_cts.tcl``), the macros' clock pins are then hung on it through a buffer of their own beside each
macro, and each buffer is sized from the root down to the smallest of BUFx4 to BUFx12f that keeps the slew
at its loads within 55 ps at SS on placement estimates. Sign-off measures the skew as the spread of the
sinks' arrivals, 76.3 ps at SS in signoff-10, where release 1.1 had 25.9 ps (signoff-9). We looked for the
sinks that set it and the cause.

We ran ``make clock-skew`` (run ``skew-1``, 43 s) at commit 6fa9867 on release 1.2's final layout, the
build that signoff-10 judged (its final DEF is byte for byte the one in signoff-10's layout folder), with
``SKEW_SIGNOFF`` set to signoff-10's output folder. It runs three sessions on three threads:

- ``flow/extract.tcl`` extracts the final DEF with OpenROAD's extractor, which sign-off runs too.
- ``scripts/clock_tree_rebuild.tcl`` runs the clock tree stage on the placed database up to its scan
  restitch, which is after the tree and the macro buffers are in and before the sizing pass, and writes
  the tree's cells. The rerun gives the same 829 cells (554 buffers, 275 gates) under the same names, and
  its tree builder reports the same figures as the stage's log. 20 of the cells, the nine macro buffers and
  cells beside them, stand up to 2.86 um from their final place, since the stage legalizes them later.
- ``scripts/clock_tree.tcl`` walks the tree of the final layout at SS, net by net and sink by sink, and
  times it again with the cells put back to their sizes before the sizing pass, on the same wires.

The tree session's arrival at a pin is the mean of its early and late rising arrival, derates included,
which is the figure that sign-off lists for every sink, and it matches sign-off's list within -0.06 to
+0.13 ps over all 12,414 sinks. ``scripts/clock_skew.py`` then reads both and writes
``build/skew/clock_skew.rpt``, from which the tables below are taken. Sign-off's own timing was read from its
reports and not run again.

Arrivals
--------

======  =====  ===========  =======  =========  =======  ============  ============  ======================================================  =============================================================
corner  sinks  earliest ps  mean ps  latest ps  skew ps  1% to 99% ps  deviation ps  earliest sink                                           latest sink
======  =====  ===========  =======  =========  =======  ============  ============  ======================================================  =============================================================
SS      12414  229.8        266.2    306.1      76.3     61.4          12.3          u_link_load.g_beat[4].g_half.beat_data[14]$_DFF_P_/CLK  u_rx_deframe.g_link[6].g_word[13].pkt_assembly[6]$_DFF_P_/CLK
TT      12414  168.4        193.8    221.1      52.7     42.1          8.8           u_link_load.g_beat[4].g_half.beat_data[14]$_DFF_P_/CLK  u_rx_deframe.g_link[6].g_word[13].pkt_assembly[6]$_DFF_P_/CLK
FF      12414  134.2        153.1    172.9      38.7     30.2          6.7           u_link_fetch.g_word[0].link_word[243]$_DFF_P_/CLK       u_rx_deframe.g_link[6].g_word[13].pkt_assembly[6]$_DFF_P_/CLK
======  =====  ===========  =======  =========  =======  ============  ============  ======================================================  =============================================================

The skew is the width of the whole distribution rather than a few sinks: the middle 98% of the registers
spread over 61.4 ps at SS and the deviation is 12.3 ps. At SS there is an early group of 622 registers below
240 ps and a tail of 267 above 290 ps. The early group lies north of the centre around the link store: the
288 registers of link-fetch word 0 behind one gate, 174 ungated registers, and the registers of
pre-multiply slots 3 to 5, multiplier 4's operands and link-load beat 4, 32 behind each gate. The tail is
in the east and south-east: the staging row registers of transmit links 0, 1, 3 and 6, and the deframer
words of receive links 4, 6 and 7. The same registers are the extremes at TT; at FF the earliest is a
link-fetch register of the same group. The skew scales with the cells' delay: 52.7 ps at TT and 38.7 ps at
FF.

.. code-block:: text

   SS, 5 ps bins
   225-230  3
   230-235  399    ######
   235-240  220    ###
   240-245  26
   245-250  277    ####
   250-255  1234   ###################
   255-260  816    #############
   260-265  2550   ########################################
   265-270  1816   ############################
   270-275  2250   ###################################
   275-280  1736   ###########################
   280-285  556    #########
   285-290  264    ####
   290-295  230    ####
   295-300  5
   300-305  24
   305-310  8

.. code-block:: text

   TT, 5 ps bins
   165-170  111    #
   170-175  464    ######
   175-180  316    ####
   180-185  872    ###########
   185-190  1695   #####################
   190-195  3201   ########################################
   195-200  2701   ##################################
   200-205  2119   ##########################
   205-210  670    ########
   210-215  233    ###
   215-220  24
   220-225  8

.. code-block:: text

   FF, 5 ps bins
   130-135  17
   135-140  721    #######
   140-145  888    #########
   145-150  1692   ################
   150-155  4126   ########################################
   155-160  3099   ##############################
   160-165  1569   ###############
   165-170  280    ###
   170-175  22

By unit, at SS (sign-off), with the mean that the same tree had before the sizing pass:

===========================  =====  ===========  =======  =========  =========  ===============
unit                         sinks  earliest ps  mean ps  latest ps  spread ps  unsized mean ps
===========================  =====  ===========  =======  =========  =========  ===============
u_core_reset_sync            2      235.6        236.2    236.8      1.2        226.9
link fetch and load          1168   229.8        247.9    266.9      37.0       225.7
APB registers                471    234.1        258.2    274.6      40.5       230.4
spinor input and projection  1110   237.1        260.6    275.6      38.5       235.0
pre-multiply                 1953   229.8        261.4    283.9      54.1       230.1
spare cells                  48     234.3        263.6    286.9      52.6       227.1
deframing                    4268   253.9        269.4    306.1      52.2       233.3
reorder                      2127   238.2        273.8    292.8      54.7       228.5
rebuild                      450    252.3        274.5    285.1      32.8       228.7
framing and staging          817    260.9        274.6    295.2      34.3       229.6
===========================  =====  ===========  =======  =========  =========  ===============

Mean register arrival by tile at SS (sign-off), with the count of registers, north at the top:

===========  =========  =========  =========  =========  =========  =========  ==========  ==========
y um \ x um  0-30       30-60      60-90      90-120     120-150    150-180    180-210     210-240
===========  =========  =========  =========  =========  =========  =========  ==========  ==========
92-122       262 (567)  259 (219)  254 (410)  253 (501)  251 (312)  272 (66)   263 (457)   282 (162)
61-92        264 (353)  270 (492)  255 (174)  250 (224)  250 (263)  270 (120)  268 (534)   274 (444)
31-61        275 (202)  277 (307)  264 (37)   245 (214)  246 (367)  272 (531)  270 (1362)  269 (1070)
0-31         274 (189)  274 (421)  275 (110)  274 (64)   274 (38)   276 (599)  272 (939)   268 (666)
===========  =========  =========  =========  =========  =========  =========  ==========  ==========

Extremes
--------

The 20 earliest and 20 latest registers at SS. ``cells`` counts the cells from the port to the register,
``BUFx4`` those of the smallest size, and the last column is the tree session's arrival before sizing.

==================================================  ===================  ========  ============  ====  =====================================  =====  =====  =====  =====  =====  =============
sink                                                unit                 x, y um   place         kind  clock gate                             cells  BUFx4  SS ps  TT ps  FF ps  unsized SS ps
==================================================  ===================  ========  ============  ====  =====================================  =====  =====  =====  =====  =====  =============
u_link_load.g_beat[4].g_half.beat_data[14]$_DFF_P_  link fetch and load  127, 106  north-centre  flop  u_link_load.g_beat[4].u_beat_gate      6      1      229.8  168.4  134.2  225.2
u_premul.g_cmul[4].u_cmul.opnd_half_im[10]$_DFF_P_  pre-multiply         90, 114   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      229.8  168.7  135.0  222.0
u_premul.g_cmul[4].u_cmul.opnd_half_im[11]$_DFF_P_  pre-multiply         86, 111   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      229.9  168.8  135.1  222.1
u_premul.g_cmul[4].u_cmul.opnd_half_im[9]$_DFF_P_   pre-multiply         90, 115   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.1  168.9  135.2  222.2
u_premul.g_cmul[4].u_cmul.opnd_half_im[8]$_DFF_P_   pre-multiply         89, 115   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.1  168.9  135.3  222.2
u_premul.g_cmul[4].u_cmul.opnd_half_re[2]$_DFF_P_   pre-multiply         93, 110   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.1  169.0  135.2  222.2
u_premul.g_cmul[4].u_cmul.opnd_half_im[5]$_DFF_P_   pre-multiply         90, 116   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.2  169.1  135.5  222.4
u_premul.g_cmul[4].u_cmul.opnd_half_im[7]$_DFF_P_   pre-multiply         89, 116   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.3  169.2  135.5  222.4
u_link_load.g_beat[4].g_half.beat_data[15]$_DFF_P_  link fetch and load  127, 106  north-centre  flop  u_link_load.g_beat[4].u_beat_gate      6      1      230.3  168.9  134.7  225.6
u_link_load.g_beat[4].g_half.beat_data[16]$_DFF_P_  link fetch and load  127, 107  north-centre  flop  u_link_load.g_beat[4].u_beat_gate      6      1      230.3  168.9  134.8  225.7
u_link_load.g_beat[4].g_half.beat_data[18]$_DFF_P_  link fetch and load  127, 108  north-centre  flop  u_link_load.g_beat[4].u_beat_gate      6      1      230.3  168.9  134.7  225.7
u_link_load.g_beat[4].g_half.beat_data[17]$_DFF_P_  link fetch and load  127, 107  north-centre  flop  u_link_load.g_beat[4].u_beat_gate      6      1      230.3  168.9  134.8  225.7
u_link_load.g_beat[4].g_half.beat_data[12]$_DFF_P_  link fetch and load  126, 105  north-centre  flop  u_link_load.g_beat[4].u_beat_gate      6      1      230.3  168.9  134.8  225.7
u_premul.g_cmul[4].u_cmul.opnd_half_re[8]$_DFF_P_   pre-multiply         89, 117   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.3  169.2  135.6  222.5
u_premul.g_cmul[4].u_cmul.opnd_half_im[6]$_DFF_P_   pre-multiply         88, 116   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.4  169.3  135.6  222.5
u_premul.g_cmul[4].u_cmul.opnd_half_im[12]$_DFF_P_  pre-multiply         90, 106   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.4  169.3  135.6  222.5
u_link_load.g_beat[4].g_half.beat_data[13]$_DFF_P_  link fetch and load  125, 106  north-centre  flop  u_link_load.g_beat[4].u_beat_gate      6      1      230.4  169.0  134.9  225.8
u_premul.g_cmul[4].u_cmul.opnd_half_im[14]$_DFF_P_  pre-multiply         90, 104   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.5  169.3  135.6  222.6
u_premul.g_cmul[4].u_cmul.opnd_half_re[10]$_DFF_P_  pre-multiply         88, 116   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.5  169.4  135.7  222.6
u_premul.g_cmul[4].u_cmul.opnd_half_re[3]$_DFF_P_   pre-multiply         85, 116   north-centre  flop  u_premul.g_cmul[4].u_cmul.u_half_gate  6      1      230.5  169.4  135.7  222.6
==================================================  ===================  ========  ============  ====  =====================================  =====  =====  =====  =====  =====  =============

==========================================================  =========  =======  ==========  ====  =============================================  =====  =====  =====  =====  =====  =============
sink                                                        unit       x, y um  place       kind  clock gate                                     cells  BUFx4  SS ps  TT ps  FF ps  unsized SS ps
==========================================================  =========  =======  ==========  ====  =============================================  =====  =====  =====  =====  =====  =============
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[6]$_DFF_P_   deframing  210, 56  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      306.1  221.1  172.9  241.3
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[3]$_DFF_P_   deframing  181, 55  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      306.0  220.9  172.7  241.2
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[15]$_DFF_P_  deframing  185, 60  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      305.9  220.8  172.6  241.1
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[5]$_DFF_P_   deframing  199, 56  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      305.7  220.6  172.4  240.9
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[10]$_DFF_P_  deframing  191, 58  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      305.6  220.5  172.3  240.8
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[7]$_DFF_P_   deframing  197, 57  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      305.4  220.3  172.1  240.6
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[4]$_DFF_P_   deframing  193, 55  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      305.4  220.3  172.1  240.6
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[9]$_DFF_P_   deframing  197, 57  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      305.3  220.2  171.9  240.5
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[13]$_DFF_P_  deframing  194, 59  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      304.8  219.7  171.5  240.0
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[14]$_DFF_P_  deframing  236, 60  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      303.0  218.8  171.1  239.9
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[0]$_DFF_P_   deframing  235, 54  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      303.0  218.8  171.1  239.8
u_rx_deframe.g_link[7].g_word[13].pkt_assembly[0]$_DFF_P_   deframing  237, 54  south-east  flop  u_rx_deframe.g_link[7].g_word[13].u_word_gate  8      4      303.0  218.6  170.7  238.9
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[12]$_DFF_P_  deframing  234, 59  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      302.9  218.8  171.0  239.8
u_rx_deframe.g_link[7].g_word[13].pkt_assembly[11]$_DFF_P_  deframing  234, 58  south-east  flop  u_rx_deframe.g_link[7].g_word[13].u_word_gate  8      4      302.8  218.4  170.5  238.8
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[11]$_DFF_P_  deframing  232, 58  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      302.8  218.6  170.9  239.7
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[2]$_DFF_P_   deframing  211, 55  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      302.7  218.6  170.8  239.6
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[1]$_DFF_P_   deframing  230, 54  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      302.7  218.5  170.8  239.6
u_rx_deframe.g_link[7].g_word[13].pkt_assembly[15]$_DFF_P_  deframing  228, 60  south-east  flop  u_rx_deframe.g_link[7].g_word[13].u_word_gate  8      4      302.6  218.2  170.3  238.5
u_rx_deframe.g_link[6].g_word[13].pkt_assembly[8]$_DFF_P_   deframing  216, 57  south-east  flop  u_rx_deframe.g_link[6].g_word[13].u_word_gate  8      4      302.6  218.4  170.6  239.4
u_rx_deframe.g_link[7].g_word[13].pkt_assembly[8]$_DFF_P_   deframing  208, 57  south-east  flop  u_rx_deframe.g_link[7].g_word[13].u_word_gate  8      4      302.5  218.1  170.2  238.4
==========================================================  =========  =======  ==========  ====  =============================================  =====  =====  =====  =====  =====  =============

Every one of the 40 is an ordinary flop behind a clock gate, as are 90% of all registers. The earliest
hang on six cells, of which only the root buffer is a BUFx4; the latest on eight, of which four are. Before
sizing the two ends were 16.1 ps apart (225.2 and 241.3 ps).

The path of each from the root, at SS: the cell after the sizing pass, fanout, wire and its layers, wire
over a macro, the net's load, the delay of the cell and of the wire, the arrival at the next stage, and the
same stage's delay before sizing. The earliest register,
``u_link_load.g_beat[4].g_half.beat_data[14]``:

=====  =======================================  =======  ======  =======  ===================================================  =============  =======  =======  =======  ==========  ==========
level  driver                                   cell     fanout  wire um  layers um                                            over macro um  load fF  cell ps  wire ps  arrival ps  unsized ps
=====  =======================================  =======  ======  =======  ===================================================  =============  =======  =======  =======  ==========  ==========
0      core_clk                                 port     1       4.9      M2:0.02 M3:0.01 M4:0.21 M5:4.67                      0.0            1.1      0.0      3.8      3.8         9.5
1      clkbuf_0_core_clk                        BUFx4    1       75.3     M2:0.04 M3:0.02 M4:6.68 M5:2.79 M6:2.96 M7:62.78     0.0            11.4     38.4     7.3      49.4        29.3
2      clkbuf_1_0_0_core_clk                    BUFx12f  4       182.3    M2:0.05 M3:0.10 M4:0.20 M5:0.71 M6:157.58 M7:23.68   66.8           29.4     33.0     5.7      88.1        35.8
3      clkbuf_2_1__f_core_clk                   BUFx12f  4       138.8    M2:0.13 M3:0.20 M4:7.13 M5:0.99 M6:98.19 M7:32.19    57.6           21.4     29.4     8.0      125.6       39.9
4      clkbuf_leaf_3_core_clk                   BUFx12f  4       123.4    M2:0.02 M3:0.24 M4:0.88 M5:0.93 M6:63.55 M7:57.79    0.0            28.3     31.2     8.3      165.2       40.9
5      clkbuf_leaf_19_core_clk                  BUFx12f  9       78.0     M2:0.59 M3:0.76 M4:14.54 M5:17.49 M6:21.62 M7:23.04  0.0            25.2     32.1     3.5      200.8       39.4
6      u_link_load.g_beat[4].u_beat_gate.u_icg  ICGx8DC  32      34.7     M2:2.52 M3:23.35 M4:8.82                             0.0            18.4     29.1     0.1      229.9       30.2
=====  =======================================  =======  ======  =======  ===================================================  =============  =======  =======  =======  ==========  ==========

The latest register, ``u_rx_deframe.g_link[6].g_word[13].pkt_assembly[6]``:

=====  ===================================================  ==========  ======  =======  ==================================================  =============  =======  =======  =======  ==========  ==========
level  driver                                               cell        fanout  wire um  layers um                                           over macro um  load fF  cell ps  wire ps  arrival ps  unsized ps
=====  ===================================================  ==========  ======  =======  ==================================================  =============  =======  =======  =======  ==========  ==========
0      core_clk                                             port        1       4.9      M2:0.02 M3:0.01 M4:0.21 M5:4.67                     0.0            1.1      0.0      3.8      3.8         9.5
1      clkbuf_0_core_clk                                    BUFx4       1       75.3     M2:0.04 M3:0.02 M4:6.68 M5:2.79 M6:2.96 M7:62.78    0.0            11.4     38.4     7.3      49.4        29.3
2      clkbuf_1_0_0_core_clk                                BUFx12f     4       182.3    M2:0.05 M3:0.10 M4:0.20 M5:0.71 M6:157.58 M7:23.68  66.8           29.4     33.0     9.6      92.0        41.0
3      clkbuf_2_3__f_core_clk                               BUFx6f      6       61.0     M2:0.13 M3:0.15 M4:16.93 M5:23.78 M6:4.74 M7:15.23  0.0            12.3     33.1     3.6      128.7       38.1
4      clkbuf_3_6_0_core_clk                                BUFx4       1       5.6      M2:0.05 M3:0.18 M4:4.01 M5:1.34                     0.0            2.0      32.5     0.3      161.5       22.7
5      clkbuf_4_4__f_core_clk                               BUFx6f      6       45.1     M2:0.02 M3:0.85 M4:6.75 M5:14.64 M6:9.56 M7:13.31   0.0            15.1     28.4     0.6      190.5       24.3
6      clkbuf_leaf_68_core_clk                              BUFx4       3       4.3      M2:0.21 M3:2.96 M4:1.15                             0.0            14.4     47.6     1.1      239.1       26.3
7      u_rx_deframe.g_link[6].g_word[13].u_word_gate.u_icg  ICGx6p67DC  2       33.6     M2:0.00 M3:0.04 M4:10.93 M5:4.39 M6:18.24           0.0            6.8      23.6     1.4      264.1       24.9
8      clkbuf_leaf_0__013403_                               BUFx4       9       40.8     M2:0.29 M3:10.75 M4:29.77                           0.0            10.6     40.3     1.7      306.2       25.1
=====  ===================================================  ==========  ======  =======  ==================================================  =============  =======  =======  =======  ==========  ==========

The earliest path runs on the tree's long upper nets, on M6 and M7, 67 and 58 um of them over the link
store and the reorder data macros. Their buffers drive 21 to 29 fF and kept BUFx12f, so their 36 to 40 ps a
stage is what it was before sizing. The builder balanced the latest path against it with two more stages,
each lightly loaded and fast as a BUFx12f (22.7 to 26.3 ps). Four of its buffers became BUFx4: the
fanout-one buffer ``clkbuf_3_6_0_core_clk`` (22.7 to 32.8 ps), ``clkbuf_leaf_68_core_clk``, which drives
three clock gates (14.4 fF) on 4.3 um of wire (26.3 to 48.7 ps), and the buffer behind the word gate
(25.1 to 42.0 ps), besides the root buffer that every path shares. The router's report of the hold check
at the latest register shows the same stages, with the late derate:

.. code-block:: text

   Fanout     Cap   Delay    Time   Description
                     0.00    0.00   clock core_clk (rise edge)
                     0.00    0.00   clock source latency
        1    1.07    4.09    4.09 ^ core_clk (in)
        1   11.36   40.79   44.88 ^ clkbuf_0_core_clk/Y (BUFx4_ASAP7_75t_L)
        4   29.37   42.85   87.73 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        6   12.34   45.63  133.36 ^ clkbuf_2_3__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
        1    1.99   38.48  171.85 ^ clkbuf_3_6_0_core_clk/Y (BUFx4_ASAP7_75t_L)
        6   15.13   31.05  202.90 ^ clkbuf_4_4__f_core_clk/Y (BUFx6f_ASAP7_75t_L)
        3   14.20   54.49  257.39 ^ clkbuf_leaf_68_core_clk/Y (BUFx4_ASAP7_75t_L)
        2    6.85   26.94  284.33 ^ u_rx_deframe.g_link[6].g_word[13].u_word_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_L)
        9   10.60   44.76  329.09 ^ clkbuf_leaf_0__013403_/Y (BUFx4_ASAP7_75t_L)
                     1.90  330.99 ^ u_rx_deframe.g_link[6].g_word[13].pkt_assembly[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    10.00  340.99   clock uncertainty
                   -16.53  324.46   clock reconvergence pessimism
                     0.26  324.72   library hold time
                           324.72   data required time

Clusters and the sizing pass
----------------------------

The builder counts a buffer that drives registers or clock gates as a leaf, and its log gives 497 of them,
against 396 in release 1.1 for the same sinks. 164 clock gates drive registers directly. The leaves are
tight, with the arrivals within one leaf net 1.7 ps apart at the median and 9.0 ps at most.

=====================  ========================  =====  =======  ======  ==============  =====
driver                 figure                    least  quarter  median  three quarters  most
=====================  ========================  =====  =======  ======  ==============  =====
buffer (497 nets)      registers and gates       1.0    9.0      23.0    28.0            44.0
buffer (497 nets)      wire um                   2.0    33.8     44.9    65.4            123.4
buffer (497 nets)      load fF                   4.0    14.0     18.2    20.5            41.0
buffer (497 nets)      slew at the loads ps      20.6   40.4     44.7    48.1            56.8
buffer (497 nets)      stage delay ps            28.9   36.8     40.1    42.9            52.0
buffer (497 nets)      spread within the net ps  0.0    1.1      1.7     2.6             9.0
clock gate (164 nets)  registers and gates       12.0   16.0     16.0    16.0            32.0
clock gate (164 nets)  wire um                   6.6    21.9     31.7    65.8            82.7
clock gate (164 nets)  load fF                   8.0    9.9      11.5    17.4            23.0
clock gate (164 nets)  slew at the loads ps      27.5   30.1     31.6    32.7            36.3
clock gate (164 nets)  stage delay ps            25.2   27.7     30.9    32.8            40.4
clock gate (164 nets)  spread within the net ps  0.4    1.0      1.6     2.3             3.8
=====================  ========================  =====  =======  ======  ==============  =====

The clusters did not set the skew. The same tree before the sizing pass, on the same wires, has 28.4 ps of
skew, close to release 1.1's 25.9 ps with its 396 leaves, and the builder's own 19.1 ps on placement
estimates:

==================================  ===========  =======  =========  =======  ============
tree                                earliest ps  mean ps  latest ps  skew ps  deviation ps
==================================  ===========  =======  =========  =======  ============
before sizing, placement estimates  190.0        198.3    209.1      19.1     3.4
before sizing, final wires          218.3        230.9    246.7      28.4     4.4
as built, final wires               229.9        266.2    306.2      76.2     12.2
sign-off                            229.8        266.2    306.1      76.3     12.3
==================================  ===========  =======  =========  =======  ============

The sizing pass chooses each size by slew alone. A lightly loaded buffer becomes small and slow, and a
heavily loaded one keeps BUFx12f and its delay:

=======  =======  =======  ===============  ==============  ==============  =============
size     buffers  load fF  delay before ps  delay after ps  slew before ps  slew after ps
=======  =======  =======  ===============  ==============  ==============  =============
BUFx4    142      9.8      23.9             40.1            18.2            38.4
BUFx6f   327      18.5     28.5             34.7            28.9            44.3
BUFx8    41       23.0     32.0             44.2            34.7            46.2
BUFx10   19       32.0     33.4             41.7            43.9            47.4
BUFx12f  25       32.2     32.7             32.3            54.7            47.6
=======  =======  =======  ===============  ==============  ==============  =============

Paths with more cells, or more small cells, gained more latency, so the balance that the builder had made
with one size of cell was lost:

===================  =====  =========  =============  ========  =======  ===============
path                 count  registers  added mean ps  least ps  most ps  arrival mean ps
===================  =====  =========  =============  ========  =======  ===============
cells from the root  6      1034       15.9           4.7       40.7     242.3
cells from the root  7      10810      36.7           19.7      67.3     267.7
cells from the root  8      570        44.2           35.8      64.8     281.1
BUFx4 on the path    1      3858       23.6           4.7       36.5     254.3
BUFx4 on the path    2      7106       38.6           21.3      58.2     269.9
BUFx4 on the path    3      1406       50.0           34.3      67.3     279.0
BUFx4 on the path    4      44         60.8           52.0      64.8     297.7
===================  =====  =========  =============  ========  =======  ===============

By level, the mean delay of a buffer rose from 23 to 31 ps to 33 to 38 ps, and the spread of arrivals at the
inputs of the lowest two levels grew from 36.3 and 13.8 ps to 47.7 and 32.1 ps:

=====  =======  ===============================  ===============  ==============  ======================  =====================
level  buffers  sizes                            delay before ps  delay after ps  input spread before ps  input spread after ps
=====  =======  ===============================  ===============  ==============  ======================  =====================
1      1        x4:1                             22.7             38.4            0.0                     0.0
2      1        x12f:1                           29.7             33.0            0.0                     0.0
3      4        x10:1 x12f:1 x6f:2               31.4             33.7            6.9                     6.0
4      17       x10:1 x12f:1 x4:9 x6f:4 x8:2     25.8             34.5            10.6                    16.2
5      31       x10:1 x12f:4 x4:9 x6f:16 x8:1    26.9             36.6            23.1                    25.8
6      83       x10:12 x12f:18 x4:9 x6f:40 x8:4  30.2             36.2            46.5                    45.4
7      389      x10:4 x4:110 x6f:243 x8:32       27.7             37.2            36.3                    47.7
8      28       x4:4 x6f:22 x8:2                 26.6             36.8            13.8                    32.1
=====  =======  ===============================  ===============  ==============  ======================  =====================

Each stage's change in delay can be put down to its kind of cell. Added alone to the arrivals before
sizing, the changes of the 60 leaf buffers that feed clock gates give 47.1 ps of skew, those of the 446
leaf buffers at registers 38.0 ps and those of the 39 trunk buffers 37.4 ps. The 108 buffers above the
register leaves (root, trunk, fanout-one and gate-feeding buffers) account for most of the growth together:
their changes alone give 59.3 ps, and without them 39.0 ps remain. These are first-order estimates, since a
stage's delay also follows the slew that the stages above it give it.

=================================  =====  =============  ========  =======  =====================  ==================
stage                              cells  added mean ps  least ps  most ps  skew with it alone ps  skew without it ps
=================================  =====  =============  ========  =======  =====================  ==================
clock gates (not resized)          275    -0.7           -5.9      2.4      30.8                   75.9
clock port                         1      -5.8           -5.8      -5.8     28.4                   76.2
delay buffers (fanout 1)           7      3.5            0.0       12.1     34.3                   66.1
leaf buffers at clock gates        60     11.0           -6.6      34.1     47.1                   51.4
leaf buffers at registers          446    6.6            0.0       20.3     38.0                   63.4
root buffers                       2      18.5           18.0      19.3     28.1                   77.5
trunk buffers                      39     2.3            -6.8      29.7     37.4                   70.6
buffers above the register leaves  108    35.2           10.2      54.7     59.3                   39.0
=================================  =====  =============  ========  =======  =====================  ==================

Clock gates and macro pins
--------------------------

==============================  ====  ===========  =======  =========  =========  =========  =================
kind                            pins  earliest ps  mean ps  latest ps  spread ps  offset ps  unsized offset ps
==============================  ====  ===========  =======  =========  =========  =========  =================
clock gate                      275   158.5        222.7    246.6      88.1       -43.5      -41.4
flop, clock gate and 0 buffers  2736  229.9        264.3    282.2      52.3       -1.9       -1.1
flop, clock gate and 1 buffer   4380  231.6        268.1    306.2      74.6       +1.9       -1.2
flop, clock gate and 2 buffers  4101  243.7        265.3    290.8      47.0       -0.9       +2.6
flop, no clock gate             1149  233.8        266.8    292.8      59.1       +0.6       -1.9
macro clock pin                 13    246.0        275.0    285.7      39.8       +8.8       +12.2
spare flop                      48    234.4        263.6    286.9      52.5       -2.6       -3.8
==============================  ====  ===========  =======  =========  =========  =========  =================

Gated branches sit neither early nor late as a class: the registers behind gates lie within 2 ps of the
mean whether the gate drives them directly or through one or two buffers, as do the ungated ones. The
class of gates with one buffer behind them spreads most (74.6 ps) and holds the latest registers. The gates'
own clock pins are a level or more above their registers, 43.5 ps before the registers' mean on average and
up to 148 ps before the latest register, which is the same before sizing (41.4 ps).

The macro pins are not among sign-off's sinks, and lie within the registers' range (246.0 to 285.7 ps), so
they do not set the 76.3 ps. Against the registers on the leaves beside their buffer they are late, by
10.3 to 24.7 ps, where they were 4.9 to 19.9 ps late before sizing. A macro buffer drives one macro pin,
whose load is about that of 60 flops, beside the leaf buffers that drive clusters of flops; it was sized for
slew like the rest (BUFx6f at the link store and reorder macros, BUFx10 at the staging macros).

==============================================  ======  ==========  ============  ==========  ==================  ================
pin                                             buffer  arrival ps  from mean ps  neighbours  from neighbours ps  before sizing ps
==============================================  ======  ==========  ============  ==========  ==================  ================
u_link_fetch.u_link_store_data.u_macro/clk      BUFx6f  246.0       -20.2         206         +10.3               +4.9
u_link_fetch.u_link_store_last.u_macro/clk      BUFx6f  271.8       +5.5          112         +16.6               +10.8
u_reorder.u_reorder_data_0.u_macro/clk          BUFx6f  271.7       +5.5          112         +16.6               +9.5
u_reorder.u_reorder_data_1.u_macro/clk          BUFx6f  248.9       -17.3         138         +15.8               +8.1
u_reorder.u_reorder_tag.u_macro/clk             BUFx6f  270.3       +4.1          112         +15.1               +8.0
u_tx_frame.g_staging[0].u_staging.u_macro/rclk  BUFx10  281.8       +15.5         225         +24.1               +18.2
u_tx_frame.g_staging[0].u_staging.u_macro/wclk  BUFx10  281.1       +14.9         225         +23.4               +17.6
u_tx_frame.g_staging[1].u_staging.u_macro/rclk  BUFx10  282.3       +16.1         225         +24.7               +19.9
u_tx_frame.g_staging[1].u_staging.u_macro/wclk  BUFx10  281.7       +15.5         225         +24.0               +19.3
u_tx_frame.g_staging[2].u_staging.u_macro/rclk  BUFx10  285.1       +18.9         174         +22.5               +16.0
u_tx_frame.g_staging[2].u_staging.u_macro/wclk  BUFx10  285.7       +19.5         174         +23.1               +16.7
u_tx_frame.g_staging[3].u_staging.u_macro/rclk  BUFx10  284.1       +17.9         209         +20.5               +14.0
u_tx_frame.g_staging[3].u_staging.u_macro/wclk  BUFx10  284.7       +18.5         209         +21.1               +14.6
==============================================  ======  ==========  ============  ==========  ==================  ================

Diagnosis
---------

- The 76.3 ps is made by the sizing pass, not by the builder's clusters, the gated branches or the macros.
  The builder balanced its tree to 19.1 ps on placement estimates, which extract to 28.4 ps on the final
  wires. The pass then sized every buffer for slew alone and nothing balanced the tree again: it added 4.7
  to 67.3 ps of latency to the registers (35.3 ps on average), according to how many light stages lie on
  their path.
- The builder had balanced short paths of heavily loaded stages against longer paths of lightly loaded ones.
  The heavy stages, on the long upper nets around the link store, keep BUFx12f and their delay; the light
  ones become BUFx4, whose delay at about 10 fF is 40.1 ps against 23.9 ps as a BUFx12f. The earliest
  registers (link fetch, link load and pre-multiply near the link store) hang on six cells with one BUFx4;
  the latest (deframer words and staging rows in the east) on eight with four.
- The shared root buffer became a BUFx4 on its 75 um wire, which adds 16 ps of latency to every sink and
  no skew.
- The earliest register, ``u_link_load.g_beat[4].g_half.beat_data[14]``, is a port register 36.3 ps before
  the mean, against sign-off's 44.4 ps for port registers, so the skew also takes most of that room.

What would reduce it
--------------------

Nothing below was tried on the layout.

- **Balance after sizing.** A balancing step on the sized tree, or a sizing pass that compares each
  buffer's new delay with its siblings', can return to the builder's own balance on the same clusters: about
  28 ps on the final wires, 48 ps less. It costs either larger cells on the late paths, which gives back part
  of the pass's 0.60 mW saving (3.56 to 2.96 mW, runs base0 and ctsbuf), or delay on the early ones, which
  adds latency. Which of the two a balancing step takes, and so its cost, is not known from these runs.
- **Size the register leaves alone.** Keeping the 108 buffers above the register leaves at BUFx12f and
  sizing only the 446 leaf buffers at registers gives about 39 ps to first order (the table above), 37 ps
  less, with a change to the sizing loop of ``flow/3_cts.tcl`` alone. Those 108 buffers are above every
  clock gate and switch on every cycle; by the kit's typical tables (the internal energy of an edge at 20 ps
  input slew and the input capacitance at 0.7 V, two edges a cycle at 1.125 GHz) keeping them at BUFx12f
  would cost about 0.16 mW of the 0.60 mW that the pass saved. This is an estimate, not a power run. The two
  can be combined.
- **Macro pins on their own balanced leaves.** This does not change sign-off's skew, since the macro pins
  are not in its list and lie inside the registers' range. Sized to match the leaf beside it, each macro
  buffer would clock its macro 10 to 25 ps earlier, close to its neighbours. That lowers the hold that the
  macros' inputs need, where the reorder data macros' write data took 107 hold cells each in base0, and
  takes the same time from the setup of paths into the macros, whose slack was not examined here.
- **Leaf cluster size or diameter.** The clusters spread by 9 ps at most within a leaf, and the register
  leaves' sizes account for about 10 ps of the growth (38.0 against 28.4 ps). A fixed cluster size would
  even out the leaf loads (now 1 to 44 sinks and 4 to 41 fF) and so the sizes the pass picks, for a few ps
  at most, at the cost of more leaves if the clusters get smaller.
- **An ideal-latency target per branch.** The builder cannot know what the pass will do to a branch, so a
  target helps only if it is set from a sized tree, one build later. Raising the early group of 622
  registers to 245 ps alone would leave about 61 ps, the middle 98% of today's spread.

The skew cost about 190 hold cells (runs base0 and ctsbuf), which a tree of about 30 to 40 ps should mostly
give back.

Not examined
------------

- The apb_clk tree (6 buffers, 102 registers, 13.0 ps from the mean at its port registers in signoff-10)
  and the shift mode, which uses the same trees.
- Paths: which hold cells the skew caused, and the setup and hold slack of the extremes' own paths beyond
  the two checks above.
- Falling edges; every register and gate takes the rising edge.
- The tree at TT and FF, beyond sign-off's arrivals: the paths, stages and the tree before sizing are at SS
  only.
- Power: the estimate above rests on the kit's tables; no power run of another tree was made.
- How far the leaf count moves with the placement (396 and 497 leaves in two placements of one netlist).

``scripts/clock_skew.py`` was seen to stop on a sign-off listing that lacked one sink and on one whose
arrival was not a number, and ``scripts/clock_tree.tcl`` on a rebuilt tree whose cells stood elsewhere
(before the legalization bound was allowed for).
