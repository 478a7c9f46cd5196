Further mutant draws
====================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and a run with
``--seed N`` draws another set. On release 1.2's bench (commit d1d6dc0) the main draw catches all 50, and
three further draws, seeds 1 to 3, left 14 survivors. We read each survivor from the RTL, worked out what it
changes at the ports, and answered it with a check that the interface specification gives, or with the
reason that none exists. The bench that answers them is commit eb112f9, built up in e629ca9, d798ff2,
862ac69 and eb112f9. The RTL is unchanged.

Counts
------

Runs ``mutants-seed1`` to ``mutants-seed3`` are ``signoff run signoff/hxe.toml -j 4 --only mutants --seed N``
and ``main`` is ``--only design,bench,coverage,mutants`` with no seed. Each draw is the same set of mutants on
both benches; only the verdicts differ. Mutants that sign-off proved equivalent or set aside by rule are
replaced by others of the draw and are not counted.

.. list-table::
   :header-rows: 1

   * - Draw
     - d1d6dc0, all
     - d1d6dc0, control
     - eb112f9, all
     - eb112f9, control
   * - seed 1
     - 26 of 30
     - 17 of 20
     - 27 of 30
     - 20 of 20
   * - seed 2
     - 28 of 30
     - 18 of 20
     - 30 of 30
     - 19 of 20
   * - seed 3
     - 29 of 30
     - 18 of 20
     - 30 of 30
     - 19 of 20
   * - main
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20

The bars are 26 of 30 and 14 of 20. Of the five mutants still alive, three are equivalent, one is
equivalent at the specified clocks and one is a counter bit that no short run reaches.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 8 38 46

   * - Seed
     - Mutant
     - Change
     - Answer
   * - 1
     - 2 (all)
     - ``hxe_premul.sv:103``: lane 1's slot 6 left out of ``rows_late[1]``
     - equivalent at K = 6, see below
   * - 1
     - 21 (all)
     - ``hxe_tx_frame.sv:133``: ``idle_start[6]`` no longer starts a packet, so link 6 starts from idle four
       cycles late
     - parity run, reopening behind a spinor on every link
   * - 1
     - 25 (all)
     - ``hxe_premul.sv:103``: ``rows_late[0]`` reads slot 6 of lane 1 instead of lane 0
     - equivalent at K = 6, see below
   * - 1
     - 30 (all)
     - ``hxe_tx_frame.sv:96``: staging memory 3 reads in every cycle
     - equivalent, see below
   * - 1
     - 93 (control)
     - ``hxe_apb_regs.sv:453``: the parity guard count restarts at 1, so a new parity can apply before a
       transfer taken as the ports closed reaches the idle flags
     - parity run, a spinor and a demand taken as the ports close
   * - 1
     - 102 (control)
     - ``hxe_apb_regs.sv:575``: bit 3 of the MISSES increment inverted
     - apb run, MISSES read after each late packet
   * - 1
     - 107 (control)
     - ``hxe_reorder.sv:366``: way 2's tag field of set 59 is rewritten by every arrival into the set
     - misses run, every set filled and refilled
   * - 2
     - 4 (all)
     - ``hxe_apb_regs.sv:565``: bit 1 of FACE_ERRORS never set
     - misses run, nine wrong face fields
   * - 2
     - 13 (all)
     - ``hxe_sync.sv:12``: the first flop of the restart acknowledge synchroniser held in reset, so a second
       restart never ends
     - apb run, back-to-back restarts
   * - 2
     - 93 (control)
     - ``hxe_apb_regs.sv:198``: a configuration write that waits for a copy's acknowledge updates its register
       at once
     - equivalent at the specified clocks, see below; not caught
   * - 2
     - 100 (control)
     - ``hxe_tx_in.sv:111``: DROPPED counts by the enable of face f xor 2
     - apb run, three more spinors of the disabled face 6
   * - 3
     - 13 (all)
     - ``hxe_link_fetch.sv:36``: a load word is written in a fetch's cycle, at the fetch's address
     - stalls runs, loads beside fetches
   * - 3
     - 97 (control)
     - ``hxe_apb_regs.sv:510``: bit 10 of TX_PACKETS 4 stuck at 0
     - no short run, see below; not caught
   * - 3
     - 106 (control)
     - ``hxe_reorder.sv:366``: as seed 1 mutant 107, in set 43
     - misses run, every set filled and refilled

New checks
----------

- **Misses run.** The old case filled one set on each of links 0, 3 and 6. Now every one of the 64 sets
  takes four packets and three more, which wait in their deframer until demands free ways 3, 2 and 1. Each
  arrival rewrites the whole tag row of its set, so every way's tag is read back after at least two later
  arrivals. Eight packets, one on each link, carry the seven wrong face fields, and with the old one
  FACE_ERRORS must read 9.
- **Apb run.** A load restart written directly after another must take one wait state, and one after a
  configuration write or after a finished restart none. MISSES is read after each late packet: two
  increments by a wrong adder could still add up to two. Three more spinors of the disabled face 6 make
  DROPPED 35, while a count by the enable of face 4 gives 32.
- **Parity run.** The ports must reopen four cycles after the last staging row, and on an idle link the
  first word follows that row by three cycles. The check that ran behind a link 3 spinor now runs on every
  link. Next, a parity write that starts on a fixed apb_clk phase finds the cycle in which dem_ready falls,
  and two more writes on the same phase place a spinor, then a demand that misses, in the cycle before it.
  At 1.125 GHz eight apb_clk cycles are 45 core_clk cycles, so the close falls on the same cycle each time,
  and the bench fails if it does not. The spinor's last row and the demand's answer must come before the
  ports reopen.
- **Stalls runs.** The load stream rewrites words 0 to 95 while 32 spinors of face 1 fetch words 0 to 31,
  which it has already rewritten. The same spinors are sent again once the load is done and must find the
  loaded words.

The failures seen in the runs of each draw on the new bench (``mutants/runs/N.log``):

.. code-block:: text

   seed 1, 21   ERROR 1 at cycle 6343: ports reopened 0 and 0 cycles after the last staging row, expected 4
   seed 1, 93   ERROR 1 at cycle 6809: ports reopened -5 and -5 cycles after the last row of a spinor taken as they closed
                ERROR 2 at cycle 7046: ports reopened for the new parity with a demand of the old sweep unanswered
   seed 1, 102  ERROR 1 at cycle 8298: MISSES after 1 late packets at 088 reads 0000010f, expected 00000107 (mask 0000ffff)
   seed 1, 107  ERROR 1 at cycle 11463: not quiet after 8000 cycles: send 0 demand 260 response 5 load 0
   seed 2, 4    ERROR 1 at cycle 5269: FACE_ERRORS at 084 reads 00000001, expected 00000009 (mask ffffffff)
   seed 2, 13   ERROR 1 at cycle 3428: APB write of 00c never completes
   seed 2, 100  ERROR 1 at cycle 7578: DROPPED at 080 reads 00000020, expected 00000023 (mask ffffffff)
   seed 3, 13   ERROR 1 at cycle 9091: tx link 1 face 1 site 08: packet
   seed 3, 106  ERROR 1 at cycle 11463: not quiet after 8000 cycles: send 0 demand 262 response 5 load 0

Seed 2 mutant 13 is caught by the apb run whatever the load restart tests of the loads run do, since the
second restart of the pair never ends.

What is not caught
------------------

**Seed 1, mutants 2 and 25.** At K = 6 the schedule has seven slots, and a backward packet's row 2 is
written into slot 6 of its lane when it is accepted. Every slot shifts down one place a cycle, and forward
packets use slots 1 to 4 only, so slot 6 of a lane is valid only in the cycle after that lane accepted a
backward packet. Acceptance sets the step sequence active for two cycles, and both acceptance terms require
it to be idle. ``rows_late`` feeds only ``lane_free``, which feeds only the acceptance. Mutant 2 drops lane
1's slot 6 from ``rows_late[1]``, and mutant 25 swaps lane 0's slot 6 in ``rows_late[0]`` for lane 1's, so
both change ``rows_late`` only in cycles in which nothing can be accepted. No output changes. The draw is of
the K = 6 build; at K = 3 the schedule has nine slots, and we have not made the argument there.

**Seed 1, mutant 30.** Staging memory 3 feeds only the row and word registers of links 6 and 7. Each loads
the read data only in the cycle after a read of its own link, and that read has the same enable and address
with the mutant. A read changes no stored row, so the extra reads change only the macro's pins while it is
idle. Sign-off sets such a mutant aside by rule when its analysis finishes, which it did not here.

**Seed 2, mutant 93.** Without ``!cfg_busy`` a configuration write that waits for the acknowledge of the
copy before it writes its register at the end of its setup cycle, not in the cycle in which the acknowledge
has arrived. Its wait states, ``apb_pslverr`` and the copy that follows it are decided by the same terms as
before, so only the copy in flight could differ. That copy starts at an apb_clk edge E, and the core loads
it at c0 + 2T, where c0 is no later than E + d + T (the definitions of Load restart in the interface
specification). That is at most E + 3T + d: 2.67 ns in simulation, where d is zero, and 3.56 ns with d at its
bound of one period. The waiting write changes its register at E + 5 ns at the earliest, so at 1.125 GHz the
copy always holds the old value, and the ports cannot show the mutant. It would show with core_clk below
about 800 MHz (600 MHz in simulation), where the copy in flight could take the second write's value. Every
bench run is at the specified clock.

**Seed 3, mutant 97.** Bit 10 of TX_PACKETS 4 is first set by the 1,024th packet on link 4. A link carries
one packet in 16 cycles, so a run that reaches it needs at least 16,384 core cycles on one link, against
10,415 for the longest run now and 79,037 for all twelve. No short run reaches it. The most packets on one
link in any run is 148, on transmit link 1 and receive link 0 in the stalls runs, and 104 on every other link
(the workload run), so bits 8 to 15 of all sixteen packet counters and bit 7 of fourteen of them are seen
only at zero, and any of them stuck at 0 survives. The same holds above bit 8 of MISSES, above bit 5 of
DROPPED and above bit 3 of FACE_ERRORS.

Main draw and bench time
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - d1d6dc0 (main-before)
     - eb112f9 (main)
   * - mutants, all
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20
   * - lines
     - 99.675% (921 of 924)
     - 99.675% (921 of 924)
   * - branches
     - 99.455% (365 of 367)
     - 99.455% (365 of 367)
   * - simulated cycles, twelve runs
     - 73,554
     - 79,037
   * - ``rtl_simulation_s``
     - 1.069 s
     - 1.124 s

The uncovered points are the same three lines and two branches in ``hxe_apb_regs.sv`` (a core register read
that ends because the core side is in reset, and the last ``else`` of the core read select). The simulated
cycles grow by 7.5%: the apb run by 95 cycles, misses by 417, parity by 1,706 and each stalls run by about
1,630. ``rtl_simulation_s`` is the CPU time of the twelve runs, and it varies more between repeats on the
shared machine than the change: ``--only design,bench`` gave 1.367, 1.136 and 1.089 s at d1d6dc0 and 1.288
and 1.161 s at eb112f9. The bench figures are unchanged: 3 cycles pre-multiply interval, 12 cycles transmit
latency and 5 cycles receive hit latency.

Commands
--------

.. code-block:: text

   make power-views
   signoff run signoff/hxe.toml -j 4 --only mutants --seed N --out build/signoff/mutants-seedN
   signoff run signoff/hxe.toml -j 4 --only design,bench,coverage,mutants --out build/signoff/main
   make bench-size
   make synth SYNTHESIS_THREADS=4

Run ``main-before`` is the same command as ``main`` with the bench of d1d6dc0 in place of the new one.

Open and not run
----------------

- Seed 1 mutants 2, 25 and 30 are equivalent and stay survivors in sign-off's count, since its proof did not
  finish. Seed 2 mutant 93 is equivalent at the specified clocks only, and seed 3 mutant 97 needs at least
  16,384 cycles on one link. All five are listed here and nowhere else.
- The high bits of the packet counters, MISSES, DROPPED and FACE_ERRORS are seen only at zero.
- ``make bench-size`` at K = 3 passes all twelve runs with the new bench. The mutant draws are of the K = 6
  build only.
- Sign-off's gate-level check was not run, since it needs the final netlist of a layout run. The twelve runs
  pass in the simulator on the netlist of ``make synth`` at eb112f9, without delays, from an unknown start
  and from three random ones (run ``gates-synth``).
- The placement of a transfer in the cycle before the ports close relies on the 45 to 8 ratio of the two
  clock periods. At another core_clk period the parity run fails with a message that names the cycle it
  missed.
