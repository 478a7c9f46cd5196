Clock tree for power on release 1.4's placement
===============================================

Release 1.4's clock tree is built by ``flow/3_cts.tcl``. The tree builder balances a tree of BUFx12f, and a
sizing pass then gives each buffer the smallest size that keeps the slew at its loads within 55 ps at SS. On
sign-off's wires the tree draws 2.96 mW at TT on the workload: 2.13 mW in the buffers of the free-running
clock, 0.41 mW in the 275 clock gates and 0.41 mW in the buffers behind them (run cal-1 below). The pass
took the tree from 3.56 to 2.96 mW and widened the skew at SS from 28.4 to 76.3 ps (``runs/clock_skew.rst``).

The power-recovered level wants a tree built for power: buffers sized for delay and slew while the tree is
built, so that it is balanced with its final sizes, clock gates beside their registers, and fewer, fuller
leaves on the free-running clock. We built five such trees on release 1.4's placement and measured them
against release 1.4's own tree in the same way. None of them draws less than release 1.4's tree.

Runs
----

Every run is the clock tree stage itself, ``flow/3_cts.tcl`` with its timing repair, on release 1.4's placed
database (a copy of ``build/flow/2_place.odb``, sha256 1a3a2ad6...), at commit 74a9ffb with the changes to
``flow/3_cts.tcl`` and ``flow/settings.tcl`` described under Choice, uncommitted. Each run reads its own
settings file last, as a level does, and runs on 4 threads. ``scripts/clock_tree_power.tcl`` then measures the
stage's database in three sessions, one for each corner, on placement estimates with the clock wires at M5's
values, as the stage itself times them:

- SS: each register's clock arrival (the mean of its early and late rising arrival), the registers on port
  paths of the west, east and north edges, and setup at the clock gates' enables.
- FF: hold against the stage's margin of 9 ps.
- TT: the power of every tree cell with sign-off's activity of release 1.4 (signoff-12) on every pin that
  exists under the same name. The pins of a tree buffer take the activity of the port or gate above it
  instead, since a rebuilt tree gives its buffers release 1.4's names at other places.

``scripts/clock_tree_power.py`` puts the runs side by side. The run ref-1.4 is release 1.4's own
``3_cts.odb`` measured in the same way.

.. code-block:: text

   HXE_OUT=RUN HXE_SETTINGS=RUN/settings.tcl HXE_SDC=constraints/hxe_func.sdc HXE_THREADS=4 ... ROUTER flow/3_cts.tcl
   HXE_DATABASE=RUN/3_cts.odb HXE_CORNER=slow|fast|typical HXE_FIGURES=RUN/figures \
     HXE_ACTIVITY=activity.tcl ... ROUTER scripts/clock_tree_power.tcl
   python3 scripts/clock_tree_power.py ref-1.4=FOLDER tree-1=FOLDER ... --out summary.rst

Each stage took 16 to 20 s and each set of three sessions about 7 s. The settings of the runs, every other
setting being the base level's:

=======  ===========================================================================================
run      settings
=======  ===========================================================================================
ref-1.4  release 1.4: ``CTS_BUFFERS`` BUFx12f alone, then the sizing pass (BUFx4 to BUFx12f, 55 ps)
tree-0   the same, rebuilt, to check the stage on 4 threads against release 1.4's database
tree-1   ``CTS_BUFFERS`` BUFx4, BUFx6f, BUFx8, BUFx10 and BUFx12f, ``CTS_BUFFER_SIZES`` empty (no pass)
tree-2   tree-1 and ``CTS_GATES_AT_REGISTERS`` 1
tree-3   tree-2 and ``CTS_TREE_SLEW`` 55
tree-4   tree-2 and ``CTS_CLUSTER_SIZE`` 32, ``CTS_CLUSTER_DIAMETER`` 40
tree-5   tree-2 and ``CTS_CLUSTER_DIAMETER`` 40, with the router's own slew aim at the registers of 55 ps
         given in ``CTS_TREE_OPTIONS`` by a hook of the run
=======  ===========================================================================================

Before the trials we checked the stage and the measurement:

- tree-0 gave release 1.4's ``3_cts.def`` byte for byte (sha256 30216927...), so the stage on 4 threads at
  this commit is release 1.4's.
- cal-1 measured release 1.4's final layout (the ECO's, with sign-off's TT parasitics) with the same script:
  2.958 mW in the tree against sign-off's 2.960 mW, 4.308 against 4.310 mW in the registers and 4.681 mW in
  the other logic in both. The clock port keeps the timer's own clock activity (2.25e9 a second against the
  bench's 2.2521e9), which accounts for the 0.1%.
- On placement estimates the same tree reads 3.057 mW (ref-1.4), so a figure below reads about 3% high
  against sign-off.

Results
-------

All figures are the CTS stage's, on placement estimates. Power is at TT on the workload's activity, arrivals
and slews at SS, hold at FF. The port registers' offsets are from the mean of all registers, against
sign-off's bound of 5% of the period (44.4 ps). The hold delay cells are counted in the stage's database
(there are none in the placement). The stage's own timing line is read with both corners in one session, and
the FF and SS sessions with one corner each, as sign-off does.

=======================================================  =====================  =====================  =====================  =====================  =====================  =====================
figure                                                   ref-1.4                tree-1                 tree-2                 tree-3                 tree-4                 tree-5
=======================================================  =====================  =====================  =====================  =====================  =====================  =====================
clock tree power at TT, mW                               3.057                  3.805                  3.737                  3.677                  3.471                  3.382
  free-running buffers, mW                               2.196                  2.934                  2.807                  2.701                  2.486                  2.503
  clock gates, mW                                        0.420                  0.415                  0.476                  0.436                  0.519                  0.462
  buffers behind gates, mW                               0.430                  0.440                  0.437                  0.523                  0.451                  0.402
  apb_clk tree, mW                                       0.011                  0.016                  0.016                  0.017                  0.015                  0.016
registers at TT, mW                                      4.328                  4.372                  4.363                  4.384                  4.363                  4.362
other logic at TT, mW                                    4.763                  4.823                  4.796                  4.884                  4.849                  4.812
tree cells (both clocks)                                 835                    860                    818                    1034                   839                    792
  BUFx4, free-running / behind gates                     26 / 116               67 / 3                 61 / 4                 3 / 43                 73 / 61                74 / 36
  BUFx6f, free-running / behind gates                    69 / 258               141 / 87               104 / 79               103 / 386              37 / 142               48 / 178
  BUFx8, free-running / behind gates                     8 / 33                 4 / 32                 5 / 37                 1 / 49                 7 / 62                 1 / 22
  BUFx10, free-running / behind gates                    17 / 2                 24 / 53                13 / 67                15 / 9                 20 / 23                6 / 49
  BUFx12f, free-running / behind gates                   17 / 8                 46 / 122               61 / 106               74 / 65                43 / 86                64 / 33
  clock gates                                            275                    275                    275                    275                    275                    275
  free-running buffers of fanout 1                       13                     65                     55                     16                     9                      18
free-running leaves                                      117                    204                    199                    175                    165                    174
  sinks per leaf, mean (most)                            12.7 (35)              7.3 (21)               7.5 (18)               8.5 (18)               9.0 (23)               8.5 (16)
  load per leaf, fF                                      23.8                   14.3                   15.1                   16.7                   17.9                   16.5
  leaves at registers, count (sinks per leaf)            48 (24.9)              110 (10.9)             109 (11.0)             89 (13.4)              100 (12.0)             100 (12.0)
  leaves at gates, count (sinks per leaf)                60 (4.6)               85 (3.2)               81 (3.4)               77 (3.6)               56 (4.9)               65 (4.2)
  leaves at macros, count (sinks per leaf)               9 (1.4)                9 (1.4)                9 (1.4)                9 (1.4)                9 (1.4)                9 (1.4)
  leaves at registers and gates, count (sinks per leaf)  0 (0.0)                0 (0.0)                0 (0.0)                0 (0.0)                0 (0.0)                0 (0.0)
leaves behind gates                                      553                    495                    494                    708                    561                    524
  registers per leaf, mean (most)                        20.3 (44)              22.7 (48)              22.7 (48)              15.8 (38)              20.0 (48)              21.4 (64)
tree cells from the port to a register                   6-8                    7-9                    6-9                    8-9                    6-7                    7-8
register arrival at SS, least / mean / most, ps          244.2 / 279.5 / 313.1  249.0 / 262.4 / 280.8  232.9 / 244.1 / 259.1  243.8 / 252.7 / 268.8  230.3 / 249.0 / 261.4  231.1 / 243.1 / 262.5
skew at SS over the registers, ps                        68.9                   31.7                   26.2                   25.0                   31.0                   31.3
west port registers from the mean, ps                    -27.4 to +27.1         -7.2 to +9.8           -9.5 to +11.8          -8.0 to +9.7           -11.7 to +12.2         -5.2 to +8.3
east port registers from the mean, ps                    -13.2 to +21.8         -9.6 to +6.6           -8.8 to +9.0           -5.4 to +5.1           -7.3 to +12.1          -7.8 to +9.2
north port registers from the mean, ps                   -32.6 to +5.1          -2.7 to +3.2           -5.4 to +3.1           -7.4 to +5.0           -6.9 to +12.0          -9.3 to +6.0
clock gates' clock pins from the mean, ps                -45.9                  -39.5                  -39.0                  -39.0                  -41.6                  -41.5
macro clock pins from the mean, ps                       -17.9 to +23.1         +4.6 to +16.1          +2.3 to +16.4          +5.3 to +20.2          -0.1 to +18.2          -2.0 to +23.4
largest slew at a register at SS, ps                     55.0                   47.9                   46.9                   45.0                   46.4                   55.2
hold delay cells after the stage                         1032                   891                    855                    833                    997                    937
hold at SS / FF at the stage's end, ps (its log)         +12.6 / +9.1           -8.2 / -8.4            -5.8 / -0.7            +20.3 / +9.2           -14.4 / -17.8          +18.1 / +9.1
hold at FF after the stage, ps (FF session)              +7.7                   -5.7                   -1.7                   +8.9                   -10.9                  +9.1
  endpoints under the 9 ps margin                        9                      11                     39                     1                      11                     0
setup at SS at the stage's end, ps (its log)             +15.5                  +12.5                  +18.0                  +8.1                   +16.6                  +17.4
setup at SS after the stage, ps (SS session)             +18.1                  +9.9                   +15.6                  +3.0                   +17.7                  +23.8
setup at the gates' enables at SS, ps                    +44.8                  +54.4                  +54.1                  +66.8                  +45.9                  +58.4
=======================================================  =====================  =====================  =====================  =====================  =====================  =====================

Buffers of core_clk by level, counting the gates as a level, behind gates included:

=====  ===============================  ===================================  =================================  =================================  ==================================  ==================================
level  ref-1.4                          tree-1                               tree-2                             tree-3                             tree-4                              tree-5
=====  ===============================  ===================================  =================================  =================================  ==================================  ==================================
1      x4:1                             x12f:1                               x12f:1                             x12f:1                             x12f:1                              x12f:1
2      x12f:1                           x12f:1                               x12f:1                             x12f:1                             x12f:1                              x12f:1
3      x10:1 x12f:1 x6f:2               x12f:2 x6f:1                         x12f:3 x8:1                        x10:2 x12f:1                       x12f:4                              x10:1 x12f:2
4      x10:1 x12f:1 x4:9 x6f:4 x8:2     x10:1 x12f:5 x6f:2 x8:1              x12f:8 x6f:2                       x12f:4 x8:1                        x12f:8 x6f:3 x8:6                   x12f:6 x4:1 x6f:2
5      x10:1 x12f:4 x4:9 x6f:16 x8:1    x10:3 x12f:11 x4:2 x6f:6             x10:3 x12f:6 x4:3 x6f:34 x8:1      x10:1 x12f:9 x6f:3                 x10:17 x12f:15 x6f:8                x12f:11 x6f:6
6      x10:12 x12f:18 x4:9 x6f:40 x8:4  x10:1 x12f:3 x4:11 x6f:53            x10:9 x12f:51 x4:9 x6f:28 x8:2     x10:1 x12f:12 x6f:7                x10:10 x12f:31 x4:62 x6f:56 x8:7    x10:5 x12f:44 x6f:25 x8:2
7      x10:4 x4:110 x6f:243 x8:32       x10:23 x12f:33 x4:2 x6f:27 x8:2      x10:67 x12f:87 x4:53 x6f:69 x8:37  x10:11 x12f:66 x6f:20 x8:1         x10:16 x12f:69 x4:72 x6f:112 x8:56  x10:49 x12f:23 x4:94 x6f:144 x8:21
8      x4:4 x6f:22 x8:2                 x10:47 x12f:102 x4:54 x6f:126 x8:33  x10:1 x12f:5 x6f:48 x8:1           x10:9 x12f:41 x4:46 x6f:359 x8:48  -                                   x12f:9 x4:15 x6f:49
9      -                                x10:2 x12f:10 x4:1 x6f:13            x12f:5 x6f:2                       x12f:4 x6f:100                     -                                   -
=====  ===============================  ===================================  =================================  =================================  ==================================  ==================================

Sinks per leaf (least, quarter, median, three quarters, most):

=======  ============  =====  =======  ======  ==============  ====
run      leaves        least  quarter  median  three quarters  most
=======  ============  =====  =======  ======  ==============  ====
ref-1.4  free-running  1      3        6       26              35
ref-1.4  behind gates  3      16       19      26              44
tree-1   free-running  1      3        8       11              21
tree-1   behind gates  3      16       19      30              48
tree-2   free-running  1      2        8       11              18
tree-2   behind gates  3      16       19      30              48
tree-3   free-running  1      3        7       14              18
tree-3   behind gates  4      11       16      18              38
tree-4   free-running  1      5        9       13              23
tree-4   behind gates  2      16       16      27              48
tree-5   free-running  1      4        9       13              16
tree-5   behind gates  1      16       16      29              64
=======  ============  =====  =======  ======  ==============  ====

Lines of the stage's log:

.. code-block:: text

   ref-1.4  cts: clock buffers by size: BUFx4_ASAP7_75t_L 146 BUFx6f_ASAP7_75t_L 329 BUFx12f_ASAP7_75t_L 25 BUFx10_ASAP7_75t_L 19 BUFx8_ASAP7_75t_L 41
   ref-1.4  cts: setup WNS 15.5 ps, TNS 0.0 ps (slow); hold 12.6 ps, TNS 0.0 ps (slow); hold 9.1 ps, TNS 0.0 ps (fast)
   tree-2   cts: 275 clock gates moved to the centre of their registers, 18.2 um on average
   tree-5   cts: setup WNS 17.4 ps, TNS 0.0 ps (slow); hold 18.1 ps, TNS 0.0 ps (slow); hold 9.1 ps, TNS 0.0 ps (fast)

Cause
-----

Most of the tree's power is in the free-running nets, which switch on every edge: 2.20 of 3.06 mW in
ref-1.4, against 0.43 mW for the buffers behind the gates, whose nets switch at a median 2% of the clock's
rate (28% at most). Their power follows the number of free-running buffers and the wire between them. In
ref-1.4 the builder clusters the 1,197 ungated registers into 48 leaves of 25, and the sizing pass then
shrinks each leaf buffer to the smallest size that meets 55 ps.

Given several sizes, the builder evens out the loads of a level and sizes each cell for its load, so the tree
is balanced with its final sizes: 25 to 32 ps of skew at SS against 68.9 ps, every port register within
12.2 ps of the mean against 32.6 ps, and 35 to 199 fewer hold delay cells. It does so with leaves half as
full. The ungated registers take 89 to 110 leaves of 11 to 13, and tree-1 and tree-2 also carry 55 to 65
free-running buffers of fanout 1 that only add delay. The free-running buffers then draw 2.49 to 2.93 mW,
0.29 to 0.74 mW more than ref-1.4, and no saving behind the gates makes up for it.

The clock gates never share a leaf with registers in any of the six trees. A gate's clock pin is reached 39
to 46 ps before the registers' mean, about one leaf stage, so the gates take leaves of their own (56 to 85
of them, 3 to 5 gates each). Moving the gates to the centre of their registers (tree-2) saved 0.07 mW
against tree-1 and left the gated branches about as deep: the large banks (204 to 237 registers behind the
transmit input, rebuild and reorder answer gates) spread 44 to 90 um along the slice bands wherever the gate
stands. The enables kept their setup margin after repair (+54 ps at SS).

The slew aim at the leaves is not what keeps them small. A slew limit on the clock paths (tree-3) is taken as
an aim of only 42.3 ps and split the leaves behind the gates as well (708 against 494). The router's own aim
of 55 ps (tree-5) brought the registers' slew up to 55 ps, as release 1.4's, and still left the ungated
registers in leaves of 12. A span of 40 um with a cap of 32 sinks (tree-4) removed most delay buffers and
two levels, which gave 3.47 mW, but the stage ended with hold at FF at -17.8 ps. tree-5 is the cheapest tree
sized at construction: 3.38 mW, 0.33 mW above ref-1.4, about 0.31 mW at sign-off.

Choice
------

We keep release 1.4's tree for the level: it draws the least of the six, and on release 1.4's layout it
already meets the three bounds at sign-off (76.3 ps of skew, the earliest port register 36.3 ps before the
mean against 44.4 ps, hold at FF +9.1 ps). The clock tree therefore gives the level's goal nothing, and the
savings must come from the gates and banks.

tree-5 is the fallback, should the level's own layout break the port-register bound or hold at FF with
release 1.4's tree. It halves the skew and keeps every port register within 9.3 ps of the mean, for about
0.3 mW. Its router option belongs in a hook under ``tools/``, named by the level's make include.

The stage takes the trees above through new settings, each of whose defaults leaves the stage as it was:

==========================  =========  ================================================================
setting                     default    effect
==========================  =========  ================================================================
``CTS_BUFFER_SIZES``        as before  an empty list skips the sizing pass
``CTS_GATES_AT_REGISTERS``  0          1 moves every clock gate to the centre of its registers first
``CTS_TREE_SLEW``           empty      a clock-path slew limit, which the builder takes as its aim
``CTS_CLUSTER_SIZE``        empty      the builder's ``-sink_clustering_size``
``CTS_CLUSTER_DIAMETER``    empty      the builder's ``-sink_clustering_max_diameter``
``CTS_TREE_OPTIONS``        empty      options that only the router takes, from the tools' hook
==========================  =========  ================================================================

With the changes in place, the stage gave the ``3_cts.def`` of the base level, the speed grade and the
square derivative byte for byte on their own placements (runs check-hxe, check-1g25, check-square), and
tree-1 to tree-5 run again gave their own DEFs byte for byte. ``scripts/clock_tree_power.py`` was seen to
stop on a figures file without rows, and ``scripts/clock_tree_power.tcl`` on an activity file without the
gates' outputs.

Not run
-------

- Routing, extraction and sign-off of any trial tree. Every figure above is a placement estimate of the CTS
  stage, and the sign-off figures quoted are scaled by ref-1.4's ratio (2.960 / 3.057).
- A balanced tree of BUFx12f alone on this placement. The square derivative's 3.38 mW at sign-off is on
  another placement, so the 0.1 mW by which tree-5 seems to undercut it is not measured.
- A sizing pass that weighs delay as well as slew, or one that sizes the register leaves alone, since both
  size after construction. Release 1.4's settings with the gates moved, a looser ``CTS_MAX_SKEW``, and the
  builder's capacitance derate were not tried either.
- The level's own netlist. Its added gates move registers from the free-running clock behind gates, which
  changes the mix of sinks that these trees were built for.
- The hold misses that the stage left in tree-1, tree-2 and tree-4 (-8.4, -0.7 and -17.8 ps at FF in its own
  session). The worst are input paths from ``ld_data`` into the link-load beat registers and from ``scan_in``
  into the deframer's registers. The routing and ECO stages, which repair hold again, were not run.
- The clock gates' own sizes and thresholds, set by placement repair: ref-1.4's 75 ICGx8DC gates at SLVT draw
  2.15 uW each against 1.02 uW at LVT, and the 109 SLVT gates together about 0.13 mW more than at LVT.
  Whether their enables allow LVT was not checked.
- apb_clk (6 buffers, 0.011 to 0.017 mW), the shift mode and the falling edges.
