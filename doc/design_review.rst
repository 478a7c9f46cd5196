Design review
=============

The plan was reviewed before design work by reading the requirements and the plan and working concrete
cases through it. Seven rounds were held. The first covered ordinary operation, limits and mode changes, and
the timing and area budgets (R1 to R13). The second worked resets and stale state through the plan (S1 to S4).
The third took the plan for release 1.2, its spare cells and the load restart, through the interface
specification and the RTL and flow of release 1.1 (E1 to E4). The fourth took the load-complete ECO of
release 1.4 through the plan, the interface specification and release 1.3's RTL and flow (L1 to L8). The
fifth took the speed grade of release 1.5 through the plan, the grade's draft limits and the released design's
documents and scripts (G1 to G8). The sixth took the square derivative of release 1.6 through the plan and
the released design's documents, scripts and sign-off settings, recomputing the core, the macro widths and the
pin places (Q1 to Q7). The seventh took the power-recovered level of release 1.7 through the plan, the
released design's RTL, power record, synthesis script and sign-off settings, recomputing the power budget and
following each gate's enable through the RTL (P1 to P7). Each row gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named as in ``design.json`` (``test=NAME``); the
protocol models run under ``make model``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tag macro has no write mask. With only the valid bits in flops, a second packet into way 1 of a set
       overwrites the tag of the packet in way 0, whose demand then misses for good.
     - serious
     - Valid bits and tag fields are kept in flops (256 x 5). An arrival writes its whole merged set row in one
       access. The lookup still reads the macro.
     - ``test=misses`` (four ways of one set filled, then demanded in turn); lookup model
   * - R2
     - Demands carry no parity and the parity register changes at an unknown point of the demand stream, so a
       late write makes a demand of the next sweep miss for good.
     - serious
     - Parity is stamped on each spinor and demand at acceptance. A new value is applied only with the
       transmit pipeline empty and no demand outstanding, and both ports are held off until then.
     - ``test=parity``
   * - R3
     - A core reset alone loses credits and misframes every later packet; after a reset of one domain the
       core's copy of the registers is stale.
     - serious
     - A core reset is a link reset. After either reset the whole configuration is sent again and the ports
       stay closed until it arrives.
     - ``test=reset_core``, ``test=reset_apb``
   * - R4
     - With full 64-site sweeps the 33rd packet of a face finds its set full, the shared in-order ``sp_in``
       stops, and the receiver waits for packets behind it.
     - serious
     - Checkerboard sweeps only (32 sites a face, four a set); sweep k+1 is sent and demanded only after
       sweep k.
     - message model; ``test=workload`` (overlapping sweeps)
   * - R5
     - Q1.15 overflow at +-1.0: 0x7FFF - 0x8000 halves to 32767.5, rounds to +1.0 and wraps; the rebuild's
       negation of 0x8000 wraps.
     - serious
     - Saturate after rounding; negate with saturation.
     - ``test=limits``
   * - R6
     - An arrival into a demand's set that is granted in the demand's compare cycle is not seen by the compare,
       and the wait that starts afterwards never sees it either.
     - serious
     - An arrival granted in the compare cycle also triggers the retry.
     - lookup model; ``test=misses`` (offset sweep)
   * - R7
     - The packet sent on transmit link 1 arrives on the neighbour's receive link 0. Checking face equal to
       link rejects all traffic, and a loopback of link n to n hides it.
     - serious
     - Receive link n carries sender face n xor 1, files under local face n, compares only fs[5:3] and parity,
       and rebuilds with face n xor 1. The bench's neighbour crosses link n to n xor 1.
     - every bench run
   * - R8
     - One holding register a link cannot cover the credit loop, so four backward links give one packet in
       more than 5 cycles.
     - serious
     - R = 2 packets of buffering a link, credit returned as a packet moves into the reorder buffer, the link
       layer's delay stated as an assumption.
     - ``test=workload``, ``test=stalls`` (link-layer delay)
   * - R9
     - The outline gave 50.2%, not 52%.
     - minor
     - The outline is derived from the first synthesis's cell area at 52%.
     - floorplan check
   * - R10
     - One row a cycle on three multipliers leaves multipliers 4 and 5 idle, so K = 4 still takes 6 cycles.
     - minor
     - The RTL builds K = 3 and K = 6 only.
     - ``test=workload``
   * - R11
     - With two link words, the third backward spinor's header finds no free word.
     - minor
     - Three words; a fetch waits for a free word.
     - ``test=workload`` (back-to-back backward spinors)
   * - R12
     - A load restart in mid-word shifts every later link word.
     - minor
     - ``ld_ready`` is low until the beat and address counters are clear; the source is idle at a restart.
     - ``test=loads``
   * - R13
     - Reloading a count of available credits when the limit drops from 4 to 1 with 3 outstanding lets the
       returns raise it back to 4.
     - minor
     - Outstanding packets are counted and compared with the limit.
     - ``test=stalls``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Receive links have no ready and no start mark. If the link layer leaves reset holding credits and sends
       word 0 at once, the deframer, still held by its reset synchroniser, loses words 0 and 1 and stays
       misframed.
     - serious
     - The link layer holds no credits after a core reset. Each deframer gives its two credits only after its
       own reset has ended.
     - ``test=reset_core`` (words offered in the first cycle after reset)
   * - S2
     - A core reset clears the valid flops but not the tag macro, so a stale or random macro row can hit a
       demand before its packet arrives.
     - serious
     - Each way's compare is qualified by its valid flop; the macro's valid bit is not used.
     - ``test=reset_core`` (same site and parity demanded again after reset); the lookup model, whose tag
       memory starts random; gate-level runs from random starts and from all ones
   * - S3
     - A core reset between the two beats of a spinor leaves the west ports out of step, since beats carry no
       mark.
     - serious
     - The stencil engine's west interface is reset with the core: it discards partial spinors and outstanding
       demands and restarts with beat 0. Stated in the integration notes.
     - ``test=reset_core``
   * - S4
     - An APB reset in mid-sweep reopens the ports under reset values of parity and face enables before
       software has restored them.
     - serious
     - After an APB reset the core keeps its applied configuration and holds ``sp_in_ready``, ``dem_ready``
       and ``ld_ready`` low until software has rewritten the registers and set ``cfg_valid``.
     - ``test=reset_apb``

Third round
-----------

Release 1.2 keeps the RTL and the testbench of release 1.1, adds spare cells to its layout and fixes the layout
findings that release 1.1 left open. A metal-only fix of the load restart was also planned and has been
dropped, because its failing case does not occur (E2).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A spare scan flop with its clock pin tied stops scan stitching when it is placed before the stitching.
       Placed after it, the restitching along the clock trees counts 60 more scan flops than the trees reach
       (12,524 against 12,464) and stops, and the floorplan check finds 60 scan flops on no chain. A spare
       flop marked dont_touch stops the clock tree builder.
     - serious
     - Each spare flop is an ordinary scan flop of its region's clock (``apb_clk`` near the APB registers,
       ``core_clk`` elsewhere), with its clock pin on that clock's net, on a scan chain, and with its data
       input tied. It is held by its placement status.
     - ``make signoff`` and ``make check-layout`` of release 1.2 (run signoff-10)
   * - E2
     - The planned restart fix was for a load source that starts right after the LOAD_CTRL write ends and
       meets counters that are not yet clear. In the RTL of release 1.1 the counters clear at most four
       ``core_clk`` cycles plus the crossing's bound after the edge that raises ``apb_pready`` (4.44 ns at
       1.125 GHz), and the write ends 5 ns after that edge. Such a source already gets beat 0 of address 0,
       so no test of the fix could fail.
     - serious
     - No logic change. The interface specification states the bound with its derivation.
     - ``test=loads``: restarts at 15 phases of ``apb_clk``, each clear held to the bound, and full loads
       from the first cycle after the write ends, with the source idle and with a beat in flight
       (``runs/load_restart.rst``)
   * - E3
     - The plan said that beats taken while the LOAD_CTRL write is open may be dropped. A beat whose handshake
       comes after the clear, which can still be inside the write, is written as beat 0 of address 0. A
       source with a beat in flight at the restart then shifts the new load by one beat in every word.
     - serious
     - The interface specification gives both outcomes (discarded before the clear, beat 0 of address 0
       after it) and requires the load source to be idle from the write's setup cycle until the write ends.
       The integration notes give the rule to the controller of the load stream.
     - ``test=loads``: a beat in flight from the write's setup cycle to its end, each outcome found at the
       ports and modelled, and the load after it checked (``runs/load_restart.rst``)
   * - E4
     - A spare flop with tied scan pins that a later fix takes into use loads the same value in good and
       faulty parts during shift and capture, so a stuck-at fault on its output escapes test and can hang the
       logic that it controls.
     - serious
     - As for E1, spare flops are on the scan chains from the base layout, so a fix that uses one needs no
       scan change.
     - ``make check-scan`` of release 1.2 (run signoff-10)

Fourth round
------------

Release 1.4 adds the load-complete flag, STATUS[3], as a functional ECO in the metal layers alone on release
1.3's final layout, built from its spare cells, with the RTL and bench changes as patches in ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The base flow's ECO stage destroys the changed nets' wires and runs a detailed route of the whole
       block, which also moves neighbouring nets and the core clock's trunks on M6 and M7 over the link store.
       Hold at FF has 8.2 ps and the port registers sit 36.3 ps from the mean clock arrival against a bound
       of 44.4 ps, so a few picoseconds of change fail, and the ECO may add no cell to repair them.
     - serious
     - Only the changed nets are routed, in a session where every other net is held as special wiring, and
       their wires are spliced into the edited layout. The frozen check's count of rerouted nets is held to
       the number of changed nets.
     - ``hxe-eco1``'s frozen check, goals and timing (runs eco1-signoff-1 and signoff-12); the held-net
       comparison of the route and final stages (``runs/eco1.rst``)
   * - L2
     - The spares and their tie nets are dont_touch from placement on, so the first reconnection stops.
     - minor
     - The ECO lifts dont_touch on the spares and tie nets that it takes, and runs no sizing or repair.
     - The ECO's edit stage (``eco/eco1_edit.tcl``) and its record
   * - L3
     - The flag's logic is about thirteen gates with five NOR functions (every flop has QN only, so the
       address compare alone takes seven), more than one cluster gives.
     - minor
     - Two clusters serve. The edit also takes three functions from existing nets of release 1.3 (the
       address carry, the load clear, the STATUS decode), so five gates and one flop suffice.
     - The ECO's record of spares taken and the floorplan check (``runs/eco1.rst``)
   * - L4
     - Set from the word of address 255 waiting behind a fetch, the flag rises a cycle early, and in a restart
       cycle with a fetch pending it pulses for a word that the restart discards.
     - minor
     - The set comes from the link store's write of the load word. The clear wins when both fall in one
       cycle.
     - ``test=loads`` of the patched bench: the collision with and without a fetch pending
   * - L5
     - A STATUS read in the first cycle after a core reset returns zero whatever the flag holds, so it cannot
       show that the reset cleared the flag.
     - minor
     - The clear by a core reset is read after core reads return data again, following a whole load. The
       access in the first cycle after the reset stays as the reset test.
     - ``test=reset_core`` of the patched bench
   * - L6
     - The bench has the twelve runs that sign-off allows, so a new run fails the design check.
     - minor
     - The flag's checks go into the loads, reset_core, reset_apb and apb runs.
     - Sign-off's design and bench checks on ``hxe-eco1``
   * - L7
     - Sign-off's DRC draws a sample of about a fifth of the windows a run, so the ECO's new wires may never be
       drawn.
     - minor
     - The windows that hold changed wires are drawn on purpose by choosing draws that include them, and
       counted with ``scripts/drc_coverage.py``.
     - Runs eco1-drc-30, -19, -120, -27 and -116 with ``scripts/drc_coverage.py --nets`` (``runs/eco1.rst``)
   * - L8
     - A second configuration streamed without a restart reads complete from its first word, and one
       specification serves two levels.
     - minor
     - The interface specification says that every configuration load starts with a restart or a core reset
       and that the flag counts from the last of these, and states STATUS[3] for the ECO level, which release
       1.3 reads as zero.
     - ``test=loads`` of the patched bench: a wrap without a restart keeps the flag set

Fifth round: speed grade at 1.25 GHz
------------------------------------

Release 1.5 adds the level ``hxe-1g25``, a second implementation of release 1.4's function with ``core_clk`` at
800 ps, in release 1.3's die and pins and with limits of its own. Its sign-off is run grade-signoff-1
(``runs/grade_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The common sign-off settings carried both modes on the 1.125 GHz constraints. Included settings add up
       and none overrides another, so the grade would keep ``constraints/hxe_func.sdc``, whose 888.889 ps
       fails the sdc check against the grade's 0.8 ns. The bench takes its period from the design
       description, which for the ECO level says 0.88889 ns, so the grade would also be simulated and its
       power taken at 1.125 GHz.
     - serious
     - The common settings hold no mode, and each level's configuration names its own constraints for both
       modes. The grade has its own design description, with ``core_clk`` at 0.8 ns.
     - The sdc, bench, gatesim and power checks of grade-signoff-1, which time, simulate and take the power at
       0.8 ns
   * - G2
     - The floorplan stage sizes the core from its own netlist at 52%. Release 1.3's die is 31,166 um2, 34 um2
       under the 31,200 um2 goal, so a netlist grown by synthesis at 800 ps adds rows, takes the die past the
       goal and moves every pin, and the grade no longer fits release 1.3's place in the node ASIC.
     - serious
     - The grade's floorplan takes the die, the core and every pin from release 1.3's final layout, through a
       frame file held to that layout by ``make grade-frame-check``. A frozen table on release 1.3's final
       layout keeps the ports, pins, pin order and outline.
     - The frozen check of grade-signoff-1 (no change to ports, pins, pin order or outline), the floorplan check
       on its layout (outline and pins as release 1.3's), and the comparison of the LEF with release 1.3's in
       the hand-off of release 1.5
   * - G3
     - The macros' views carry no power, so the SRAM figures are the macros' whole power, 16.5 of release
       1.4's 28.52 mW. Left at their 1.125 GHz values, they understate the grade's power by about 1.8 mW and
       flatter its energy per packet and the drop around the staging macros.
     - serious
     - The grade's limits scale each figure by 1.25 / 1.125 and round it up (4.45, 2.78, 1.67, 1.12 and
       0.56 mW, 18.37 mW in all), which can only make the power and drop checks harder.
     - The power and ir checks of grade-signoff-1: 32.43 mW at TT with 18.44 mW in the macros, and a drop of
       0.92% on VDD and 1.12% on VSS
   * - G4
     - The crossings' maximum delay and the reset ports' bound were written as 888.889 ps, 1.11 periods at
       800 ps. A crossing could then take longer than the one core period that the handshakes and the load
       restart's derivation allow.
     - minor
     - Both bounds are the level's functional period, 888.889 ps in the base and 800 ps in the grade. The
       interface specification derives the restart's bound for both grades (at most 5T after the write's
       setup edge, 4.00 ns at 1.25 GHz, within the 5 ns write).
     - The grade's constraints, whose bounds are ``$functional_period``, and the sdc, exceptions and bench
       checks of grade-signoff-1 (every maximum delay 0.8 ns, the loads run at 0.8 ns)
   * - G5
     - Sign-off's window for the port registers is 5% of the period, 40 ps at 800 ps against 44.4 ps, and
       release 1.4's port registers already sit 36.3 ps from the mean arrival. Skewing large register groups
       moves that mean, from which every port budget counts.
     - minor
     - Port registers take no useful skew. Useful skew elsewhere is listed by register group with its gain and
       cost, and the tree's skew is removed at its cause.
     - The clocks check of grade-signoff-1 (port registers within 12.0 ps of the mean arrival, against 40 ps),
       and the project's skew report: 79.3 ps at SS in grade-trial, 25.7 ps with the unsized tree in
       grade-attempt-1 and 26.2 ps in grade-signoff-1. No useful skew was needed.
   * - G6
     - The six multipliers hold about a third of the cells and fail alike, so a threshold swap of all their
       trees takes the SLVT share past 28% without showing where it went, and SLVT cells that synthesis
       chooses fall outside the repair's rule of failing endpoints only.
     - minor
     - SLVT goes only to failing endpoints. The threshold check reports the share by unit and counts the
       cells that synthesis chose with the rest.
     - The threshold check by unit on grade-signoff-1's layout (``runs/grade_signoff.rst``): 11.3% in all, the
       multipliers at 20.5% to 35.6% each
   * - G7
     - The bench is locked, so a mutant that survives in the lines of an RTL patch cannot get a better test,
       and a goal of catching no fewer mutants than release 1.4 may be out of reach.
     - minor
     - Survivors in a patch's lines are listed with their reasons. Mutants and coverage stay within
       sign-off's bars.
     - The mutants and coverage checks of grade-signoff-1: 30 of 30 and 20 of 20 mutants caught, 100% of lines
       and 99.7% of branches. No RTL patch was needed, so no survivor can lie in a patch's lines.
   * - G8
     - As first planned, an RTL change could move the reorder lookup's compare out of its one fixed cycle and
       add pipeline registers outside the slices, moving macros conflicted with keeping the same nine, and a
       comparison of the whole abstract with release 1.3's fails on the grade's own obstructions.
     - minor
     - The lookup keeps its compare and way select in one cycle. A new stage's datapath registers go into
       slices and its latency into the interface specification. A macro moves only where a run shows the gain.
       The grade's abstract is compared with release 1.3's in size, header and pins.
     - No RTL change and no macro move were needed, since no path failed after repair (grade-trial,
       ``runs/grade_diagnosis.rst``). The abstract comparison in the hand-off of release 1.5 holds the header
       and pins only.

Sixth round: square derivative
------------------------------

Release 1.6 adds the level ``hxe-square``, release 1.4's function at 1.125 GHz in a square outline of its own
for the node ASIC's second floorplan, with release 1.3's ports and the order of its pins on each edge.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The derivative was to include the base level's power settings, whose feed points lie on release 1.3's
       245.6 x 126.9 um die. Of the 720 points of each rail, 240 lie off the 176 um square and none feeds its
       northern third. Included settings add up, so a second power file cannot replace the first.
     - serious
     - The derivative has feed points of its own in ``signoff/hxe_square.power.toml``, written from its final
       layout by the supply sources script, and does not include the base level's.
     - The ir check in the derivative's sign-off run, and ``make square-power-sources-check``
   * - Q2
     - Scan stitching after placement moves each scan port over its chain's new end. The north edge's order,
       with the scan ports among the ``ld_data`` and APB pins, then changes and the frozen pin order fails.
     - serious
     - The north edge keeps release 1.3's order with the scan ports in their places
       (``square/hxe_square_north.tcl``). The stitching moves no port when the north pins are given, and the
       chains are stitched to the ports, as in the speed grade's frame.
     - Sign-off's frozen check on ports and pin order for ``hxe-square``, and the scan shift simulation
       (``make square-check-scan``)
   * - Q3
     - The first arrangement hung the staging pairs under the link store, at y 27 to 83 um and wholly in the
       receive half, so every transmit wire would climb past the receive pins. The strip east of the link store
       had been misjudged, at about 40 um, and 55.6 um with the link store against the reorder column.
     - serious
     - The link store stands beside the reorder column, and the multiplier bay lies above that column in front
       of the link store's pins. The staging pairs hang from the north edge east of the link store with
       14.05 um of rows east of them, so transmit stays in the north lane.
     - The first placement trial's congestion map, lane densities and path causes (``runs/square_place.rst``)
   * - Q4
     - The specification's outline was 2:1 for every level, and the floorplan check failed a core whose width
       is not greater than its height, so no square core could pass.
     - serious
     - The derivative is a second product for another slot, not a change of the block's outline. The plan
       states the square outline as the derivative's own target beside the 2:1 of the other three levels, and
       the floorplan check takes the ratio from the level's settings (``CORE_ASPECT_RATIO``).
     - The floorplan check on all four levels, and its two bad cases in ``make floorplan-selftest`` (a 2:1
       core under the square settings and a square core under the 2:1 settings)
   * - Q5
     - A core derived from the derivative's own synthesis at 52% fails the 31,200 um2 die goal at 623 rows
       when that synthesis has 1.4% more cell area than release 1.3's, so the die would follow synthesis.
     - minor
     - The core is fixed at release 1.3's area, 620 rows by 3,100 sites (167.4 um a side, die 30,990 um2), and
       the derivative's synthesis sets the starting utilisation.
     - Sign-off's die goal, and the floorplan check's utilisation
   * - Q6
     - The assumed 40 um bump array fits five bumps across the 176.04 um die with 0.02 um to spare at each
       side. A core one row smaller gives four.
     - minor
     - With the die fixed, the derivative's feed points come from 5 x 5 bumps (13 on VDD, 12 on VSS).
     - ``make square-power-sources-check``, which requires 25 bumps with feed points
   * - Q7
     - Placed by release 1.3's rule, a channel's width west of the reorder column, the 256x32 lands 2.9 um west
       of the core edge in the first arrangement.
     - minor
     - The 256x32 hangs from the north edge at the bay's west end, mirrored to face the bay, with at least
       14 um of rows west of it (17.2 um).
     - The floorplan stage, which places the 256x32 at least ``ROW_MIN_WIDTH`` from the core edge and stops
       if the reorder column then reaches it, and the floorplan check's macro rules

Seventh round: power recovery at 1.125 GHz
------------------------------------------

Release 1.7 adds the level ``hxe-lp``, release 1.4's function at 1.125 GHz in release 1.3's frame, with the
logic and its clock at 10.73 mW or less on the bench's workload at TT, so that the block draws at most 27.3 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The goal asks 1.22 mW of the logic (27.3 less 16.57 mW of macros), but the means first named add up to
       at most 0.995 mW: five banks with an enable at 0.74 mW, all hold cells at 0.198 mW and all leakage at
       0.057 mW. Release 1.1's two fixes saved 1.01 mW of an estimated 1.5 mW, and the only operand waste on
       record lies at the input buses, outside the block.
     - serious
     - The analysis of release 1.4's layout lists fixes that add up to 1.22 mW or more before the first
       layout, counting what gating saves in the free-running leaf nets (booked to the clock tree), the layout
       buffers and the combinational logic. Threshold swaps and hold cells are not counted as means, and
       operand isolation is used only where waste is found inside the block. The goal stays.
     - The analysis record (``runs/lp_analysis.rst``), then sign-off's power check and goal
   * - P2
     - Every tree of the project within about 40 ps of skew is a balanced tree of BUFx12f, 0.42 mW above
       release 1.4's sized tree at this clock (3.38 against 2.96 mW in the square derivative), so an aim of
       40 ps costs a third of the goal.
     - serious
     - The level's tree aims at power. Trees sized at construction, with the gates beside their registers and
       fewer, fuller leaves, were measured on release 1.4's placement first and none drew less than release
       1.4's, so the level keeps that tree with its sizing pass aimed at 65 ps. Its skew is bounded by
       sign-off's port-register bound, hold at FF and release 1.4's 76.3 ps, and reported.
     - The tree trials (``runs/lp_clock_tree.rst``), the project's skew report and the power record's clock
       part
   * - P3
     - Synthesis can infer gates for about 0.18 of the 0.74 mW. ``way_valid`` has one enable per bit (256
       one-bit banks), the framer's counts load their next-state sums in every cycle, and the framer's word
       register is a four-way multiplexer with no hold branch.
     - serious
     - Those three banks take RTL gates in the level's patch (``lp/hxe_lp_rtl.patch``), one count and one
       word gate per link, and in the reorder buffer one valid and one tag gate per group of eight sets, since
       a gate per set costs more than it saves (27.838 mW in run lp-1 against 27.638 mW in run lp-2).
       Synthesis infers gates only on banks with an enable in the RTL, of 8 to 64 bits a gate.
     - The lockstep simulation and the power split by unit
   * - P4
     - The framer's word register gated on ``load_row`` or words left has no reset of its own. A core reset at
       words left = 3 holds word 1 where release 1.4 loads word 3, so ``tx_data`` differs until the link's
       next packet.
     - serious
     - A gate opens in every cycle in which the ungated register could change, reset cycles included. The
       word gate and the count gate also open in reset and in the cycle after it, which a one-cycle reset
       needs, since the ungated register loads the last word in that cycle.
     - The lockstep simulation with a core and an APB reset in mid-packet at every word of the framer's row,
       and its bad case of a gate shut during reset
   * - P5
     - 16.57 + 10.75 mW is 27.32 mW, over the locked 27.3 mW.
     - minor
     - The logic and clock goal is 10.73 mW, and the locked total stays 27.3 mW.
     - Sign-off's power goal
   * - P6
     - Sign-off's ``rtl``, ``equiv``, ``crossings`` and ``power`` checks read a layout's netlist, and
       ``--early`` on a netlist runs none of them, so they cannot be tried on a synthesis before layout.
     - minor
     - The trial of those checks on inferred gates is made on the first placed layout with ``--only`` and an
       output folder of its own. Where they do not follow inferred gates, those banks take instantiated gates.
     - The four checks passed with the 14 inferred gates in the whole sign-off runs lp-3 and lp-4 on final
       layouts (``runs/lp_power.rst``); on lp-4's placement, run after the layouts (trial-place-1), ``rtl``,
       ``equiv`` and ``crossings`` passed and ``power`` cannot run without routed wires
   * - P7
     - The plan counted fewer hold cells from a balanced tree, but the square derivative's balanced tree came
       with 1,662 hold cells against 1,246, from its wider ECO margin.
     - minor
     - No hold-cell saving is counted.
     - The power record's hold part

Eighth round: slice bands for every datapath register
-----------------------------------------------------

Release 1.8 puts every datapath register between the west and east ports into a slice band, where earlier
releases banded only the registers named ``opnd_*``, ``prod_*``, ``sum_*`` and ``pkt_*``. The bands of the
input queue, the link words and the rebuilt spinor took the free rows that the spare clusters of the control
tiles had used, so the spare rules changed with them. The review worked the change through release 1.3's new
layout and the old one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the base level's spare bound at 50 um, the bad case ``spare_control_bad`` (its APB tile's nearest
       spare flop 43.9 um away) passes the spare check, so the floorplan self-test and CI fail.
     - serious
     - The bad case's spare flop moves to 63.9 um. With the bound at 35 um again (S2) the self-test looks for
       the 35 um finding.
     - ``make floorplan-selftest``
   * - S2
     - The new bands cover 85% of release 1.3's core against 78%, so the clusters fall from 26 (416 cells) to
       15 (240 cells), and the APB and core control tiles at the north edge have their nearest spare flops at
       47.6 and 48.2 um against 20.3 and 21.1 um before. Registers outside the control units, such as the
       projection's header, lie up to 80 um from a spare flop.
     - serious
     - The bands leave the 16 rows at the core's north edge free (``SLICE_NORTH_ROWS``), where the APB and
       load tiles lie. Release 1.3's layout then has 19 clusters (304 cells), its worst control tile is
       33.6 um from a spare flop, and its bound is 35 um again (slices-7). A band that spans only its own
       bank's columns, rather than those of every bank that shares its pin bus, would free more rows, but it
       changes every band of every level and was not tried.
     - The floorplan check's figures per level (``runs/slice_bands.rst``)
   * - S3
     - At the north-edge tiles the spare flops lie at 48.2 um (taken by the ECO), 49.5 um and then 54.1 um, so
       a second fix there that takes the 49.5 um flop fails the 50 um bound, and both APB spare flops of the
       block are in one cluster.
     - minor
     - The free north rows of S2 give the north-edge tiles clusters of their own.
     - The floorplan check
   * - S4
     - The change alters the flow from which release 1.3's layout, the ECO's starting point, is built, so the
       ECO takes other clusters than the comment in ``signoff/hxe_eco1.toml`` names.
     - serious
     - Every level gets a new layout, as the change requires, and the ECO is made again on release 1.3's new
       layout by the same script. The comment names the clusters that it takes now.
     - The ECO level's sign-off, its frozen goals and its spare record
   * - S5
     - The power-recovered level's worst control tile is 35.6 um from a spare flop, over the base level's
       35 um, and its layout does not take the free north rows.
     - minor
     - The level sets a bound of its own, 36 um, and keeps its layout of slices-4.
     - The level's floorplan check
   * - S6
     - The plan's section Spare cells still gives release 1.2's clusters, bound and band cover.
     - minor
     - The section gives release 1.8's figures.
     - This review
   * - S7
     - The projection's header registers ``hs_face``, ``hs_site`` and ``hs_parity`` (12 registers) carry the
       packet's face, site and parity between banded banks but have no band, and ``hs_parity`` has no bit
       index, so no pattern could select it.
     - minor
     - The projection's pattern takes the header, and a register without indices is a bank of one bit.
     - The floorplan check's count, 9,653 registers
   * - S8
     - The prefix pattern also selects ten control registers of the pre-multiplier: ``opnd_row``,
       ``prod_row``, ``sum_row`` and the two ``pkt_tail_link`` banks, which drive clock-gate enables and a
       compare.
     - minor
     - None. They have had bands since release 1.0, and a band costs a control register nothing; the plan
       names them. The one-bit stage valids, which the one-bit banks of S7 would have added, are left out.
     - The plan's section Slices
   * - S9
     - The floorplan check never flags a record line that no pattern selects, and the spare rules dropped
       every register of the record from the control tiles, so a record that listed the APB registers would
       remove their tile from the check.
     - minor
     - The check fails on a record line that no pattern selects, and the spare placement and the check take
       the slice registers from the patterns, not from the record.
     - The bad case ``slices_extra_bad_slices.tsv`` in ``make floorplan-selftest``
   * - S10
     - Release 1.3's new layout moves its 34 scan ports, which the flow places over the chains' ends. The speed
       grade, the power-recovered level and the ECO level keep release 1.3's pins, so their frozen pin checks
       against the new layout, ``make grade-frame-check`` and the hand-off's comparison with release 1.3's
       abstract fail, and a top level would have to route its scan wires again.
     - serious
     - Release 1.3's layout takes release 1.3's frame (``FRAME`` in ``flow/settings.tcl``), as the speed grade
       and the power-recovered level do, so the scan ports keep their places and the chains run to them.
     - ``make grade-frame-check``, the frozen goals of ``hxe-1g25`` and ``hxe-lp``, and ``make handoff``
