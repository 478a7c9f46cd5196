Power-recovered level: layouts and power
=========================================

The level ``hxe-lp`` is release 1.4's function at 1.125 GHz in release 1.3's frame, with clock gates on the
banks that release 1.4 clocks in every cycle. Its goal is 27.3 mW at TT on the bench's workload, which leaves
10.73 mW for the logic and its clock beside the macros' 16.57 mW. Release 1.4 draws 11.95 mW there. Four
layouts were built and signed off for power. The best, run lp-3, reads 27.621 mW. The one kept, run lp-4,
reads 27.633 mW with the hold margin that the top level needs, so the goal is missed by 0.33 mW and stands on
the level's pending list.

Release 1.4's figures below come from run ref14: ``signoff run signoff/hxe_eco1.toml --only power`` on the
byte-for-byte rebuild of release 1.4 (final DEF sha256 f97f17d2..., as in signoff-12), 28.524 mW. The level's
come from whole sign-off runs. Every split is ``scripts/power_split.py`` on the run's instance power and final
DEF.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Gates
     - Power (mW)
     - Setup SS (ps)
     - Hold FF (ps)
     - Port skew TT (ps)
   * - lp-1
     - 81c49af
     - one valid gate per reorder set, framer count and word gates per link, inferred gates from 4 bits,
       gates moved onto register leaves
     - 409
     - 27.838
     - +40.6
     - +9.1
     - not recorded
   * - lp-2
     - 5b40c3d
     - reorder valid and tag gates per group of eight sets, inferred gates of 8 to 64 bits
     - 257
     - 27.638
     - +39.6
     - +9.1
     - 79.0 (fails 44.4)
   * - lp-3
     - 43c8215
     - gates back on leaf buffers of their own, tree sized for 65 ps of slew
     - 257
     - 27.621
     - +33.9
     - +1.2
     - 28.7
   * - lp-4
     - f50a20a
     - ECO keeps 12 ps more hold for sign-off's reading of the receive inputs
     - 257
     - 27.633
     - +33.9
     - +6.5
     - 28.7

Runs lp-1 and lp-2 were judged by sign-off's ``power``, ``slack`` and ``clocks`` checks alone, lp-3 and lp-4 by
whole sign-off runs. In lp-1, 54 inferred gates of four bits each cost more in their own clock and in the
free-running leaves that reach them than their banks saved, and the 64 per-set valid gates cost about as much
as the 32 valid bits of a group of eight sets. In lp-2 two port registers of the receive buffer
(``u_rx_deframe.g_link[0].pkt_buffer[1]``) arrived 79 ps after the mean clock arrival at TT, because their gate
had been moved onto a register leaf far down the tree. Keeping the gates on leaf buffers of their own brought
the port skew to 28.7 ps for 0.013 mW (lp-3). In lp-3 sign-off took the receive inputs' reference pin behind a
gate of the transmit input buffer and read those paths 8.1 ps worse than the ECO stage did, leaving 1.2 ps of
hold at FF, under the 5 ps that the top level keeps (``rx_data[116]`` to ``rx_data[122]`` into
``u_rx_deframe.g_link[7].pkt_word``). The ECO stage keeps 12 ps more for that gap in lp-4, for 962 hold cells
and 0.029 mW.

Run lp-4 ended with SIGNOFF OPEN, 28 checks passed and the goal ``power_mw`` open::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 27.633 (at most 27.3)
    SIGNOFF OPEN hxe-lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Power by part and unit
----------------------

Sign-off's power at TT on the workload (5,950 cycles, 5,289 ns), in mW, release 1.4 (ref14) against the
level (lp-4).

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4
     - hxe-lp
     - Change
   * - Clock tree (879 cells against 835)
     - 2.960
     - 2.815
     - -0.145
   * - Registers
     - 4.310
     - 3.466
     - -0.844
   * - Combinational logic, gates' enables included
     - 3.155
     - 3.193
     - +0.038
   * - Layout buffers
     - 1.328
     - 1.356
     - +0.028
   * - Hold cells (2,833 against 1,246)
     - 0.198
     - 0.226
     - +0.028
   * - Logic and clock
     - 11.950
     - 11.056
     - -0.894
   * - Macros, the specification's figures
     - 16.574
     - 16.577
     - +0.003
   * - Block
     - 28.524
     - 27.633
     - -0.891

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4
     - hxe-lp
     - Change
   * - ``u_tx_in`` and ``u_project``
     - 1.003
     - 1.007
     - +0.004
   * - ``u_premul``
     - 3.369
     - 3.413
     - +0.044
   * - ``u_link_fetch`` and ``u_link_load``, without macros
     - 0.508
     - 0.529
     - +0.021
   * - ``u_tx_frame``, without macros
     - 1.116
     - 0.865
     - -0.251
   * - ``u_rx_deframe``
     - 1.386
     - 1.428
     - +0.042
   * - ``u_reorder``, without macros
     - 1.309
     - 0.862
     - -0.447
   * - ``u_rx_rebuild``
     - 0.411
     - 0.425
     - +0.014
   * - ``u_apb_regs``
     - 0.195
     - 0.127
     - -0.068
   * - No unit (clock buffers, port and scan-enable buffers)
     - 2.652
     - 2.401
     - -0.251

Each fix against its estimate
-----------------------------

The measured saving of a fix is the change of its unit's registers and clock-tree cells, and the shared
tree's part is the change of the clock buffers that belong to no unit. The analysis record
(``runs/lp_analysis.rst``, analysis-1) sets its estimate beside each row: 1.254 mW for the built fixes, of
which 0.457 mW in the shared tree, where 0.236 mW was measured.

.. list-table::
   :header-rows: 1

   * - Fix
     - Measured (mW)
     - What it cost
   * - Reorder valid and tag gates, 16 against 64
     - -0.430 (registers -0.412, tree -0.018)
     - none at the ports, valid gates open in reset
   * - Framer count and word gates, 16
     - -0.272 (registers -0.328, tree +0.056)
     - word gate open in reset and the cycle after it
   * - Inferred gates, 14 over 225 bits
     - -0.075 in ``u_apb_regs``, the rest within the other units' change
     - none dropped for a late enable
   * - Shared tree, fewer free-running sinks and sizing for slew
     - -0.236
     - skew 83.2 ps at SS against 76.3 ps
   * - Other parts (combinational logic, layout buffers, hold cells, other units' registers)
     - +0.119
     -
   * - Total, logic and clock
     - -0.894
     -

The fixes saved 0.89 mW of the 1.22 mW asked. Gating took most of the registers' clock-pin power off the
gated banks, but each gate keeps a running clock of its own and a share of the free-running leaf that reaches
it, and the links that carry most of the workload's traffic (the framer's banks, the deframers' word and
buffer registers behind release 1.4's 120 word gates) are open most of the time. The combinational logic,
the layout buffers and the hold cells grew by 0.09 mW together. What is left on the free-running clock is
mainly the pre-multiplier's schedule (84 flops), the framer's word counters and phases, and the deframers'
word counts (about 370 flops). Grouping the deframers' word gates by three was judged at the time to add
about 0.4 mW in opening, since those links are close to full use, and was not built. The analysis record
gives it a net saving of 0.081 mW at the cost of 1,888 hold multiplexers, which it does not count on.

Clock tree, hold cells and leakage
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.4 (signoff-12, ref14)
     - hxe-lp (lp-4)
   * - Clock tree power, cells
     - 2.960 mW, 835
     - 2.815 mW, 879
   * - Clock gates
     - 275
     - 257
   * - Skew at SS, mean arrival, slew
     - 76.3 ps (skew-1)
     - 83.2 ps, mean arrival 300.6 ps, slew 45.5 ps
   * - Port-register skew at TT, bound 44.4 ps
     - within the bound
     - 28.7 ps
   * - Hold cells, power
     - 1,246, 0.198 mW
     - 2,833, 0.226 mW
   * - Leakage RVT, LVT, SLVT
     - 0.006, 0.012, 0.039 mW
     - 0.006, 0.012, 0.051 mW
   * - Energy a packet (800 packets), block
     - 188.6 pJ
     - 182.7 pJ
   * - Energy a packet, logic and clock
     - 79.0 pJ
     - 73.1 pJ

The skew is sign-off's figure. The project's skew report gives 83.1 ps as built and 83.2 ps at sign-off's arrivals on lp-4's layout (signoff-16). The SLVT leakage grew with
the clock gates, which repair sized to SLVT ICG cells, and with the cells that timing repair took to SLVT (8.2% of the
cells against 5.6%). The idle power of both levels is in ``runs/lp_idle_power.rst`` (run idle-1).

Not run
-------

The project's skew report, the hand-off views and the project's layout checks ran on lp-4's layout in the
clean release build (signoff-16 and handoff-11, ``runs/release_1_7.rst``), whose final DEF gives lp-4's
sign-off figures. No fix beyond the four layouts was tried for the remaining 0.33 mW.

DRC draws
---------

Sign-off's ``drc`` check runs the deck on 65 of the die's 325 windows a run. We drew further windows on the
level's final layout (final DEF sha256 f1f22d1f..., signoff-16's and lp-4's) as release 1.2's record did
(``runs/drc_coverage.rst``), each seed run alone with its own output folder, two cores a run and two or
three at once beside the release build (runs lp-drc-1 to lp-drc-12, 1,338 to 1,999 s each):

.. code-block:: text

   signoff run signoff/hxe_lp.toml -j 2 --only drc --seed N --out build/lp/signoff/drc-N

``scripts/drc_coverage.py`` counted the squares, with signoff-16's own draw of the level first:

.. code-block:: text

   run                      windows   new  so far  judged   stock  drc
   hxe-lp                        65    65      65       0   82944  pass
   drc-1                         65    38     103       0   84303  pass
   drc-2                         65    29     132       0   81050  pass
   drc-3                         65    21     153       0   82028  pass
   drc-4                         65    15     168       0   79596  pass
   drc-5                         65    16     184       0   75692  pass
   drc-6                         65     7     191       0   80334  pass
   drc-7                         65     5     196       0   79201  pass
   drc-8                         65     5     201       0   80728  pass
   drc-9                         65     7     208       0   75772  pass
   drc-10                        65     2     210       0   81995  pass
   drc-11                        65     7     217       0   76059  pass
   drc-12                        65    10     227       0   75392  pass

   north row first: # drawn, . not drawn, M drawn and m not drawn, both mostly under a macro
    12 .#############MmM###.#..#
    11 .###m#########mMmM##M#...
    10 ####m.########mMmM##M###.
     9 ####M##M######mmmm##M#...
     8 ###.##Mm#.m#..mmmM##M#.##
     7 ######Mm##m.##mMmM##m##..
     6 ######Mm##m.##mmm########
     5 .#####mm##m###mMm#######.
     4 ..####mm##M###mMm########
     3 #####.mm#.m#...##########
     2 .#####mM.#m....#########.
     1 ######Mm..m....#########.
     0 #.#....m#.m##..#######.##

   squares of 9.82 x 9.76 um: 227 of 325 drawn (70%), 204 of the 258 not mostly under a macro (79%)

No run found a marker beyond those that stock blocks also give. The 13 runs covered 227 of the 325 squares
(70%) and 204 of the 258 squares not mostly under a macro (79%). The squares not drawn that are not under a
macro lie mostly in the south middle of the die and along its east edge.

Sign-off's checks on inferred gates
-----------------------------------

The 14 gates that synthesis inferred stand in the final netlists of runs lp-3 and lp-4, and sign-off's
checks that read a layout's netlist passed on both: ``rtl`` 6 of 6 items, ``equiv`` 6 of 6, ``crossings``
11 of 11 and ``power`` 4 of 4. No bank was therefore moved to an instantiated gate.

The trial on a placed layout was run afterwards, on lp-4's placement (``build/lp/flow/2_place.def``, the
configuration's ``stage`` set to ``2_place``), as run trial-place-1 at commit 3e61f62::

   signoff run signoff/hxe_lp.toml -D stage=2_place --only rtl,equiv,crossings,power -j 3 --out build/lp/signoff/trial-place

``rtl`` (6 of 6 items), ``equiv`` (6 of 6) and ``crossings`` (11 of 11) passed on the placed netlist with the
14 inferred gates. ``power`` could not run there, since it extracts the routed wires and a placed layout has
none::

   ERROR power        0 of 1 items passed, 284 s
           error run: extraction found no routed net

So the power check can follow the gates only on a routed layout, where it passed in lp-3, lp-4 and signoff-16.

Continuous integration
----------------------

Run ci-1.7a ran ``.ci/run`` on a clean clone of 92bab92 with an empty HOME and an empty build folder, with
the level's synthesis, placement, early and floorplan checks, the short lockstep runs and their bad cases
added to ``make test``, while two other builds ran beside it: ``ci: make test passed in 682 s``.
