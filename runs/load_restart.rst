Load restart in the bench
=========================

A LOAD_CTRL write toggles the restart request at its setup edge e1 and ends at e1 + 5 ns. The request
crosses to ``core_clk`` in a two-flop synchroniser, and the core clears its load counters three cycles after
the first flop takes the new level, with ``ld_ready`` low for the one cycle after the clear. The interface
specification (Load restart) bounds the clear between e1 + 3T and e1 + 4T + d and says what happens to a beat
taken near it. Release 1.2 added these rules to the specification while the bench was locked, so the design
review's rows E2 and E3 waited for a bench test. The loads run now has it, with the RTL unchanged. The run's
earlier restart, which waits for STATUS to read zero before it loads again, stays as it was.

The runs below are on commit 74f2dd9. ``bench-restart`` is ``signoff run --only design,bench,coverage``,
``gatesim-restart`` is ``--only gatesim`` with release 1.2's synthesized and final netlists copied into the
build folder, ``bench-size-restart`` is ``make bench-size`` (the other simulator, K = 3),
``mutants-restart`` is ``--only mutants``, and ``restart-fault-1`` to ``-7`` are ``--only bench`` on scratch
copies with one planted fault each.

How the bench places and reads a restart
----------------------------------------

- **Phase.** Just before a restart the bench stretches one low phase of ``apb_clk`` by less than one
  ``core_clk`` period, so that e1 falls a chosen time before the next ``core_clk`` edge. The period is 5 ns
  otherwise. The phase printed is the time from e1 to the first ``core_clk`` edge after it, in T, and 0 where
  an edge falls on e1. The bench checks that e1 came where it was placed and that the write had no wait
  states.
- **Clear.** Every ``ld_ready`` sample and handshake after e1 is logged for 7T. The clear edge is the one
  before the first low ``ld_ready`` that no word wait explains. Where the beat that finishes a word is taken
  at the clear edge itself, its wait and the clear give one low cycle, which then marks the clear. The
  clear must lie after e1 + 3T and no later than e1 + 5T (4T + d with d at most T), and before the write ends,
  and ``ld_ready`` must be high again in the cycle after the low one.
- **Beats.** The logged beats are then replayed into the load model with the specification's rules: a beat
  up to the edge before the clear continues the old word (a word finished then is written at its old
  address, since the bench keeps the transmit side idle, so no fetch is pending), a beat at the clear edge is
  discarded with the partly assembled word, and beats from two edges after the clear on are taken from beat
  0 of word 0.
- **Beat in flight.** The old load's next beat is held back and driven so that it meets a chosen
  ``core_clk`` edge after e1 at the earliest, from the write's setup cycle (edge -3) to edge 6. The source is
  then idle until the write ends. The bench names the outcome from the beat's handshake edge against the
  clear, and the replay models it.
- **New load.** The new load is driven from the first falling edge of ``core_clk`` at or after the end of
  the write, so its first beat is taken in the first cycle after the write (7T after e1 at phase 0).
- **Checks of the data.** After a short load (12 beats) the STATUS load position must match the model, and
  one backward spinor on the old word's address and one on word 0 must give the pre-multiplied packet of the
  model's link word. After a full load (256 words) one checkerboard sweep of each parity on the four
  backward faces uses every link address once, and all 256 words must have matched.

Phases reached
--------------

Every restart of ``bench-restart``, in run order. The old word is the beats of it already taken when the
write starts, and the edge is the earliest ``core_clk`` edge after e1 that the beat in flight can meet.

.. list-table::
   :header-rows: 1

   * - Phase (T)
     - Old word
     - Beat in flight
     - Clear after e1 (T)
     - Outcome
   * - 0.000
     - 2 beats of word 1
     - none
     - 4.000
     - full load, first beat at 7.000 T, 256 of 256 words matched
   * - 0.001
     - 3 beats of word 1
     - edge 5, taken at 5.001 T
     - 3.001
     - beat 0 of word 0; full load one beat late in every word, as modelled, 256 of 256 matched
   * - 0.999
     - 1 beat
     - none
     - 3.999
     - short load
   * - 0.083
     - 2 beats
     - edge -3, taken 3.917 T before e1
     - 3.083
     - continued the old word, discarded with it
   * - 0.167
     - 1 beat
     - edge 2, taken at 1.167 T
     - 3.167
     - continued the old word, discarded with it
   * - 0.250
     - 4 beats of word 2
     - edge 3, taken at 2.250 T
     - 3.250
     - finished word 2, which waited and was written at its old address at the clear edge
   * - 0.333
     - 2 beats
     - edge 4, taken at 3.333 T
     - 3.333
     - discarded at the clear
   * - 0.417
     - 4 beats
     - edge 4, taken at 3.417 T
     - 3.417
     - the word's last beat, discarded at the clear with the word
   * - 0.500
     - 1 beat
     - edge 5, taken at 5.500 T
     - 3.500
     - held through the low cycle, beat 0 of word 0
   * - 0.583
     - 2 beats
     - edge 6, taken at 5.583 T
     - 3.583
     - beat 0 of word 0, 0.04 ns before the write ends
   * - 0.667
     - 4 beats
     - edge 2, taken at 1.667 T
     - 3.667
     - finished the old word, written at its old address before the clear
   * - 0.750
     - 3 beats
     - none
     - 3.750
     - short load
   * - 0.833
     - 3 beats
     - edge 4, taken at 3.833 T
     - 3.833
     - discarded at the clear
   * - 0.917
     - 2 beats
     - edge 3, taken at 2.917 T
     - 3.917
     - continued the old word, discarded with it
   * - 0.000
     - 4 beats
     - edge 4, taken at 4.000 T
     - 4.000
     - the word's last beat, discarded at the clear with the word

The clear ran from 3.001 T (an edge 1 ps after e1) to 4.000 T (an edge on e1). From the loads run's log:

.. code-block:: text

   restart phase 0.001 T: clear 3.001 T after e1; beat 3 of word 1 in flight, taken 5.001 T after e1: beat 0 of word 0
   full load after the restart: first beat after the write taken 7.001 T after e1, write ended at 5.631 T
   full load after the restart: 256 of 256 link words matched in backward packets
   load restarts: 15, clear from 3.001 T to 4.000 T after e1
   load restarts, beat 0 of word 0: 3
   load restarts, continued the old word, discarded with it: 3
   load restarts, discarded at the clear: 4
   load restarts, finished its word, written at the old address: 2
   load restarts, source idle: 3

``gatesim-restart`` printed the same 15 lines on both netlists from all four starts, the edge on e1 included,
and so did ``bench-size-restart`` at K = 3. No check failed on the locked RTL or on either netlist.

Planted faults
--------------

Each fault is a patch in ``tests/cases/``, applied to a scratch copy of commit 74f2dd9. The loads run failed
in every one, and no other run did. The first failing line of each:

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - First failing line
   * - restart-fault-1
     - ``load_restart_late_clear.patch``
     - ``restart phase 0.000 T: ld_ready never low within 7 T of e1, so no clear was seen``
   * - restart-fault-2
     - ``load_restart_keep_beat.patch``
     - ``STATUS load position after a restart and a short load at 010 reads 00020301, expected 00020200``
   * - restart-fault-3
     - ``load_restart_drop_waiting_word.patch``
     - ``tx link 1 face 1 site 08: packet`` (the old word's address, after the restart at phase 0.250)
   * - restart-fault-4
     - ``load_restart_drop_first_beat.patch``
     - ``STATUS load position after a restart and a full load at 010 reads 00000005, expected 00000100``,
       then the backward packets of the sweeps
   * - restart-fault-5
     - ``load_restart_ready_two_cycles.patch``
     - ``ld_ready still low two cycles after the restart's clear``
   * - restart-fault-6
     - ``load_restart_wait_state.patch``
     - ``LOAD_CTRL write took 3 wait states``
   * - restart-fault-7
     - ``load_restart_one_parity.patch`` (bench)
     - ``only 128 of 256 link words matched after the restart's full load``

The two full loads come first in the run, because the bench stops at 20 errors, and a fault that breaks
the short cases would otherwise end the run before the full loads were checked. In a first version with the
short cases first, the late clear reached 20 errors within the first five short cases. The dropped first
beat shows only in the full load with a beat in flight, since an idle source's first beat comes one cycle
after the edge that the fault clears.

Cost
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (d1d6dc0)
     - After (74f2dd9)
   * - Loads run, cycles
     - 8,473
     - 16,723
   * - Loads run at K = 3 (``make bench-size``), cycles
     - not run
     - 18,016
   * - Loads run, wall time in the bench check
     - 0.138 s, 0.135 s
     - 0.286 s, 0.275 s
   * - Bench check, ``rtl_simulation_s`` (12 runs)
     - 1.182 s, 1.269 s
     - 1.424 s, 1.344 s
   * - Loads run on the final netlist, seed 1
     - 1.743 s (signoff-10)
     - 3.259 s
   * - Gate-level check, 24 items
     - pass
     - pass, 186 s
   * - Coverage, lines and branches
     - 99.675%, 99.455%
     - 99.675%, 99.455%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20 (release 1.2)
     - 30 of 30, 20 of 20 (``mutants-restart``)

The wall times before and after are from two runs each on a shared machine, about 0.1 s apart for the whole
check. The figure before on the final netlist is from release 1.2's sign-off run. The other eleven runs keep
their cycle counts.

What was not shown
------------------

- The simulator has d = 0, so the first flop always takes the new level at the first edge after e1 and the
  clear is exactly 3T plus the phase, or 4T on an edge. A clear later than e1 + 4T, which a real d allows up
  to e1 + 5T, and a first flop that resolves late, were not seen. The bound checked is the specification's,
  with d at one period.
- Only 1.125 GHz was run. The specification's clear before the end of the write holds above 973 MHz, and a
  slower ``core_clk`` was not tried.
- The transmit side is idle at every restart, so that a word waiting for its write is always written. A
  waiting word discarded because a fetch is pending was not tested.
- An idle source's first beat is taken 3T after the clear at the earliest, because the bench drives on the
  falling edge of ``core_clk``. The earliest handshake of the specification (two edges after the clear) is
  reached only by beats in flight.
- A restart written directly after another, which takes one wait state, is not part of these cases.
- The ports show a beat finished at the clear edge and a missing clear as the same single low cycle. The
  bench takes it as the clear, and a missing clear then shows in the load position and the data.
