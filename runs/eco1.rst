Load-complete ECO
=================

Release 1.4 adds the load-complete flag, STATUS[3], to release 1.3's final layout in the metal layers alone.
The stages ``eco/eco1_edit.tcl``, ``eco/eco1_route.tcl`` and ``eco/eco1_final.tcl`` run on release 1.3's
final database, which make builds from the locked RTL, and the level ``hxe-eco1`` signs the result off. This
record covers the runs that decided the ECO: the edit's logic checks (run eco1-edit), the route method on a
trial edit and on the real one (runs eco1-route-trial, eco1-route), the first whole sign-off of the level on
the working build (eco1-signoff-1, commit 3dea68a), and the DRC draws of the changed wires (eco1-drc-30,
-19, -120, -27 and -116).

Logic
-----

The RTL patch adds one register to the load unit and bit 3 to the STATUS read. We first planned the flag's
logic as the design review counted it, about thirteen gates: a tree of seven NOR and NAND gates comparing the
address registers' QN outputs with 255, three for the set, clear and hold, and three for the read. The edit
stage looks up three of those functions in release 1.3's netlist instead, by evaluating the Liberty functions
of the gates near the registers, and finds each of them as an existing net:

.. list-table::
   :header-rows: 1

   * - Function
     - Net in release 1.3
     - Where it comes from
   * - not all of ``load_addr[6:0]``
     - ``_017536_``
     - the carry into bit 7 of the address incrementer
   * - the load unit's clear, not reset or restart
     - ``_016238_``
     - the clear of the beat and address counters
   * - ``core_read_code[4]`` or ``core_read_code[3]``
     - ``_016448_``
     - the read multiplexer's decode of STATUS
   * - the link store's load write
     - ``_014294_``
     - the gate ahead of the buffer that drives both link-store macros' ``we_in``

So the flag takes five gates and one flop. The write is taken ahead of the buffer, so the long route to the
macros keeps its wires and the macros' pin timing. The gates of the read stand in cluster 14, by the read
multiplexer, not by ``read_data[3]``: a first trial placed them in cluster 21 beside the flop, and the edit's
estimate then gave the flag's path into ``read_data[3]`` only 3.6 ps of hold at FF, because that register's
gated clock arrives late. From cluster 14 the estimate is 76.6 ps, and no spare buffer was needed for hold.

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance (um)
   * - ``spare_21_flop_0``
     - flag register (QN = not flag), on ``core_clk`` leaf ``clknet_leaf_42_core_clk``, SE and SI as before
     - 5.94 to the nearest load-unit register
   * - ``spare_21_nor_0``
     - address equal to 255: NOR2(``_017536_``, QN of ``load_addr[7]``)
     - 2.83 to the flop
   * - ``spare_21_nand_0``
     - not (load write and address 255)
     - 2.19 to the flop
   * - ``spare_21_aoi_0``
     - next state: AOI21(QN, not set, clear)
     - 0.89 to the flop
   * - ``spare_14_inv_0``
     - inverse of release 1.3's next state of ``read_data[3]``
     - 75.6 to ``read_data[3]``
   * - ``spare_14_oai_0``
     - next state of ``read_data[3]``: OAI21(QN, STATUS decode inverted, old next state inverted)
     - 73.7 to ``read_data[3]``

Distances are Manhattan, centre to centre. The 14 changed nets are the five new ones (``eco1_load_address_last``,
``eco1_load_last_write_n``, ``eco1_load_complete_next``, ``eco1_read_bit3_old_n``, ``eco1_read_bit3_next``),
the seven signal nets that gained or lost a pin (``_000424_``, ``_014294_``, ``_016238_``, ``_016448_``,
``_016484_``, ``_017536_`` and the flop's QN ``scan_link_tree_1228``) and the tie nets ``spare_14_low`` and
``spare_21_low``, which lost the taken inputs. The edit lifts dont_touch on the six spares and, while it
rewires them, on the two tie nets, and runs no sizing or repair.

Sign-off's equivalence checks on the edited, unrouted layout (run eco1-edit): ``equiv`` against the patched
RTL's synthesis passed 6 of 6 with nothing unproved in 52 s, and ``rtl`` against the patched RTL 6 of 6 in
176 s. With the NOR fed from address bit 6 in place of bit 7, ``equiv`` failed on ``read_data[3]``'s next
state, as it must.

Bench
-----

``eco/hxe_eco1_tb.patch`` adds the flag's checks to the locked bench's loads, reset_core, reset_apb and apb
runs, so the bench keeps its twelve runs (design review L6). The bench models the flag: set when the word of
address 255 is written, cleared at a restart's clear and by a core reset, and every STATUS read that the runs
already made, the restart cases included, now compares bit 3 with the model. The new cases:

- loads: a whole load (1 after it); a second load without a restart, which keeps the flag set through the
  wrap and 37 words past it (L8); reads across a restart (0 with address 0) and 47 polls through the next
  whole load (0 until the step from 255 to 0, 1 after it); reads placed in the cycle after the word of
  address 254 is written and after the word of address 255 is assembled but waits behind a fetch (0, L4);
  the last beat of address 255 taken at c0 + 2T, so that the word waits at the restart's clear, once without
  a fetch (written at 255, flag 0) and once with one (discarded, flag 0), with a backward packet on address
  255 checking the store.
- reset_core: the flag is 1 before the reset, and STATUS is polled after it until a read shows the core
  configured, which core reads do only once they return data again; the flag must then read 0 (L5).
- reset_apb: an APB reset in mid-load, with 200 words queued, leaves the load address, beat and flag as they
  were, and the load resumes from there.
- apb: reads placed in the cycle in which the word of address 255 waits (address 255, flag 0) and in the
  first cycle after its write (address 0, flag 1); a write of 0 to LOAD_CTRL and a write to STATUS leave the
  flag set.

The placed reads are timed against ``core_clk`` as the restart writes are, and the cycle that a STATUS read
samples is calibrated in the same run from the beat and address that it returns in a steady stream. Run
bench-eco1 (commit 2db3404): the ECO level's lock, design and bench checks pass, with the bench's simulation
time 1.83 s for all twelve runs (1.84 s before; loads 16,723 to 22,665 cycles, apb 9,210 to 12,821). The
patched bench also passes on the patched RTL's synthesis from three random starts and from all ones.

Each new check was seen failing on a planted fault (runs complete-fault-1 to complete-fault-12): a patch from
``tests/cases/load_complete_*.patch`` applied to the patched sources in a copy of the project, then
``signoff run signoff/hxe_eco1.toml --only bench``. The first failing line of each:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - ``early_word``: set by the word of address 254
     - loads: ``STATUS shows load address 255 beat 2 with load complete 1, expected 0``
   * - ``not_sticky``: cleared when address 0 is written again
     - loads: ``second load without a restart: ... load complete 0, expected 1``
   * - ``no_restart_clear``
     - loads: ``STATUS across a restart shows load address 0 with load complete 1``
   * - ``set_wins``: the set wins over the clear
     - loads: ``STATUS after a restart that met the write of address 255 ... reads 00020209, expected 00020200``
   * - ``late``: set a cycle after the write
     - apb: ``last load word written: 1 cycles after ... expected ... 1``
   * - ``last_beat``: set by the last beat's handshake
     - apb: ``last load word waiting: 0 cycles after ... load complete 1, expected ... 0``
   * - ``waiting_word``: set by the waiting word, not its write
     - loads: ``write of address 255 behind a fetch: 1 cycles after ... load complete 1, expected ... 0``
   * - ``waiting_word_wins``
     - loads: as ``waiting_word``, then both reads after the restart
   * - ``restart_keeps_word``: the restart leaves the counters
     - loads: ``... reads 00030201, expected 00020200``
   * - ``restart_writes_word``: a waiting word written although a fetch is pending
     - loads: ``... reads 00020209, expected 00020200``, then the packet on address 255
   * - ``apb_reset``: an APB reset clears the flag
     - reset_apb: ``STATUS after an APB reset in mid-load ... reads 00580004, expected 00580008``
   * - ``no_core_reset``: a core reset leaves the flag
     - reset_core: ``STATUS after a core reset shows load address 4 with load complete 1``

The main draw of the mutant check catches 30 of 30 and 20 of 20 on the patched design, and the bench covers
100% of its lines and 99.7% of its branches (eco1-signoff-1). None of the draw's mutants falls in the flag's
lines, so the planted faults stand in for them there.

The patched bench on release 1.3's unpatched RTL fails in the loads, apb, reset_apb and reset_core runs,
from ``STATUS after the first whole load ... reads 00000001, expected 00000008``. Not tested: the exact edge
of a restart's clear (no read can run during the LOAD_CTRL write, and the first read after it samples about
13 T after e1, so a clear a few cycles late would not show), a late clear by a core reset inside the window in
which core reads return zero, a core reset in mid-load with the flag at 0, and an APB reset while the flag is
0 or on the write of address 255.

Routing
-------

The router holds no wire of a net that it routes again, and the design review (L1) found that a detailed
route of the whole block moves the clock trunks over the link store. The route stage therefore starts a
second session of the router on the edited DEF, makes every net that the edit did not list special, with its
shapes as special wires (58,922 nets, 1,328,701 shapes), and routes the 14 listed nets on M2 to M7. Only
their wiring is spliced back into the edited DEF (``eco/splice_routes.py``), and ``eco/compare_nets.py``
then holds every other net and both supply nets to release 1.3's final DEF, text for text:

.. code-block:: text

   route: 58922 nets held as 1328701 special shapes in 0 s
   route: detailed routing 5 s
   route: scratch session, 0 router violations, 0 antenna violations
   compare: SPECIALNETS, 2 of 2 held entries the same
   compare: NETS, 59005 of 59005 held entries the same
   compare: 14 listed nets, 9 of them changed from the reference, 5 new
   route: 0 router violations, 0 antenna violations

The same method routed a trial edit of 14 nets first (run eco1-route-trial) in 23 s. The final stage also
counts the GDS's cuts on V1 to V8 against release 1.3's GDS: they differ by exactly the changed nets' old and
new vias, which a stream without the technology LEF's vias failed. The whole ECO, edit to GDS, takes under two
minutes, and two builds gave the same final DEF (sha256 f97f17d2...), so the stages run at four threads
whatever ``FLOW_THREADS`` says.

Sign-off
--------

Run eco1-signoff-1 is the whole ``hxe-eco1`` configuration on the working build at commit 3dea68a, with the
layout that the release build gives again (signoff-12). Every check passed but ``record``, which had no row
for the new level yet; the release build records one.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 975 s
   PASS  rtl          6 of 6 items passed, 1010 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-11)
     - ECO (eco1-signoff-1)
   * - Setup, func SS
     - +36.8 ps
     - +36.8 ps
   * - Hold, func FF and SS
     - +8.2 ps, +20.7 ps
     - +9.1 ps, +21.0 ps
   * - Setup, shift SS
     - +494.6 ps
     - +494.5 ps
   * - Clock skew, port skew
     - 76.3 ps, 36.34 ps
     - 76.3 ps, 36.33 ps
   * - Cells, cell area
     - 54,573, 9,116.8 um2
     - the same
   * - Wire length, vias
     - 519,654 um, 648,613
     - 519,794 um, 648,733
   * - Power at TT, clock tree
     - 28.523 mW, 2.960 mW
     - 28.524 mW, 2.960 mW
   * - Static drop, worst rail
     - 1.002% (7.012 mV)
     - 1.002% (7.013 mV)
   * - DRC beyond a stock block's, LVS
     - 0, pass
     - 0, pass
   * - Coverage, lines and branches
     - 99.7%, 99.5%
     - 100%, 99.7%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The hold at FF rose by 0.95 ps without a change of layout there: sign-off times the core clock's port paths
against the register clock pin nearest the mean arrival, and the ECO's flop moved that choice to another pin
(``g_link[3].pkt_buffer[72]`` in place of ``pkt_assembly[11]``), which shifted every port path by about
1.15 ps at FF. A later ECO can move it back as easily, so the 9 ps that the base flow keeps is the margin to
count on, not this gain.

The new paths and the old ones that the ECO loaded, from the endpoint tables of the two sign-off runs
(functional mode; the shift mode gives the same hold and more setup):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Hold SS
     - Hold FF
     - Release 1.3
   * - ``spare_21_flop_0/D`` (flag)
     - +358.0 ps
     - +133.0 ps
     - +56.5 ps
     - new path
   * - ``read_data[3]/D`` (STATUS read)
     - +103.6 ps
     - +176.3 ps
     - +82.4 ps
     - +162.7, +198.4, +90.1 ps
   * - ``we_in`` of both link-store macros
     - +384.3 and +359.4 ps
     - unchanged
     - unchanged
     - +396.5 and +371.6 ps
   * - ``u_premul.schedule[0][6][4]/SI`` (after the flag on the chain)
     - +607.7 ps
     - +161.3 ps
     - +71.8 ps
     - +740.9, +59.9, +22.0 ps

Of the 52,978 endpoints at SS, 467 changed by more than 0.5 ps, nearly all by the port paths' reference pin
and the loads that the ECO added; 3,788 at FF, almost all port paths by the 1.15 ps above.

DRC of the changed wires
------------------------

Sign-off's ``drc`` check draws 65 of the die's 325 windows of about 10 um, weighted by wire count, and
``--seed`` draws others. ``scripts/drc_coverage.py --nets`` places the changed nets' new wires in 15 of
the squares. The runs of release 1.2's layout had recorded which
squares each seed drew, so we chose the seeds that together held all 15 (30, 19, 120, 27 and 116) and ran
them alone on the ECO's layout, each with its own output folder:

.. code-block:: text

   signoff run signoff/hxe_eco1.toml -j 2 --only drc --seed N --out build/signoff/eco1-drc-N

Seeds 30 and 19 ran on two cores each (1,272 to 1,325 s) and the other three on one (2,217 to 2,376 s).
Sign-off's own draw (eco1-signoff-1) and the five seeds together drew every square that holds a changed wire,
and no run found a marker beyond those that stock blocks give:

.. code-block:: text

   run                      windows   new  so far  judged   stock  drc
   hxe-eco1                      65    65      65       0   83798  pass
   eco1-drc-30                   65    36     101       0   82787  pass
   eco1-drc-19                   65    34     135       0   77576  pass
   eco1-drc-120                  65    19     154       0   81243  pass
   eco1-drc-27                   65    16     170       0   85210  pass
   eco1-drc-116                  65    16     186       0   75310  pass

   the wires of 14 named nets lie in 15 squares (column, row): 10,11 10,12 11,11 11,12 12,11 12,12 13,11
   13,12 14,11 15,11 16,11 17,11 18,11 18,12 19,12
   DRC COVERAGE PASS: every square of the named nets is drawn

The draw also weighs a square by its wires, which the ECO changed a little, so the seeds were a prediction;
with sign-off's draw and seeds 30 and 19 alone, four squares along the long routes to cluster 14 (13 to 16 in
row 11) were still missing, and seeds 120, 27 and 116 drew them. The script was seen to fail on signoff-11's
draw of release 1.3, which holds none of these squares, and on a net name that the DEF lacks. The six draws
cover 186 of the die's 325 squares; the changed wires are the ones that this check was for.

What was not checked
--------------------

- The scratch session routes without timing, so the router chose the changed nets' layers by congestion
  alone; sign-off's timing above is the check.
- A pin without an access point would stop the route stage; the method has no fallback that releases a
  neighbouring net.
- The edit relies on the three nets above existing in release 1.3's netlist, found by function. Another
  synthesis could lack one, and the stage then stops rather than building the gates.
- The hold gain at FF comes from the reference pin, not the layout (above).
