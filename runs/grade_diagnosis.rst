Speed grade: first trial and diagnosis
======================================

The first trial of the 1.25 GHz grade (run grade-trial) is release 1.4's function synthesised at 800 ps and
laid out by the base level's stages in release 1.3's frame, with none of the closure means of the plan:
scan flops, clock gates, 5% OCV and the uncertainties are those of sign-off, and the clock tree is sized as in
release 1.3. It was built at commit 7e47d94 with the clock tree block of ``grade/hxe_1g25_settings.tcl``
taken out, so that the tree builder and its sizing pass run as in the base level (``FLOW_THREADS=6``; the
rebuild in ``build/1g25/trial`` gave the same final DEF, sha256 3f8da7dd...). We read its paths at two
points before choosing the means: the placement before its timing repair, and the finished layout in sign-off's
timer (run grade-trial-timing, ``signoff run signoff/hxe_1g25.toml --only slack,clocks,electrical,sdc,...``).

The paths were sorted by ``scripts/path_causes.py`` from ``make grade-causes-place``, ``grade-causes-setup``
and ``grade-causes-hold``, which time one corner a session in OpenROAD's timer. A path counts as a port budget
where it starts or ends at a port, as macro access where a macro pin ends it, as clock arrival where the
capture clock comes more than 15 ps early for setup (late for hold) after the common part of the two clock
paths is credited back, as wire where wires hold more than 35% of the data delay, and as logic depth
otherwise. The unit is the endpoint's.

Synthesis
---------

Synthesis at 800 ps gave 49,291 cells and 7,626.8 um2, 0.4% more area than at 888.889 ps (48,821 cells,
7,593.2 um2), and chose SLVT for 4,088 cells (8.3%, against 5.1%). The frame holds that at 52.1% of release
1.3's core of 236.952 x 118.260 um.

Placement before timing repair
------------------------------

With the slices, the spares, the scan chains and the slew repair in, and ideal clocks, 1,217 of 27,154
endpoints fail at SS, the worst by 400.7 ps:

.. code-block:: text

   endpoints by slack, ps
     -410 to -360       5  #
     -360 to -310      73  ####
     -310 to -260     125  ######
     -260 to -210      27  #
     -210 to -160      10  #
     -160 to -110      53  ###
      -110 to -60     237  ############
       -60 to -10     546  ############################
        -10 to 40     794  ########################################
         40 to 90     550  ############################

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic depth
     - Macro access
     - Port budget
     - Worst (ps)
   * - ``u_project``
     - 218
     - 0
     - 0
     - -400.7
   * - ``u_reorder``
     - 169
     - 26
     - 1
     - -269.4
   * - ``u_premul`` outside the multipliers
     - 103
     - 0
     - 0
     - -181.8
   * - the six multipliers
     - 557 (83 to 114 each)
     - 0
     - 0
     - -169.9 to -89.9
   * - ``u_tx_frame``
     - 3
     - 41
     - 0
     - -79.1
   * - ``u_apb_regs``, ``u_rx_deframe``, ``u_rx_rebuild``
     - 32
     - 0
     - 0
     - -54.2
   * - ``u_tx_in``, ``u_link_load``, scan ports
     - 0
     - 0
     - 8
     - -84.0

No path failed by clock arrival (the clocks are ideal here) or by wire. The worst are the projection's: the
input queue's read select ``u_tx_in.read_entry`` fans out to 161 loads and runs through 23 to 28 cells,
1,000 to 1,050 ps of cell delay and about 65 ps of wire, into ``u_project.hs_data``. The multipliers'
operand-to-product paths fail by 90 to 170 ps over 9 to 20 cells. The reorder unit's 26 macro paths are
the tag macro's read, compare and way select. The placement's own repair then met the clock on placement
estimates with ideal clocks (+9.1 ps, SLVT 9.9%, 52,486 cells), sizing and buffering the failing paths alone.

The finished trial
------------------

The trial was taken on to its final layout to see what the tree and the routes add:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - SLVT
   * - placement, repaired, ideal clocks
     - +9.1
     - not timed
     - 9.9%
   * - clock tree, repaired
     - +7.3
     - -11.1
     - 11.6%
   * - global routes, before and after repair
     - -6.5, +7.6
     - -16.9, +8.1
     - 11.5%
   * - final, router's extraction
     - +7.8
     - +7.3
     - 11.5%
   * - sign-off's timer (grade-trial-timing)
     - +20.0
     - +4.7
     - 11.4%

Global routing ended with 3,861 tracks of demand over the adjusted capacities (release 1.3: 4,300) and no
gcell edge short of its physical tracks, and detailed routing with no violation. The trial's final layout has 55,158 cells and 9,179 um2 of cells, 54,806 cells without its spares (2.4%
above the plan's 53,540, over the floorplan check's 2%), and 1,709 hold buffers, where release 1.3 has 1,363. In sign-off's timer setup passes at every corner, the port registers lie within the
clocks check's 40 ps of the mean arrival, and hold at SS is +18.1 ps. Two targets are missed:

- Hold at FF is +4.7 ps, under the 5 ps kept for the top level and the 9 ps that the ECO stage repairs to.
- The project's skew report (``make grade-clock-skew``) gives 79.3 ps of skew at SS, from 236.0 to 315.3 ps,
  against the aim of 40 ps.

All 49 endpoints under 9 ps of hold at FF are port paths: 19 from ``sp_in_data`` into the input queue, 20
from ``rx_data`` and ``rx_valid`` into the deframers, 4 from ``ld_data``, 4 from ``scan_in`` and one each from
``apb_pwdata`` and ``tx_credit``. Each runs through one to three cells, and on the core clock its register is
clocked up to 34 ps after the register that the budgets count from (148.8 ps at FF), so the hold delay that
the budgets' zero minimum delay asks for grows with the tree's spread. The five setup endpoints under 30 ps are two ``ld_data`` port paths (+20.0 ps) and three multiplier
paths (+27.7 to +29.8 ps).

Means chosen
------------

Setup closes with synthesis at 800 ps and repair on the failing endpoints alone, at 11.4% SLVT, so neither
useful skew, a floorplan move nor an RTL change is asked for by any path. What remains is the clock tree: its
sizing pass is the cause of both misses, the skew directly, and the hold at FF through the late-clocked port
registers. The next attempt (runs/grade_clock_tree.rst) removes that cause.
