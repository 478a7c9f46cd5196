Integration notes
=================

These notes are for the owner of the node ASIC's top level. They list what ``hxe`` hands over, what it
assumes of its neighbours, and the rules that its ports rely on. The port behaviour itself is in the
interface specification.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final layout of release 1.4, the ECO's
(``build/eco/flow/eco1_final.*``), and then reads them back as a top-level flow would
(``scripts/check_handoff.py``; results in ``runs/handoff.rst`` and ``runs/release_1_4.rst``). Its pins, pin
orders, outline and placement are release 1.3's, and its abstract differs from release 1.3's only in the
obstructions around the ECO's 14 changed nets. The same target then writes the speed grade's views (see Speed
grade), and ``make square-handoff`` writes the square derivative's (see Square derivative).

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Path after ``make handoff``
   * - GDS
     - the final stage's stream-out, cells kept as instances
     - ``build/handoff/hxe.gds``
   * - LEF abstract
     - the router's abstract writer on the final database
     - ``build/handoff/hxe.lef``
   * - Liberty, SS and FF
     - the router's timing-model writer, one session a corner, from the plain functional SDC without driving
       cells
     - ``build/handoff/hxe_ss.lib``, ``build/handoff/hxe_ff.lib``
   * - netlist
     - the final stage
     - ``build/handoff/hxe.v``
   * - SPEF
     - extraction of the final layout, one file a corner
     - ``build/handoff/hxe_ss.spef``, ``build/handoff/hxe_ff.spef``
   * - SDC, one file a mode
     - ``scripts/handoff_sdc.tcl``: each mode's constraints run in the timer on the final netlist and written
       back as plain SDC
     - ``build/handoff/hxe_func.sdc``, ``build/handoff/hxe_shift.sdc``
   * - pin orders
     - committed, in bit order, north to south
     - ``flow/pins_west.txt``, ``flow/pins_east.txt``
   * - slice script
     - committed
     - ``flow/slices.tcl``

ASAP7 has one set of extraction rules, so both SPEF files carry the same resistance and capacitance. The
corners differ in their cell libraries alone: SS at 0.63 V and 100 C, FF at 0.77 V and 0 C. Each Liberty model
is timed on its corner's SPEF. The models are written without driving cells, so the top level's own drivers
set the input slews, and they leave out the bounds on paths between the two clocks, which lie inside the block.
They time the reset ports as ordinary inputs (see Clocks and resets for the bound that the top level must keep).

Each clock pin of a model carries the clock's least period, the least high and low pulse widths and the
earliest and latest insertion delay of the block's tree. The insertion delay has no derates. The pulse widths
count no clock reconvergence pessimism, so they ask more than the block's own checks, up to 24 ps for
``core_clk`` at SS on release 1.2's layout (run handoff-6). There is no model of the shift mode. Its scan
ports run to and from the same flops as in the functional mode, so the top level times shift with the
functional models and the shift SDC, and ``scan_en``, which both files hold constant, has no arc.

The hand-off SDC needs no helper. Its port budgets keep ``-reference_pin`` with the register clock pin nearest
the mean clock arrival, since that arrival differs between the corners (268 ps at SS and 154 ps at FF on
release 1.2's layout, run handoff-6) and no single number serves both; the two arrivals are given in a comment
above each clock's first budget. Every exception is written with its reason.

Pin orders and slices
~~~~~~~~~~~~~~~~~~~~~

The west pin order is shared with the stencil engine and the east pin order with the link layer. Each file
lists one port bit a line, north to south, and the LEF places the pins in that order, evenly spaced and
alternating between M4 and M6 along their edge. A neighbour places its port registers in the same order, so that the abutted wires run
straight across the boundary without crossing.

``flow/slices.tcl`` places every datapath register between the west and east ports in a bit slice of its
bank, in pin order, and records each register's band in ``2_place_slices.tsv`` beside the placed DEF. The
banks are the input queue, the projection's half-spinor, scale and header, the prefetched link words, the
operands, products, sums and packet registers, and the rebuilt spinor, 9,653 registers in 235 banks (the
plan's section Slices). The
block's layout is final, so the top level does not run it on ``hxe``. It is handed over so that a top level
that rebuilds the block, or places a neighbour's registers against the same pin order, can run the same
slicing: source it after a first global placement and call ``place_slices`` with the bank patterns of
``SLICE_BANKS`` and the free rows of ``SLICE_SOUTH_ROWS`` and ``SLICE_NORTH_ROWS`` (``flow/settings.tcl``), then
``refine_slices`` after each incremental placement, as ``flow/2_place.tcl`` does. The slice registers are
placed FIRM, so later legalisation moves the logic around them; ``make check-layout`` shows that every one
stays inside its band in the final layout.

Neighbours
----------

Stencil engine (west, abutted)
   It is reset with the core. At a core reset it discards a partial spinor and any outstanding demand, and
   after the reset it starts with beat 0 of a new spinor. It keeps the sweep rules: sweep k+1 is sent only
   after all of sweep k, and demanded only after all demands of sweep k.

Link layer (east)
   It is reset with the core, and the far ends of all eight links with it. After the reset it holds zero
   receive credits and counts one credit for each cycle in which an ``rx_credit`` bit is high, from the first
   cycle after ``core_rst_n`` rises; each deframer gives two credits when its own reset has ended. It sends a
   receive word only while it holds a credit of that link. On the transmit side it takes every packet that the
   block starts (a transmit link has no ready), holds up to the link's CREDIT_LIMIT packets, and raises
   ``tx_credit`` for one cycle as each packet leaves that buffer; it must not pass the far end's receive
   credits on as ``tx_credit``, since their first two after a reset would arrive with nothing outstanding. We
   assume a link-layer delay of at most 4 cycles each way, which lets R = 2 packets of receive buffering cover
   the credit loop at full link rate; a longer delay lowers the rate of a single link in bursts only. The
   CREDIT_LIMIT fields must not exceed the packets that the link layer can hold for a link.

Load source (north)
   It is idle during a core reset, and after the reset and after each load restart it sends the 256 link
   words in address order, five beats each. At a restart it keeps ``ld_valid`` low from the start of the
   setup cycle of the LOAD_CTRL write until the write ends (``apb_pready`` high in its access cycle), and it
   may offer beat 0 of address 0 from the first ``apb_clk`` cycle after that. The core clears its load
   counters at a point inside the write that depends on the crossing, so a beat taken while the write is
   open may continue the old word, be discarded or become beat 0 of address 0. The bench's loads run tests
   this rule at 1.125 GHz: restarts at 15 phases of ``apb_clk``, a whole load from the first ``core_clk``
   cycle after the write, and every outcome of a beat in flight (``runs/load_restart.rst``).

Software
   It writes CTRL, FACE_EN and CREDIT_LIMIT and then sets cfg_valid, after power-up and after every APB
   reset. It changes the sweep parity only between sweeps, lets the next sweep start once STATUS shows the
   new parity waiting or applied, and gives successive sweeps opposite parities.

Clocks and resets
-----------------

``core_clk`` is the link PHYs' word clock at 1.125 GHz and ``apb_clk`` is 200 MHz, asynchronous to it.
Both enter on the north edge and drive the block's own clock trees, which start at the clock pins. The
port timing budgets count from the mean clock arrival at the port registers, so the top level must time the
ports with the Liberty views, which include the trees' insertion delay, and balance its own tree to the
block's clock pins accordingly.

Each reset is asynchronous at its port and held for at least four cycles of its clock. ``core_rst_n`` feeds
only the two-flop reset synchroniser ``u_core_reset_sync`` and ``apb_rst_n`` only ``u_apb_reset_sync``; every
register of a domain then sees a synchronous reset. Each domain learns that the other is in reset through a
two-flop synchroniser, and the configuration copy, the load restart and the read of core registers cross
between the domains by toggle handshakes, each toggle through a two-flop synchroniser, with the data held
steady until the acknowledge returns. No other signal crosses. The load restart clears the load counters
before its LOAD_CTRL write ends only while ``core_clk`` runs at about 1 GHz or faster, as the interface
specification derives under Load restart. A top level that runs ``core_clk`` slower (during bring-up, for
example) must hold the load source off for longer, by the rule given there.

The block's constraints bound each reset port in both modes, with the clock latency ignored and no hold
check. The Liberty models cannot state such a bound and time the reset ports as synchronous inputs of their
clocks instead, so a top level that reads the models must keep the bound itself, one line a port:

.. list-table::
   :header-rows: 1

   * - Port
     - Bound
     - Inside the block at SS (run handoff-4, release 1.0's layout)
   * - ``core_rst_n``
     - at most 888.889 ps from the port to the D pin of ``u_core_reset_sync.meta``, setup included
     - 66.5 ps and 44.0 ps of setup
   * - ``apb_rst_n``
     - at most 888.889 ps from the port to the D pin of ``u_apb_reset_sync.meta``, setup included
     - 40.8 ps and 36.8 ps of setup

Hold at the ports
-----------------

Every input and output budget allows a minimum delay of 0 from the mean clock arrival, so an input may change
as early as that arrival. The block meets hold at every port at both corners with the specification's 10 ps of
uncertainty and a further margin: its repair aims at 9 ps, before extraction and again on the extracted
layout, so that at least 5 ps are left at sign-off for the top level's flat timing, which reads hold inside a
block a few ps worse than the block alone. On release 1.2's layout sign-off's timer read input paths up to
1.4 ps worse at FF than the router's session of the ECO stage (run porthold-1; 3.3 ps on the layout of run
base0), which the other 4 ps cover. The worst hold slack at sign-off is +9.1 ps, at FF (run signoff-18). The
top level should keep the same 10 ps of uncertainty at the block's ports and at least 5 ps of hold margin of
its own, and must not count on the block's margin for skew between its tree and the block's clock pins.

Test
----

Scan has 16 chains on ``core_clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``apb_clk``
(``scan_in[16]`` to ``scan_out[16]``). Shift runs at 100 MHz with ``scan_en`` high, which also opens every
clock gate. The chains are stitched after the clock tree is built, in the order of each clock's tree, so a
chain holds the flops of a few neighbouring subtrees and its ports sit on the north edge above its two ends.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Inversions
   * - 0 to 15, ``core_clk``
     - 775 (12,400 in all, 34 spare flops among them)
     - per chain, from the scan-shift check
   * - 16, ``apb_clk``
     - 102 (4 spare flops)
     - 102

The ASAP7 scan flop has only an inverted output, so each flop of a chain inverts the data that it passes on,
and repair can add inverter pairs or single inverters between flops. The tester must take each chain's count
of inversions from the final netlist: the scan-shift check in ``make signoff`` (``make check-scan``) traces
every chain, prints its flops and inversions, and shifts a pattern through it. The figures above are those
of release 1.3's layout and the ECO's (run slices-8).

Both modes hold ``scan_en`` constant, so neither times its change between shift and capture.
``make scan-enable-arrival`` times it at SS on the final layout with the extracted parasitics, in the shift
mode with ``scan_en`` set free and driven as the constraints give, and finds the scan-enable pins by tracing
the net from the port. On the layout of release 1.2 (run handoff-6) a change at the shift clock's edge reached
all 12,791 pins (12,516 flops, the spare flops among them, and 275 clock gates) within 785.9 ps. Every pin
then met setup at the next edge with at least 9.35 ns to spare, so the tester must allow one shift cycle of
10 ns after changing ``scan_en``. The same change reached the earliest pin 189.8 ps after the edge and missed
that flop's hold check at the same edge by 143.8 ps, so ``scan_en`` must not change at a shift edge. Changing
it at the falling edge of the shift clocks leaves more than 4 ns either way. FF was not measured. Above its
first level the enable tree has eight buffers a buffer, which took the latest arrival from 976.7 ps (release
1.1) to 785.9 ps. The release 1.8 layout has 12,777 such pins (12,502 flops and 275 clock gates, run
slices-8), and the arrivals above are release 1.2's.

Spare cells
-----------

The layout carries 19 clusters of spare cells for fixes in the metal layers alone, placed as the plan
describes (Spare cells). Their instances are named ``spare_NN_KIND_I`` and each cluster's tie-low cell
``spare_NN_tie`` drives the net ``spare_NN_low``. The placement's record (``build/flow/2_place_spares.tsv``)
lists every spare with its cluster, cell and place, and the floorplan check takes the spares, their clusters
and their tie nets from it, never from the names. A fix must keep the following:

- A logic spare's input is moved from ``spare_NN_low`` to the fix's net; every input that the fix does not
  use stays on ``spare_NN_low``, so the tie cell stays where it is. An output that the fix does not use stays
  open. Nothing else is connected to ``spare_NN_low``: the check fails a tie net with a second driver or with
  a load that is not an input of its own cluster's spares.
- A spare flop keeps its clock, ``scan_en`` and scan connections (SI from the flop before it, QN to the one
  after it), so the chains keep their order and length, and only its D moves from ``spare_NN_low`` to the
  fix's logic. The tester's patterns then change only in the values that the flop captures. The check traces
  each spare flop's scan enable to the ``scan_en`` port through buffers and an even number of inverters.
- A flop is taken from a cluster of the clock that the fix's logic uses. A fix that crosses between the
  clocks needs a synchroniser, which the spares do not give.
- No spare is moved, resized or renamed: the fix is made in the metal layers alone, and the check compares
  every spare in the record with the layout, so a spare that is missing under its recorded name fails.

A fix lists the spares that it takes in a record of its own, one row a spare, with the spare's cell, cluster
and every signal pin as the fix connects it. The ECO's edit stage writes it as ``build/eco/flow/eco1_spares.tsv``,
and the floorplan check reads it with ``--eco-spares``. A listed spare must be in the placement's record with
the same cell, cluster and place, and its pins must be connected exactly as listed. A listed flop keeps the
rules above for its clock, scan enable and chain. Its cluster's tie net may still reach an input that the
record puts on it, such as an inverter of the tie-low that gives a logic one, but nothing outside the cluster.
Every spare that is not listed keeps its unused state. The check fails a spare that the layout shows taken but
the record leaves out, and a listed spare that the layout leaves unused. Given the record, the spare table that
the check writes gains the cells that the fix took from each cluster and the number left unused.

.. include:: spare_clusters.rst

Load complete and the ECO level
-------------------------------

Release 1.4 adds the load-complete flag, STATUS[3], to release 1.3 as a change in the metal layers alone, and
its hand-off views are the ECO layout's. The flag is 1 once the load since the last load restart or core
reset has written the link word of address 255, and it stays 1 if the stream goes on. Software that reloads
the gauge links must therefore start every configuration load with a LOAD_CTRL restart or a core reset, and
can poll STATUS[3] instead of counting beats. An APB reset alone leaves the flag as it is. Release 1.3's
layout reads the bit as zero, so software can tell the two apart by a whole load. The interface
specification gives the rules (Load complete).

The ECO took six spare cells from two clusters and changed 14 nets. Every pin, the abstract, the pin orders,
the placement, the clock tree and M8 and M9 are release 1.3's.

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
   * - ``spare_11_flop_0``
     - the flag's register (QN is the inverted flag), on ``core_clk`` and on its scan chain as before
   * - ``spare_11_nor_0``
     - load address equal to 255, from the address incrementer's carry and address bit 7
   * - ``spare_11_nand_0``
     - not (link store load write and address 255)
   * - ``spare_11_aoi_0``
     - the flag's next state: cleared by a restart or core reset, else set or held
   * - ``spare_12_inv_0``
     - the inverse of release 1.3's next state of ``read_data[3]``
   * - ``spare_12_oai_0``
     - the next state of ``read_data[3]`` with the flag in the STATUS read

Cluster 11 keeps twelve of its 16 cells and cluster 12 fourteen, and every other cluster is unused. The table
below is the spare table of the ECO level, written by the floorplan check from the ECO's record.

.. include:: spare_clusters_eco1.rst

Speed grade
-----------

Release 1.5 adds the speed grade ``hxe-1g25`` for the node ASIC's faster bin. It is release 1.4's function,
STATUS[3] included, with ``core_clk`` at 1.25 GHz (800 ps), laid out afresh in release 1.3's die and on
release 1.3's pins, so it takes the same place in the top level's floorplan. Its first layout was signed off
in run grade-signoff-1 (``runs/grade_signoff.rst``), and release 1.8 lays it out again (run slices-4). The
notes above hold for the grade except where this section says otherwise.

``make handoff`` writes the grade's views into ``build/1g25/handoff/`` from the grade's final layout
(``build/1g25/flow/6_final.*``), by the rules of Hand-off views and from the grade's own constraints:
``hxe.gds``, ``hxe.lef``, ``hxe_ss.lib``, ``hxe_ff.lib``, ``hxe.v``, ``hxe_ss.spef``, ``hxe_ff.spef``,
``hxe_func.sdc`` and ``hxe_shift.sdc``. The LEF has release 1.3's size, header and pins, and its obstructions
are those of the grade's own cells and wires. Both pin orders are release 1.3's, so
``flow/pins_west.txt`` and ``flow/pins_east.txt`` serve both grades. The hand-off check reads the grade's views
back in the same way as release 1.4's: the abstract, the GDS and the Liberty models against the final layout,
the pin orders and the block's own timing, and the hand-off constraints against the project's own. The
grade's abstract comparison with release 1.3's holds the header and pins only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Speed grade
   * - ``core_clk`` period
     - 888.889 ps
     - 800 ps
   * - port budgets
     - 320 ps west, 400 ps east, 480 ps on the load stream, 2.5 ns on APB
     - the same
   * - bound on the crossings and on each reset port
     - 888.889 ps
     - 800 ps
   * - sign-off's bound on the port registers from the mean arrival at SS
     - 44.4 ps
     - 40 ps
   * - clock tree
     - 434 buffers, all BUFx12f
     - 440 buffers, all BUFx12f
   * - spare clusters, and the bound from a control tile to a spare flop of its clock
     - 19, 35 um
     - 15, 45 um
   * - scan chains
     - 17
     - 17

Release 1.4's tree and spares are those of run slices-8, the grade's those of run slices-4. At sign-off
release 1.4's ``core_clk`` arrives at 242.7 ps on average at SS, its port registers lie within 13.8 ps of that
mean, the worst hold is +9.1 ps at FF, the power at TT on the workload is 29.22 mW (16.57 mW in the macros),
and the static drop is 0.82% on VDD and 1.01% on VSS (run signoff-18).

Both trees keep every buffer at the tree builder's size, BUFx12f, but each is built for its own placement and
period, so the insertion delays differ. The port budgets still count from the mean arrival at the port
registers, so a top level that balances its clock to the block's clock pins must take the insertion delay from
the grade's Liberty views, not from release 1.4's.

The crossings and the route from each reset port to its synchroniser are bounded to one core period. A top
level that reads the grade's models must therefore keep each reset port within 800 ps of the D pin of its
synchroniser, setup included, in place of the 888.889 ps given under Clocks and resets. The load source keeps
its rule, the interface specification derives the load restart's bound at 1.25 GHz, and the bench's loads run
passed at the grade's clock in grade-signoff-1.

Hold at the ports is met as before, with a minimum delay of 0 from the mean arrival, the specification's
10 ps of uncertainty and repair to 9 ps, so that at least 5 ps are left for the top level's flat timing. The
top level keeps the same margins of its own.

The grade's grid and supply feed points are release 1.3's (``signoff/hxe.power.toml``). Its power rises with
the clock. The macros' part is the specification's SRAM figures scaled by 1.25 / 1.125, and it is an estimate
as before (see Estimates).

Scan keeps its 17 chains and ports: 16 chains on ``core_clk`` of 774 or 775 flops (12,393 in all, 26 spare
flops among them) and one on ``apb_clk`` of 102 flops (4 spare flops, run slices-4). The chains are the
grade's own, so the tester takes each chain's inversions from the grade's final netlist
(``make grade-check-scan``).

The grade carries its own spare clusters, placed by release 1.2's rules and listed in the table below. Its
slice bands fill the reorder channel and the rows beside the staging macros, where the nearest free two-row
site of some control tiles lies more than 35 um away, so the floorplan check holds every control tile to a
spare flop of its clock within 45 um instead of 35 um. The worst is 39.6 um (slices-4). STATUS[3] is
part of the grade's synthesised logic and reads as at the ECO level, so every spare is unused. A fix keeps the
rules of Spare cells, with ``build/1g25/flow/2_place_spares.tsv`` as the placement's record.

.. include:: spare_clusters_1g25.rst

Square derivative
-----------------

Release 1.6 adds the square derivative ``hxe-square`` for the node ASIC's second floorplan, which gives the
block a square slot with the stencil engine still abutted on the west and the link layer on the east. It is
release 1.4's function, STATUS[3] included, at 1.125 GHz, laid out afresh in a die of 176.04 um a side. The
notes above hold for the derivative except where this section says otherwise.

``make square-handoff`` writes the derivative's views into ``build/square/handoff/`` from its final layout
(``build/square/flow/6_final.*``), by the rules of Hand-off views and from the base level's constraints: GDS,
LEF, Liberty models at SS and FF, the netlist, SPEF and the SDC of both modes. The LEF has the new size. Its
pins are release 1.3's ports on the same edges and in the same order, but at new places, so the top level
takes the places from the derivative's LEF. The port names and both pin order files (``flow/pins_west.txt``,
``flow/pins_east.txt``) are unchanged. The north edge keeps release 1.3's order, scan ports included, with each place scaled to the shorter
edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Square derivative
   * - die
     - 245.592 x 126.900 um
     - 176.04 x 176.04 um
   * - core
     - 236.952 x 118.26 um
     - 167.4 x 167.4 um
   * - west edge, core length and pin pitch
     - 118 um, 0.25 um
     - 167 um, 0.36 um
   * - north edge
     - 246 um
     - 176 um, in release 1.3's order
   * - clock tree (slices-8, slices-4)
     - balanced, 434 buffers, all BUFx12f
     - balanced, 402 buffers, all BUFx12f
   * - feed points of the drop check
     - ``signoff/hxe.power.toml``
     - ``signoff/hxe_square.power.toml``, 5 x 5 bumps
   * - spare clusters
     - a 6 x 3 grid and the control tiles
     - a 4 x 4 grid and the control tiles
   * - hand-off views
     - ``build/handoff/``
     - ``build/square/handoff/``

The port budgets, the clocks, the constraints of both modes and the bound on each reset port (888.889 ps) are
release 1.4's. The derivative's tree is built for its own floorplan, so its insertion delay differs, and a
top level that balances its clock to the block's clock pins must take it from the derivative's Liberty views.
Hold at the ports keeps the 5 ps for the top level as above; the derivative's ECO stage repairs it to 13 ps,
and on its first layout sign-off read +12.1 ps at FF (square-signoff-4).

The static drop check feeds the derivative's grid from 5 x 5 bumps of the same assumed array (40 um apart in a
VDD and VSS chessboard, 16 um pads, centred on the die), 13 on VDD and 12 on VSS. Five bumps fit across the
die with only 0.02 um to spare at each side, so a top level whose bumps are offset from the block's centre,
spaced otherwise or smaller must measure the block's drop again with its own feed points.

Scan keeps its 17 chains and ports, with the scan ports at the same places in the north edge's order. The
chains are the derivative's own, so the tester takes each chain's inversions from its final netlist
(``make square-check-scan``). The derivative carries its own spare clusters, placed by release 1.2's rules.
STATUS[3] is part of its synthesised logic, so every spare is unused, and a fix keeps the rules of Spare cells
with ``build/square/flow/2_place_spares.tsv`` as the placement's record. The derivative's clusters, from its
final layout (``make square-spare-table``):

.. include:: spare_clusters_square.rst

Power-recovered level
---------------------

Release 1.7 adds the level ``hxe-lp`` for the next spin of the node ASIC's 2:1 floorplan. It is release 1.4's
function, STATUS[3] included, at 1.125 GHz in release 1.3's die and on release 1.3's pins in the same order,
with clock gates added inside the block so that it draws less power. Nothing changes at the ports in any
cycle (interface specification, Power-recovered level). The notes above hold for the level except where this
section says otherwise.

The level's hand-off views are its own, written from its own layout. The LEF has release 1.3's size, header
and pins, so the level drops into release 1.3's place, and the port names and both pin orders are
unchanged. The timing views are Liberty models at SS and FF, and the port budgets, the clocks, the
constraints of both modes and the bound on each reset port (888.889 ps) are release 1.4's.

The level has 257 clock gates against release 1.4's 275, with more registers behind them: the reorder buffer's
valid bits, the framer's counts and word registers, and the banks on which synthesis infers gates. Its tree
also keeps the sizing pass, which gives each buffer the smallest size that meets the slew aim (496 buffers,
run slices-4), where release 1.4's keeps the builder's BUFx12f. The load of the clock pins and the insertion
delay to the registers therefore differ from release 1.4's. A top level that balances its clock to the block's
clock pins takes both from the level's own Liberty models (see the hand-off record).

Scan keeps its 17 chains and ports. ``scan_en`` drives the test enable of every clock gate, those that
synthesis infers included, so every chain shifts with ``scan_en`` high, as before. The chains are the level's
own, so the tester takes each chain's inversions from the level's final netlist. The scan-enable net reaches
another set of pins than release 1.2's (12,757 in release 1.8, 12,500 flops and 257 clock gates, run
slices-4), so its arrival under Test is release 1.2's figure. On the level's release 1.7 layout the latest
arrival was 1,010.4 ps at SS, still within one shift cycle of 10 ns (run handoff-11), so the tester keeps one
shift cycle after ``scan_en`` changes.

The level's power goal is 27.3 mW at TT on the workload, and ``runs/lp_power.rst`` gives the power of its
release 1.7 layout against it. Every power figure is an estimate for the reasons under Estimates. The grid and
the feed points of the drop check are release 1.3's (``signoff/hxe.power.toml``).

The level carries its own spare clusters, placed by release 1.2's rules. STATUS[3] is part of its
synthesised logic, so every spare is unused, and a fix keeps the rules of Spare cells with
``build/lp/flow/2_place_spares.tsv`` as the placement's record.

Power
-----

The block's supplies are VDD and VSS. They reach the top level on the M9 straps, which run the full height of
the core, and on the M8 and M9 ring in the die margin. The static drop check assumes bumps 40 um apart in a
VDD and VSS chessboard with 16 um pads, centred on the die, each feeding the M9 straps of its rail under its
pad; the feed points are listed in ``signoff/hxe.power.toml``. On that array the worst rail drops 1.01% of the
supply, 7.06 mV on VSS, and VDD 0.82% (run signoff-18), against the specification's 3% per rail. The block
therefore takes about a third of the 3% and leaves the rest to the top level's grid and bumps, whose drop on
the way to these points adds to the block's. A top level with a coarser bump pitch, smaller pads or bumps that
miss the M9 straps must measure the block's drop again with its own feed points.

Estimates
---------

The SRAM macros have typical timing views only, so the constraints derate them by 10% early and late at both
corners, and sign-off reads copies of the views without their own power and draws the specification's figure
for each macro
(4 mW for the 256x256, 2.5 mW per 256x128, 1.5 mW per 64x64, 1 mW for the 256x32, 0.5 mW for the 64x28).
The following figures are estimates for that reason:

- every setup and hold slack of a path that starts or ends at a macro pin, and the Liberty arcs of ports
  whose paths reach a macro;
- the block's power, of which the macros are more than half;
- the static drop near the macros, which follows their assumed current.

The macros are black boxes in the GDS and in the DRC and LVS checks, which take them as their LEF pins.
