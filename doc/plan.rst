Tarragona-HXE implementation plan
=================================

Tarragona-HXE (``hxe``) is the halo exchange engine of the lattice-QCD node ASIC. It takes full spinors from
the stencil engine on its west edge, projects each to a half-spinor for its face, pre-multiplies those of
the four backward faces by the site's gauge link, and sends them as 256-bit packets on eight 16-bit torus
links on its east edge. In the other direction it deframes the eight receive links, holds the packets in a
reorder buffer and returns rebuilt full spinors to the stencil engine on demand. It is one flat block in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with nine SRAM macros and a planned 52,000 placed cells. Release 1.5
adds a speed grade at 1.25 GHz in the same die (see Speed grade), release 1.6 a square derivative for
another slot in the node ASIC (see Square derivative), and release 1.7 a level with less power in the logic
(see Power-recovered level).

What the block shows at its ports and registers is in the interface specification; this plan covers how it
is built, and derives its sizes and margins. The review of the plan is kept in the design review.

Data flow
---------

.. code-block:: text

   sp_in ─► tx_in ─► project ─► premul (K cmul) ─► tx_frame ─► staging (4 x 64x64) ─► tx_data[8]
               │                    ▲
               └─► link_fetch ──────┘ ◄── link store (256x256 + 256x32) ◄── link_load ◄── ld_*
   rx_data[8] ─► rx_deframe ─► reorder (tag 64x28, data 2 x 256x128) ─► rx_rebuild ─► sp_out
                                   ▲
                           dem_* ──┘
   apb_* ─► apb_regs ─► configuration to every unit; counters back

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``hxe_tx_in``
     - two-beat capture, input queue of two spinors, header decode, drop and count of a disabled face, fetch
       request at beat 0
   * - ``hxe_project``
     - (1 +- gamma_mu) projection, halving with round-half-even, scale doubling
   * - ``hxe_link_fetch``
     - link buffer of three words, link store arbiter (fetch over load)
   * - ``hxe_link_load``
     - load beat assembly and address counter, restart
   * - ``hxe_premul``, ``hxe_cmul``
     - K complex multipliers, exact products and sums, one rounding; forward faces bypass
   * - ``hxe_tx_frame``
     - packet rows into staging, slot reservation, eight serializers, outstanding-packet credit counts
   * - ``hxe_rx_deframe``
     - eight deframers of two packets each, face check, round-robin arrivals, receive credits
   * - ``hxe_reorder``
     - tag store and flops, data store, lookup and allocate pipeline, miss wait, demand queue
   * - ``hxe_rx_rebuild``
     - full spinor from half-spinor, two output beats
   * - ``hxe_apb_regs``
     - APB registers, configuration copy, counters, core-register reads
   * - ``hxe_sram_*``, ``hxe_clock_gate``, ``hxe_sync``, ``hxe_reset_sync``
     - wrappers of the macros, the ICG cell, two-flop synchronisers and reset synchronisers

``NUM_CMUL`` (K) sets the number of complex multipliers. The RTL builds K = 3, one row of U for one spin a
cycle, and K = 6, both spins a cycle. K = 4 or 5 would split a row of U across cycles and gain nothing. The
design is built at K = 6, which comes nearest the planned cell count: 51,363 placed cells against 42,172 at
K = 3 (runs ``place k6`` and ``place r9``).

Planned size
~~~~~~~~~~~~

The specification estimates about 52,000 placed cells. The first placements at K = 6 came to 51,363, but
those counts had no clock trees and no hold repair. Release 1.0 ended at 56,585 cells, and release 1.1
took out what the layout added without a cause (``runs/cell_classes.rst``, ``runs/cell_recovery.rst``).
What is left is the design's own: the synthesized netlist and the cells that its ports, clocks, scan and
timing need. We therefore correct the planned size to the measured 53,540 placed cells (run ``tie``), 3.0%
above the estimate, and the floorplan check compares the final layout with it, at most 2% above. Release 1.1
itself, whose event counts were then split into registers of their own, measured 53,442 (run signoff-9).
Release 1.2 adds spare cells for metal-only fixes (see Spare cells). They are counted as a class of their
own and left out of the comparison with the estimate and with this size.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Cause
   * - synthesis, logic and registers
     - 48,267
     - the RTL at K = 6 with registers kept by name, of which 12,464 registers and 275 clock gates
   * - port buffers
     - 936
     - one on each port, so that each pin sees one known load or drive
   * - repair buffers and rebuilt logic
     - 2,586
     - fan-out above 32 (the core reset, the input queue's read entry and other controls), wires over
       60 um between the multipliers and staging, and setup repair of the multiplier array
   * - hold cells
     - 1,022
     - input ports at a minimum delay of 0, macro write data, transfers between gated branches
   * - clock trees
     - 431
     - two clocks and the macros' own clock buffers
   * - scan-enable tree
     - 204
     - 12,739 enable pins (flops and clock gates), 64 a buffer
   * - tie cells
     - 94
     - constant pins, one tie cell a macro and value at the macros
   * - spare cells
     - 304
     - 19 clusters for metal-only fixes (release 1.8); not part of the 53,540

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 888.889 ps (1.125 GHz), 800 ps (1.25 GHz) in the speed grade
     - the link PHYs' 16-bit word clock
     - everything but the APB registers
   * - ``apb_clk``
     - 5 ns (200 MHz)
     - the chip's peripheral clock, asynchronous
     - APB registers and their side of the handshakes

Two modes are signed off: ``func``, and ``shift`` (scan shift, both clocks at 100 MHz, ``scan_en`` = 1).
Every crossing between the clocks is a two-flop synchroniser on a toggle or level, and the data that it
qualifies is held steady from the toggle until the acknowledge. The constraints bound each crossing path
with a maximum delay of one ``core_clk`` period and take hold off it.

Pipeline and budgets
--------------------

Transmit
~~~~~~~~

Cycle 0 is the handshake of the last west beat. The link fetch starts one cycle before, on the header in
beat 0, so the link word waits in the link buffer when the half-spinor reaches the multipliers. The limit
is 17 cycles to the first word on an idle link, and the stages are placed so that each fits one period at
SS with room for the wires across the die.

Throughput
~~~~~~~~~~

A half-spinor needs 18 complex products (3 rows x 3 colours x 2 spins). With K multipliers the
pre-multiplier takes one half-spinor every 18/K cycles: 6 at K = 3, 3 at K = 6. The four backward links
together drain one packet every 16/4 = 4 cycles, so at K = 3 the multipliers bind. At K = 6 the links bind,
and 3 cycles is reached only in bursts that staging (eight packets a link) absorbs. A packet is four rows of a
staging memory with one write port, so at K = 6 the rows leave the pre-multiplier on two lanes, and two
successive packets for different staging memories overlap their writes; two for the same memory are 4 cycles
apart. The input port takes a spinor every two cycles and never binds.

Receive
~~~~~~~

Cycle 0 is the demand handshake. The demand is registered in cycle 1, reads the tag macro, compares the
four ways against the tag and the valid flops in the next cycle (one cycle, fixed), reads the data macros,
and is rebuilt and returned. The limit is 8 cycles to the first beat.

Credit loop
~~~~~~~~~~~

A receive link runs at full rate when its buffering covers the credit loop: R x 16 cycles must be at least
the time from the last word of a packet to the next word that its credit allows, which is about 23 cycles
inside the block plus twice the link layer's delay d. With R = 2 this holds for d up to 4 cycles. At K = 3
a backward link carries on average one packet in 24 cycles, so a longer link layer delay costs throughput
only in bursts. The integration notes state d and the credit limits as assumptions.

Reorder capacity
~~~~~~~~~~~~~~~~

The reorder buffer holds 256 packets: 8 faces x 8 sets x 4 ways. One checkerboard sweep sends 32 sites a
face, and the face-site index spreads them four to a set, because the set index ``fs[2:0]`` leaves the low
bit of one further coordinate in the tag, which splits the eight sites of a set by parity. So one sweep
fills the buffer exactly, and the next sweep's packets wait in the deframers, holding back credits, until
demands free their ways.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - link store, entries 0 to 7
     - fakeram7_256x256
     - 1
     - 33.25 x 84.0
     - 2,793
   * - link store, entry 8
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - 351
   * - reorder data
     - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - 2,809
   * - reorder tags
     - fakeram7_64x28
     - 1
     - 14.63 x 6.0
     - 88
   * - outbound staging
     - fakeregfile_64x64
     - 4
     - 8.36 x 28.0
     - 936
   * - total
     -
     - 9
     -
     - 6,977

The kit's views of these macros are abstracts with typical timing only (clock to read data 218 ps, setup
50 ps), so they are timed with a 10% derate and every figure that depends on them is an estimate. The
project's own simulation models stand in ``macros/``, because the kit ships an empty stub for the 64x28 and
a model with the wrong ports for the register file. In these models a write replaces the whole row and the
read data of that edge is the old row; with the chip enable (or read enable) low the read data keeps its last
value; the register file's write mask is per bit and active high.

The reorder buffer follows *The architecture of the 32-bit digital signal processor cache*, sections 3 to
6: tags and data are stored apart, the set-associative compare comes before the data read, and one
single-port memory is shared among requesters by fixed priority. The link store is shared the same way
between the fetch and the load stream.

Floorplan
---------

Outline
~~~~~~~

The outline is 2:1 with the long side east-west, sized for 52% utilisation from the cell area of the first
synthesis: core area = (cell area + 6,977 um2) / 0.52, width = sqrt(2 x core area), height = width / 2. The
floorplan stage computes it from the netlist and prints it; the figures of each run are in ``runs/``. The
square derivative has an outline of its own (see Square derivative).

Placement of the macros follows the data flow:

- West edge: ``sp_in_*`` on the northern half, ``sp_out_*`` and ``dem_*`` on the southern half, in bit
  order. North-west: the input queue and projection. South-west: the rebuild, the output registers and the
  demand side of the lookup.
- The reorder data macros stand against the south edge, west of the centre, pins facing west, with the tag
  macro above them beside their address pins.
- The 256x256 link store stands against the north edge, east of the centre, pins facing west, with the
  multiplier array in the bay west of it and the 256x32 beside the array, pins facing it.
- The staging register files stand north-east in two pairs facing a channel that holds the serializers;
  the transmit links leave on the northern half of the east edge.
- The deframers sit south-east, with the receive links on the southern half of the east edge; received
  packets travel west in the band south of the link store.
- Macros are placed R0 or MY only, and flush with the core edge where they meet it, since rows shorter than
  14 um beside a macro get no taps.

The reorder unit's tag-field flops and the packet register in front of the data macros sit east of the
reorder macros, beside the deframers that feed them. That is the receive data flow, not a fault of the
placer: a packet crosses the die from the receive links on the east edge to the spinor outputs on the
west, and only where the macros stand decides which part of that crossing is long. The lookup itself
(demand register, tag macro, compare, data macro address) stays compact, since the tag macro stands beside
the data macros' address pins, and has 172 ps of slack (release 1.1). A region that drew the tag-field flops
under the link store overflowed the band south of it, through which the received packets travel west, and
the write data's hold cells come from the macros' 50 ps hold time, not from the distance (run tagregion).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Signal pins
   * - west
     - spinor in (226), spinor out (226), demand (13)
     - 465
   * - east
     - transmit (144), receive (144)
     - 288
   * - north
     - load (66), APB (81), clocks, resets and scan (39)
     - 186

The west edge carries 465 pins. On the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) an edge of
about 130 um has over 4,000 tracks, so the pins take about one track in nine and the edge is not the
limit; the crowding is in the logic behind it, which is why the input and output registers of the west
ports sit against the edge. West and east pin orders are hand-off files, in bit order.

Release 1.3 placed each scan port over its chain's end. Its die and every pin, the scan ports included, are
kept in the committed frame ``grade/hxe_1g25_frame.tcl``, which ``FRAME`` in ``flow/settings.tcl`` gives to
every level in release 1.3's place, this one included, so that a new layout keeps the pins that the top level
routes to. The floorplan stage takes the die, the core and the place and layer of every pin from it.

Slices
~~~~~~

Every datapath register between the west and east ports is placed by the slice script in a bit slice of
its bank, in the order of the pins that it serves, before the rest of the logic is placed around it. The
banks, 9,653 registers in 235 banks at K = 6:

.. list-table::
   :header-rows: 1

   * - Unit
     - Banks
     - Registers
   * - ``u_tx_in``
     - the input queue's two entries, ``beat0`` and ``beat1`` of each
     - 856
   * - ``u_project``
     - the halved sums ``hs_data``, the scale ``hs_scale`` and the header ``hs_face``, ``hs_site`` and
       ``hs_parity``
     - 236
   * - ``u_link_fetch``
     - the three prefetched link words ``link_word``
     - 864
   * - ``u_premul``, ``u_tx_frame``, ``u_rx_deframe``, ``u_reorder``
     - operands ``opnd_*``, products ``prod_*``, sums ``sum_*`` and packet registers ``pkt_*``
     - 7,249
   * - ``u_rx_rebuild``
     - the rebuilt spinor's beats, ``sp_out_data`` and ``beat_upper``
     - 448

``SLICE_BANKS`` in the flow's settings selects them by bank name, and the floorplan check reads the same
list, so a bank that the placement leaves out has no band and fails the check, as does a band for a register
that no bank selects. A register without bit indices (``hs_parity``) is a bank of one bit. The prefixes also
take ten control registers of the pre-multiplier, the row selects ``opnd_row``, ``prod_row`` and ``sum_row``
and the two ``pkt_tail_link`` banks, which keep the bands that they have had since release 1.0; the one-bit
stage valids ``opnd_valid``, ``prod_valid`` and ``sum_valid`` are left out. The reorder buffer's tags and
valid flags, the demand queue, the counters and the load stream's beat registers hold control state or data
from the north edge, and have no band. Every slice register keeps its band through final placement, which the
floorplan check confirms.

The bands leave the 16 rows at the core's north edge free (``SLICE_NORTH_ROWS``). The APB and load control
tiles lie against that edge under the input queue's bands, and with the bands up to the edge their nearest
spare flop lay 50 to 66 um away (runs slices-5 and slices-6). A pool whose bands would reach into those rows
has its heights pressed below them in proportion, so that its bands keep their order and spacing.

Spare cells
~~~~~~~~~~~

The base layout carries spare cells, so that a later fix can be made in the metal layers alone. They come in
clusters of 16 cells, all LVT, so that a fix's cells are fast without being sized:

- two scan flops (SDFHx1), for a fix that needs state;
- two each of NAND2, NOR2, AOI21 and OAI21, from which any small function of a few inputs can be built;
- two XOR2, for a compare or a parity;
- two inverters and a buffer, for polarity and drive;
- one tie-low cell, which holds every logic input of the cluster. Outputs stay open.

The clusters are placed after the slice registers have their bands and before the scan chains are
stitched. A coarse grid of 6 x 3 points over the core gives each region a cluster. Control logic takes more
of them, because that is where fixes are most often needed: the core is cut into 20 um tiles, and a tile with
16 or more control registers of one clock in the APB registers, the link fetch and load, the reorder unit or
the framing is a control tile, which takes a cluster at its registers' centre unless a spare flop of that
clock lies within 12 um. The slice registers of these units are datapath, not control, and do not count.
Each cluster goes on the nearest pair of free rows within 40 um, outside the slice bands, the macros and their
pin keep-outs, and a cluster within 8 um of another of its clock is dropped.

A spare flop is an ordinary scan flop of the clock that its region uses: its clock pin is on the port's
clock net, so the tree builder gives it a leaf, and the scan stitching puts it on a chain, so a flop taken
by a fix is already clocked and tested. Its data input is tied low and its scan enable is ``scan_en``. The
flops near the APB registers take ``apb_clk``, all others ``core_clk``. Every spare is held by its placement
status, so that no stage moves it. Logic spares and tie cells are also kept from sizing and removal, but the
flops are not, since the tree builder will not connect a clock to a flop that may not be touched.

The budget is about 1% of the placed cells and at most 1% of the cell area. The slice bands, which hold every
datapath register between the ports, cover about four fifths of the core and leave few free pairs of rows, so
release 1.8 has 19 clusters, 304 cells and 39.3 um2, 0.56% of the placed cells and 0.43% of the cell area
(run slices-8); the outline is not derived again. Clusters stand at the bands' edges and in the free north
rows, and the control tiles inside the bands are served from there: the floorplan check holds every control
tile to a spare flop of its clock within ``SPARE_CONTROL_BOUND`` of its registers' centre, 35 um here (the
worst is 33.6 um), and fails on a spare that a later stage moved, resized or removed. The integration notes
list the clusters.

Power
~~~~~

M1 and M2 carry the followpin rails. M9 carries vertical straps 0.96 um wide, VDD and VSS alternating every
1.5 um, joined down to the rails by via stacks. M8 carries horizontal straps 0.144 um wide, one of each net
every eight rows, joined to M9 and a ring of M8 and M9 in the die margin. An M8 strap runs parallel to the
rails, so one that lay over a rail would cut that rail's via stacks off; the M8 straps therefore lie in the
gaps between rails, centred and narrow enough to keep their spacing to the stack pads on both sides. The
macros' M4 supply pins get stacks of their own up to M9, built after the core grid so that the core's M8
straps over the macros stay. Signals use M2 to M7 and the cells' pins M1.

The static drop limit is 3% of the supply on each rail. The block is taken to sit under the chip's bump
array, 40 um apart, VDD and VSS alternating like a chessboard, with 16 um pads centred on the die. Each pad
feeds the M9 straps of its rail that lie wholly under it, along the whole overlap. These feed points are
written by ``flow/supply_sources.tcl`` into ``signoff/hxe.power.toml``, which the sign-off configuration
includes. A bump array of another pitch or offset is a change of that file and of the settings it is
written from.

The SRAM powers are taken as the specification gives them: 4 mW for the 256x256, 2.5 mW for each 256x128,
1.5 mW for each 64x64, 1 mW for the 256x32 and 0.5 mW for the 64x28, 16.5 mW in all. Sign-off adds each
figure to the power that the macro's Liberty view states, and the kit's fake views state power of their own
(about 3 mW for each fakeram and 6 mW for each register file at the workload). Sign-off therefore reads the
macros' timing from copies of the views without power, so that the specification's figure is each macro's
whole power.

Clocking, reset and test
------------------------

Every register bank with a common enable is clocked through an ``hxe_clock_gate`` (the ICGx1 cell), whose
test enable is ``scan_en``. The SRAMs are clocked from the register tree, not from a macro tree of their
own, so that their clock arrives with that of the registers that they talk to.

The tree builder takes one buffer size, BUFx12f, and the base level keeps it. Sign-off limits the clock slew
to 60 ps at the typical corner. Release 1.2 added a sizing pass, which sizes each buffer down from the root to
the smallest of BUFx4 to BUFx12f that keeps the slew at the pins it drives within 55 ps at SS on the
placement's estimates. Its tree came out as 146 BUFx4, 329 BUFx6f, 41 BUFx8, 19 BUFx10 and 25 BUFx12f, its
power fell from 3.56 to 2.96 mW, and the worst clock slew at sign-off was 43.1 ps (run ctsbuf). The skew rose
from 30 to 76 ps, and the registers at the ports lay within 36 ps of the mean arrival, inside sign-off's 5% of
the period. On release 1.8's layout the pass left the load stream's port registers, behind their beat gates,
up to 68 ps after the mean arrival at SS, over the 44.4 ps bound (run signoff-17). The base level therefore
keeps the builder's tree, 434 BUFx12f (run slices-8), as the speed grade and the square derivative do, and
only the power-recovered level sizes its tree (``CTS_BUFFER_SIZES``). The base level's port registers now lie
within 12.3 ps of the mean arrival at SS (run signoff-18).

Both resets are synchronous, each retimed into its own domain by ``hxe_reset_sync``. A reset of one domain
alone is specified in the interface specification: a core reset is a link reset, and an APB reset leaves the
core running but closes its ports until software restores the configuration.

Scan is full: 16 chains on ``core_clk`` and one on ``apb_clk``, none ending on a synchroniser's first stage.
The chains are first stitched by location after a global placement, and stitched again once the clock tree
is built, in the depth-first order of each clock's tree. Neighbours on a chain then hang on one leaf buffer,
or on two leaves of one parent, so that the 5% derate falls on a few ps of unshared clock path instead of
the whole tree, and a scan link needs no hold buffer. ASAP7's scan flop has only an inverted output, so the
chains invert between flops, and the scan-shift check accounts for it.

Hold margin
~~~~~~~~~~~

The specification's hold uncertainty is 10 ps. Repair keeps more, for two reasons:

- The top level's flat timing reads hold inside a block a few ps worse than the block timed alone, so the
  block keeps 5 ps for it on the extracted layout.
- Before extraction, repair works on wire estimates. On the layout of signoff-6, of the endpoints that the
  placement's estimate put 15 to 25 ps from a hold miss at FF, 99% were at most 3.1 ps worse at sign-off
  (4.1 ps on the global route's estimate) and the worst 8.9 ps.

Hold is therefore repaired to 5 + 4 = 9 ps at the clock tree and routing stages. The ECO stage repairs any
endpoint under 9 ps on the extracted layout as well. Its session picks the reference pin of the port budgets
once for both corners, before the parasitics are read, where sign-off picks one for each corner on the
extracted layout, so an input path reads worse at sign-off by the gap between the two pins' clock arrivals.
On the layout of run base0 that gap was 3.3 ps at FF, and an input path that the ECO had left at 5 ps read
2.0 ps at sign-off. Over every port path of release 1.2 it is at most 1.4 ps at FF and 0.7 ps at SS (run
porthold-1, ``runs/hold_margin.rst``), so the 4 ps kept for it cover both. Repair pads only the endpoints
under the margin, not those that meet it narrowly. The ECO stage reads the routed layout's parasitics from OpenROAD's extractor, the one
that sign-off runs, since the router's own extraction read hold at FF up to 4.7 ps better on the same layout.
Hold repair may use the kit's delay cells from the clock tree stage on; synthesis and setup repair may not.

Setup repair after the clock tree sizes cells over the whole design, for slack and area. On the global
routes it runs only where a path misses, and there it changes only the cells of the failing paths: sized
over the whole design, it had moved paths that met to SLVT, 9.1% to 17.7% of the cells for a 5.3 ps miss in
release 1.1, whose faster short paths then took hold cells.

Verification
------------

The Python reference model (``model/hxe_model.py``) and the interface specification came before the RTL.
The self-checking testbench (``tb/``) is written from the specification, not from the RTL, and checks every
packet and every returned spinor bit for bit. Its runs are listed in ``design.json``; the sustained workload
measures the throughput and gives the activity for power. Two Murphi models, of the receive messages and of
the lookup pipeline, run under ``make model``.

Release 1.3 opens the bench with the RTL of release 1.1 locked. The loads run places the load restart's
LOAD_CTRL write at 15 phases of ``apb_clk`` against ``core_clk``, holds each clear to the interface
specification's bound, and checks a whole load that starts in the first cycle after the write, with the
source idle and with a beat in flight (``runs/load_restart.rst``). Three further draws of the mutant check,
outside CI, get tests for their survivors (``runs/mutant_draws.rst``). A test that failed on the locked RTL
would be fixed by a functional ECO on release 1.2's database with the spare cells; none failed.

Sign-off is the installed ``signoff`` command with ``signoff/hxe.toml``, ``signoff/hxe_eco1.toml`` for the
ECO level, ``signoff/hxe_1g25.toml`` for the speed grade, ``signoff/hxe_square.toml`` for the square
derivative and ``signoff/hxe_lp.toml`` for the power-recovered level. The project's own scripts cover what it
does not: a scan shift through every chain, a four-state simulation in which no control output is unknown
after reset, utilisation, the SLVT share, slice bands, pin sides and orders, and the bench's latency and
throughput figures.

RTL freeze
----------

The RTL is frozen at commit e0fc5f5. The last changes before it each answered a report: the two row lanes
(the K = 6 rate), the arrival rule's assertion (a simulation from all ones), and the link fetch without a
request queue (a proof, made for a surviving mutant, that the queue could never hold an entry). Coverage is
checked in CI from then on. A later RTL change needs a reason from a report, a review or a failing test, and
is recorded with it. Release 1.1 added clock gates on the deframers' word capture, opened by ``rx_valid``,
and on the event counters, after the power report of release 1.0 (``runs/power.rst``).
Release 1.2 keeps the RTL of release 1.1, and release 1.3 keeps it too. Release 1.4 leaves it locked and
adds the load-complete flag as a patch in ``eco/``, which make applies to a copy (see Load-complete ECO).
Release 1.7 leaves it locked as well and adds the power-recovered level's clock gates as a patch in ``lp/``
on top of the load-complete patch (see Power-recovered level).

Load-complete ECO
-----------------

Release 1.4 adds the load-complete flag, STATUS[3] (interface specification, Load complete), as a functional
ECO in the metal layers alone on release 1.3's final layout. Release 1.3's RTL and bench stay locked and its
scripts stay as they are, so make still builds its database. The ECO is a second level beside it:

- ``eco/hxe_eco1_rtl.patch`` adds the flag register to the load unit and bit 3 to the STATUS read, and
  ``eco/hxe_eco1_tb.patch`` adds the flag's checks to the loads, reset and APB runs of the bench. Make applies
  both to copies under ``build/eco/src`` and writes the level's design file.
- The patched RTL is synthesised as the reference for the equivalence proof. No layout is built from it.
- Three stages in ``eco/`` run on release 1.3's final database. The edit builds the flag's logic from spare
  cells and records what it took, the route stage routes only the nets that the edit changed with every other
  net held, and the final stage checks the layout and writes its netlist and GDS.
- ``signoff/hxe_eco1.toml`` (level ``hxe-eco1``) signs the ECO off with the same limits and power settings,
  a frozen table on release 1.3's final layout and the ECO's own goals: no cell added, removed, resized or
  moved, and no net rerouted beyond those that the edit changed.

The flag needs one flop and, built from scratch, about thirteen gates: every flop has QN only, so the compare
of the load address with 255 is a tree of seven gates over the address registers' QN outputs, the set, clear
and hold take three more, and the STATUS read three. That is more NOR functions than one cluster holds. The
edit first looks for the functions that release 1.3's netlist already computes, by evaluating the Liberty
functions of the gates near the registers: the address incrementer's carry into bit 7, the load unit's clear
and the read multiplexer's decode of STATUS all exist as nets, so the flag takes five gates and its flop, all
from clusters 11 and 12, and no buffer for hold (``runs/eco1.rst``, and ``runs/slice_bands.rst`` for release
1.8's layout). The spare flop keeps its clock, scan enable and place on its chain.

A detailed route of the whole block after the edit would move neighbouring nets and the core clock's trunks
over the link store, on which release 1.3's hold at FF and the port registers' clock offsets rest (design
review L1). The route stage therefore reads the edited layout in a session of its own, makes every other net
special wiring, routes the changed nets, and splices their wires into the edited layout.

Speed grade
-----------

The node ASIC's faster bin runs its torus links at 20 Gb/s, a word clock of 1.25 GHz. Release 1.5 adds a
second implementation of release 1.4's function for it, the level ``hxe-1g25``, with ``core_clk`` at 800 ps.
The neighbours do not change, so the block absorbs the whole speed-up, its port paths included. Release 1.3's
layout and its ECO had to build byte for byte up to release 1.7, so a script that the grade shares with them
changed only where their outputs stayed the same.

What stays from releases 1.3 and 1.4:

- the die, the core, every pin, both pin orders and the LEF's size and pins, so that the grade drops into the
  same place in the node ASIC's floorplan (die 245.592 x 126.900 um, 31,166 um2 against the specification's
  31,200 um2, core 28,022 um2);
- the nine macros (see Memories);
- the uncertainty of 27 ps for setup and 10 ps for hold, 5% OCV, the port budgets in picoseconds, ``apb_clk``
  at 200 MHz and scan shift at 100 MHz;
- SLVT at most 28% of the cells, static drop at most 3% per rail, and signals up to M7;
- the bench's cycle figures and their bounds (3 cycles a half-spinor at K = 6, transmit 17, receive hit 8).

Since the port budgets stay in picoseconds, a west input leaves the block 800 - 320 - 27 = 453 ps of the
period, against 541.9 ps at 1.125 GHz.

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

``grade/grade.mk`` copies the locked RTL and bench to ``build/1g25/src``, applies the ECO's two patches and
writes the grade's design description with ``core_clk`` at 0.8 ns. The bench, the netlist simulations and the
power workload therefore run at the grade's clock, and the crossings and the load restart are exercised at
6.25 core cycles an APB cycle instead of 5.625.

``constraints/hxe_1g25_func.sdc`` and ``constraints/hxe_1g25_shift.sdc`` set ``functional_period`` to 800 and
source ``constraints/hxe_common.sdc``, as the base level's files set it to 888.889. The crossings' maximum
delay and the reset ports' bound are ``$functional_period`` in both modes, one core period in either level.
The interface specification derives the load restart's bound from it for both grades: the counters clear at
most 5T after the write's setup edge, 4.00 ns at 1.25 GHz against 4.44 ns, within the 5 ns write.

``signoff/hxe_1g25.toml`` includes the locked ``signoff/hxe-1g25.limits.toml``, the power settings and the
common settings, and names the grade's constraints for both modes. The common settings hold no mode, because
included settings add up and none overrides another, so each level names its own (design review G1). The
grade's frozen table on release 1.3's final layout keeps the ports, pins, pin order and outline, and nothing
else.

Floorplan
~~~~~~~~~

The floorplan stage would derive the outline from the grade's netlist, which grows with synthesis at 800 ps,
and release 1.3's die lies only 34 um2 under the specification's 31,200 um2. The grade therefore keeps
``FRAME`` of ``flow/settings.tcl``, release 1.3's frame ``grade/hxe_1g25_frame.tcl`` (see Pins), from which
``flow/1_floorplan.tcl`` takes the die, the core and the place and layer of every pin. The frame was written
from release 1.3's final layout by ``make grade-frame``, and ``make grade-frame-check`` holds the base level's
final layout to it. The grade starts above 52% utilisation by its netlist's growth, and the outline is not
derived again.

Synthesis at 800 ps gave 49,291 cells against 48,821 at 888.889 ps, and 0.4% more area (7,626.8 against
7,593.2 um2), which the frame holds at 52.1% (grade-trial). The grade keeps the plan's size of 53,540 placed
cells without spares (see Planned size), and the floorplan check holds its layout to at most 2% above it. The
grade has 54,575, 1.9% above (slices-4), where release 1.3 has 54,180, 1.2% above (slices-8).

Power
~~~~~

The macros are accessed as often in each cycle as at 1.125 GHz, so the grade's limits scale the SRAM figures
with the clock, by 1.25 / 1.125, and round them up. Rounding up can only make the power and drop checks
harder.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - 1.125 GHz (mW)
     - 1.25 GHz (mW)
   * - fakeram7_256x256
     - 1
     - 4.0
     - 4.45
   * - fakeram7_256x32
     - 1
     - 1.0
     - 1.12
   * - fakeram_256x128
     - 2
     - 2.5
     - 2.78
   * - fakeram7_64x28
     - 1
     - 0.5
     - 0.56
   * - fakeregfile_64x64
     - 4
     - 1.5
     - 1.67
   * - all nine
     -
     - 16.5
     - 18.37

The macros' part of the block's power thus rises from 16.5 mW to about 18.4 mW. On the levels' earlier
layouts, release 1.4 drew 28.52 mW at TT on the workload (signoff-12), and its worst rail dropped 1.002%
(eco1-signoff-1). The grade drew 32.43 mW at TT on the workload at 1.25 GHz, 18.44 mW of it in the macros, and
its worst rail, VSS, dropped 1.12% (grade-signoff-1). Release 1.8's layout of release 1.4 draws 29.22 mW, and
its worst rail, VSS, drops 1.01% (signoff-18).

The workload of 800 spinors each way takes 4,864 ns at 1.25 GHz against release 1.3's 5,289 ns, so the
energy rises less than the power. On those layouts the block used 197 pJ a packet against 189 pJ, and the
logic and its clock alone, the block less the macros' figures, 85.1 pJ against 79.0 pJ (13.99 against
11.95 mW). Of the logic's 2.04 mW more, 1.09 mW was the clock tree (4.05 against 2.96 mW), since the grade's
buffers all kept the builder's size and release 1.4's were sized (see Closing timing).

Closing timing
~~~~~~~~~~~~~~

Release 1.4's earlier layout met 888.889 ps with 36.8 ps of setup slack at SS (signoff-12). The period is
88.9 ps shorter, so the same layout would miss by about 52 ps, and every path within 88.9 ps of the worst
fails. The worst paths of release 1.0 (signoff-7) were the multipliers' partial-product and adder trees, the
spinor-in ready logic behind its input port's hold delay cells, and the tag macro's access, compare and way
select, which had 164 ps of slack and would keep about 75 ps at 800 ps. We read the failing paths of a first
trial at 800 ps before choosing a means, and took the means cheapest first, each only where a failing path
asked for it:

- Synthesis at the grade's period, with its functional constraints.
- The clock tree with its skew removed at its cause. Release 1.4 then kept release 1.2's tree, which the
  builder balanced to 28.4 ps and the sizing pass, sizing each buffer for slew alone, took to 76.3 ps (skew-1,
  ``runs/clock_skew.rst``). We aim at 40 ps or less at SS in the project's skew report. A balanced tree also
  needs fewer hold cells, which mostly serve late-clocked registers, those at the ports among them. Sign-off
  holds the port registers within 5% of the period of the mean arrival, 40 ps at 800 ps, and release 1.4's
  lay 36.3 ps from it on that layout (eco1-signoff-1).
- SLVT on failing endpoints only, within 28%. Release 1.4 has 5.5% (slices-8). Setup repair's sizing and
  threshold swaps act on failing endpoints only, as in release 1.2. The six multipliers fail alike and hold
  about a third of the cells, so a swap of their trees alone could pass the share. The threshold check therefore
  reports the share by unit, and counts the SLVT cells that synthesis chose with the rest.
- Useful skew only where it is planned, listed by register group with what it gains and what it costs the
  paths on the other side. Port registers take none, because large skewed groups move the mean arrival from
  which every port budget counts.
- A floorplan move, judged at placement, where a failing data flow is long. A macro moves only where a run
  shows the gain, and the outline and pins stay.
- Last, an RTL change, only for a path that the reports show to be logic depth rather than wire or threshold.
  It is a patch against the locked RTL on top of the load-complete patch, kept in ``grade/``, with the bench
  unchanged and passing and the cycle figures within their bounds. The reorder lookup keeps its compare and
  way select in one cycle. A new pipeline stage gets its latency in the interface specification and its
  datapath registers in slices. Since the bench is locked, a mutant that survives in the patch's lines is
  listed with its reason, and mutants and coverage stay within sign-off's bars.

The first trial (grade-trial, ``runs/grade_diagnosis.rst``) was release 1.4's function synthesised at 800 ps
and laid out by the base level's stages in release 1.3's frame. At placement, before timing repair and with
ideal clocks, 1,217 of 27,154 endpoints failed at SS, the worst by 400.7 ps in the projection, behind the
input queue's read select with its 161 loads. Every failing path was logic depth, macro access or a port
budget, and none was wire or clock arrival. Repair on the failing endpoints alone then met the clock at
placement (+9.1 ps), and the finished trial had +20.0 ps of setup at SS in sign-off's timer at 11.4% SLVT
(grade-trial-timing). No path failed after repair, so useful skew, a floorplan move and an RTL change were
not needed. No register group was given useful skew, no macro moved, and the grade's RTL carries the
load-complete patch alone.

The trial missed two targets, both through the clock tree's sizing pass: 79.3 ps of skew at SS against the
40 ps aim, and +4.7 ps of hold at FF against the 9 ps of repair. Attempt 1 (grade-attempt-1,
``runs/grade_clock_tree.rst``) keeps every buffer at BUFx12f, the builder's size. It took the skew to 25.7 ps
and hold at FF to +9.2 ps with 426 fewer hold buffers (grade-attempt-1, grade-attempt-1-timing). The unsized
tree costs about 0.77 mW of clock power, and the same layout's sign-off (grade-full-1) found a scan enable
leaf net at 370.6 ps against the slew limit of 320 ps at SS, which repair on the global routes had met too
narrowly for the detailed routes. Attempt 2
(grade-attempt-2, ``runs/grade_slew_margin.rst``) keeps a fifth of each slew and capacitance limit in hand in
that repair, and its layout is the one that was signed off.

.. list-table::
   :header-rows: 1

   * - Figure, earlier layouts
     - Release 1.4
     - Grade (grade-signoff-1)
   * - setup at SS, worst
     - +36.8 ps
     - +4.1 ps (``ld_data[38]`` into the load unit)
   * - hold at FF, worst
     - +9.1 ps
     - +9.2 ps
   * - skew at SS, project's report
     - 76.3 ps
     - 26.2 ps
   * - port registers from the mean arrival at SS
     - 36.3 ps of 44.4 ps
     - 12.0 ps of 40 ps

Release 1.4's figures are those of signoff-12 and eco1-signoff-1. On release 1.8's layout release 1.4 has
+45.2 ps of setup at SS, +9.1 ps of hold at FF and its port registers within 13.8 ps of the mean arrival
(signoff-18). In release 1.8 release 1.4's final layout has 54,484 cells at 5.5% SLVT (slices-8) and the
grade's 54,815 at 14.0% (slices-4). The threshold check by unit finds the grade's six multipliers at 31% of
the cells and 72% of the SLVT cells, each multiplier's own share between 24.2% and 41.1%, the projection at
24.9%, and every other unit under 10% (slices-4).

Hold at FF keeps the 5 ps for the top level and is repaired to 9 ps as in Hold margin. The grade is a
tape-out base as well, with 15 spare clusters by release 1.2's rules, held by the floorplan check. Its slice
bands fill the reorder channel and the rows beside the staging macros, where the nearest free two-row site of
some control tiles lies more than 35 um away, so the check holds every control tile to a spare flop of its
clock within 45 um instead of 35 um (``grade/hxe_1g25_settings.tcl``). The worst is 39.6 um (slices-4).

Hand-off
~~~~~~~~

The grade's hand-off views are written from its own layout. Its LEF's size, header and pins and both pin
orders equal release 1.3's, and its obstructions are its own, so the abstract comparison for the grade covers
size, header and pins. The grade's first layout met every target at its second attempt and was signed off in
grade-signoff-1, and no target of the grade stands on a pending list. Release 1.8's layout of the grade is
that of slices-4.

Square derivative
-----------------

The node ASIC's second floorplan gives the block a square slot, with the stencil engine still abutted on the
west and the link layer on the east. Release 1.6 adds the level ``hxe-square`` for that slot: release 1.4's
function at 1.125 GHz, laid out afresh in a square outline. The square outline is the derivative's own
target. The 2:1 outline (see Outline) stays the target of ``hxe``, ``hxe-eco1`` and ``hxe-1g25``, and releases
1.3, 1.4 and 1.5 built byte for byte up to release 1.7.

Every port, the edge of each pin and the order of the pins on each edge stay as in release 1.4, so that both
neighbours' pin orders still hold. So do the RTL and bench with the load-complete patches, ``core_clk`` at
888.889 ps, the constraints of both modes, the base level's limits and the nine macros. The die, the core,
the places of the pins and the layout are the derivative's.

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The derivative reads the sources that ``hxe-eco1`` reads, through the design description
``build/eco/design.json`` at 888.889 ps, and the ECO level's synthesis (``build/eco/synth/hxe.v``) is its
netlist as well. ``square/square.mk`` runs the base level's stages in ``flow/`` on it into ``build/square``,
with ``square/hxe_square_settings.tcl`` read after ``flow/settings.tcl`` (``make square-floorplan`` to
``square-final``, ``square-early``, ``square-check``, ``square-checks``, ``square-handoff``, the path causes
``square-causes-place``, ``-setup`` and ``-hold``, and ``square-clock-skew``).

``signoff/hxe_square.toml`` includes the locked ``signoff/hxe.limits.toml`` unchanged, the derivative's feed
points in ``signoff/hxe_square.power.toml`` and the common settings ``signoff/hxe.common.toml``, and names
``constraints/hxe_func.sdc`` and ``constraints/hxe_shift.sdc`` for the two modes. Its frozen table on release
1.3's final layout keeps ``ports`` and ``pin_order`` (the edge and order of the pins) and nothing else.

Outline
~~~~~~~

The core keeps release 1.3's area as a square. Release 1.3's core was sized at 52% of its frozen netlist's
cells and macros and is 236.952 x 118.26 um (28,021.9 um2). The derivative's is 620 rows of 0.27 um by
3,100 sites of 0.054 um, 167.4 um a side (28,022.8 um2). With the 4.32 um margin for the ring the die is
176.04 um a side, 30,990 um2 against the specification's 31,200 um2.

The size is fixed in the derivative's settings (``CORE_ROWS``, ``CORE_SITES``) and not derived from its own
synthesis, because a square die of 31,200 um2 leaves room for only two more rows. A synthesis 1.4% larger
than release 1.3's would take a derived core past the goal. The derivative's synthesis sets the starting
utilisation instead, 51.9% at the floorplan from 7,566.5 um2 of cells and 6,977.2 um2 of macros (run
square-trial-1).

The floorplan check takes the ratio from the level's settings (``CORE_ASPECT_RATIO``, 0.5 in
``flow/settings.tcl`` and 1.0 in the derivative's), so it holds the three 2:1 levels to 2:1 and the derivative
to a square. ``make floorplan-selftest`` in CI runs it on ``tests/cases/floorplan_bad.def`` under the square
settings and on ``tests/cases/square_core_bad.def`` under the 2:1 settings, and both must fail.

Macros
~~~~~~

Release 1.3's single row of macros, channels and bays is 171.7 um wide before its two 14 um strips of rows,
so it does not fit a core of 167.4 um, and two 84 um macros cannot share a column (168 um against 167.4 um).
The derivative therefore keeps release 1.3's two lanes, transmit across the north and receive across the
south, and puts the multiplier bay above the reorder column instead of beside it. ``flow/1_floorplan.tcl``
builds the arrangement from the east edge (``MACRO_ARRANGEMENT`` ``square``), taking the macros and their
sizes by query. Places are lower-left corners in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Macro
     - x, y (um)
     - Orientation
     - Reason
   * - staging, links 0 and 1 above links 4 and 5
     - 149.310, 143.712 and 115.584
     - R0
     - hangs from the north edge, pins facing west into the 24.86 um serializer channel, with 14.05 um of
       rows east of it, since rows narrower than ``ROW_MIN_WIDTH`` (14 um) get no taps
   * - staging, links 2 and 3 above links 6 and 7
     - 116.086, 143.712 and 115.584
     - MY
     - faces the same channel from the west
   * - link store, 256x256
     - 82.836, 87.696
     - R0
     - hangs from the north edge against the west staging column, pins facing west into the multiplier bay
   * - reorder data, 256x128
     - 29.916 and 63.956, 4.320
     - R0
     - on the south edge, pins facing west towards the rebuild, with the 17.28 um channel in front of the
       east one's pins. The link store's lowest read-data pin is 0.05 um above its foot, level with the
       reorder macros' tops, so the east one stands 2.16 um (the macro pin keep-out) west of that pin edge.
   * - reorder tags, 64x28
     - 29.916, 88.416
     - R0
     - on the west data macro, beside the data macros' address pins
   * - link store entry 8, 256x32
     - 21.546, 129.696
     - MY
     - hangs from the north edge at the bay's west end, pins facing east into the bay, with 17.2 um of rows
       west of it. Release 1.3's rule, a channel further west, would put it beyond the core's west edge
       (design review Q7).

The multiplier bay thus lies above the reorder column (x from about 30 to 83 um, y above about 95 um), in
front of the pins of the link store and the 256x32. The deframers lie in the south-east under the staging
pairs, and received packets travel west in the band south of the link store, which is about 83 um tall there
against 34 um in release 1.3. The first placement trial judges the arrangement by its congestion map, the
lane densities and the worst paths by cause and unit (``runs/square_place.rst``). A macro moves only where a
run shows the gain.

Pins
~~~~

The west and east pins follow the same order files (``flow/pins_west.txt``, ``flow/pins_east.txt``) on the new
176 um edges and keep their halves. Spinor in takes the northern half of the west edge, spinor out and demand
its southern half, transmit the northern half of the east edge and receive its southern half. The west edge's
465 pins get 167 um of core edge instead of 118 um, one pin every 0.36 um instead of every 0.25 um.

The north edge keeps release 1.3's order on 176 um instead of 246 um. ``square/hxe_square_north.tcl`` lists
release 1.3's 186 north pins in order with their layers, each x scaled by 0.716799 (the ratio of the die
widths) and pushed east where needed, so that neighbours stay a track apart and pins of one layer two tracks
apart. Seven pins moved. ``make square-north`` writes the file from release 1.3's final layout with
``square/write_north.tcl``, and ``make square-north-check`` holds it to that layout. Release 1.3 placed each
scan port over its chain's end. The derivative keeps the scan ports at those places in the order, and the
scan stitching moves no port when the north pins are given, so the chains are stitched to the ports, as in
the speed grade's frame (design review Q2). The load stream's pins land over the east part of the link store
and just east of it (x about 95 to 118 um), a short run from the load unit.

Slices, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~

The same stage scripts derive the slice bands, the keep-outs and the 17 scan chains (16 on ``core_clk``, one
on ``apb_clk``) again on the square core. The keep-outs are a 2.16 um soft blockage in front of every macro's
pin edge and macro halos of 1.08 x 0.81 um. Spare clusters follow release 1.2's rules (see Spare cells). A
grid of 4 x 4 over the square core puts them about 42 um apart, near the 40 um of release 1.3's 6 x 3 over its
2:1 core, and each control tile gets a cluster more. The floorplan check holds every control tile to a spare
flop of its clock within its bound ``SPARE_CONTROL_BOUND``, release 1.3's 35 um; the worst is 33.9 um
(slices-4).

Power
~~~~~

The grid is built by the same scripts (see Power), and the SRAM figures are the specification's. The same
assumed bump array (40 um apart in a chessboard of VDD and VSS, with 16 um pads centred on the die) gives
5 x 5 bumps on the 176.04 um die, 13 on VDD and 12 on VSS. Five bumps span 4 x 40 + 16 = 176 um, so 0.02 um
are left at each side, and a core one row lower would fit only four rows of bumps. The supply sources script
(``flow/supply_sources.tcl``) writes the feed points from the derivative's final layout into
``signoff/hxe_square.power.toml``, and ``make square-power-sources-check`` fails when that file is not the
final layout's or when other than 25 bumps have feed points. The base level's feed points lie on a
245.6 x 126.9 um die, a third of them off the square die, and included settings add up, so the derivative
does not include them (design review Q1 and Q6).

Clock
~~~~~

The tree is built balanced from BUFx12f, without the sizing pass that took release 1.2's tree from 28.4 to
76.3 ps of skew (see Speed grade). The project's skew report (``make square-clock-skew``) aims at 40 ps or
less at SS. Hold at FF keeps the 5 ps for the top level. The ECO stage repairs it to 13 ps rather than the
9 ps of Hold margin, because a port path lost 5.7 ps between the ECO stage's timing and sign-off's in the
derivative (square-trial-3), so 8 ps stand for that gap instead of 4 ps. SLVT stays within 28% of the cells
and goes to failing endpoints only, and the threshold check reports the share by unit.

Hand-off
~~~~~~~~

``make square-handoff`` writes the derivative's views from its own layout into ``build/square/handoff/``: GDS,
a LEF of the new size, Liberty models at SS and FF, the netlist, SPEF and SDC. Both pin order files are
unchanged. The LEF is held to release 1.3's pins on the same edges and in the same order, but not to their
places. The runs are recorded in ``runs/square_place.rst`` (the first placement trial),
``runs/square_signoff.rst`` (sign-off and further DRC draws) and ``runs/square_comparison.rst`` (the
derivative against release 1.4 in signoff-12). The first trial met every timing target after the base
level's repair on failing endpoints and the ECO stage, so the arrangement was kept. Its hand-off check then
failed on two scan ports, whose chains started on flops with a tied D, and the restitched layout needed the
wider ECO margin above (``runs/square_signoff.rst``).

Power-recovered level
---------------------

Release 1.4's earlier layout drew 28.52 mW at TT on the bench's sustained workload (signoff-12), and the next
spin of the node ASIC's 2:1 floorplan asks a tenth less of the logic. Release 1.7 adds the level ``hxe-lp``
for it. It is release 1.4's function at 1.125 GHz in release 1.3's frame, with clock gates that are to bring
the logic and its clock to 10.73 mW or less, so that the block draws at most 27.3 mW at TT on the same
workload. Releases 1.3 to 1.6 had to build byte for byte up to release 1.7. The bench stays locked, so the
workload and its activity at the ports are those of release 1.4.

The die, the core, every port, every pin and both pin orders are release 1.3's, as in the speed grade. The
level keeps ``FRAME`` of ``flow/settings.tcl``, release 1.3's frame ``grade/hxe_1g25_frame.tcl``, from
which the floorplan stage takes the die (245.592 x 126.900 um), the core and the place and layer of every
pin. The constraints of both modes, the 2:1 outline and every bar but the power goal are the base level's.

Sources and sign-off
~~~~~~~~~~~~~~~~~~~~

``lp/lp.mk`` copies the locked RTL and bench to ``build/lp/src``, applies the ECO's two patches and then
``lp/hxe_lp_rtl.patch``, and writes the level's design description ``build/lp/design.json`` with ``core_clk``
at 888.889 ps. Synthesis reads those sources with the functional constraints and infers further clock gates
(see Inferred gates). The base level's stages in ``flow/`` lay the netlist out into ``build/lp/flow``, with
the level's settings read after ``flow/settings.tcl`` (``make lp-floorplan`` to ``lp-final``). Each setting
that the level changes has a default in ``flow/settings.tcl`` that keeps the base's behaviour.

``signoff/hxe_lp.toml`` includes the locked ``signoff/hxe-lp.limits.toml``, the base level's feed points in
``signoff/hxe.power.toml`` and the common settings ``signoff/hxe.common.toml``. It names
``constraints/hxe_func.sdc`` and ``constraints/hxe_shift.sdc`` for the two modes and points at the level's
synthesis, final DEF and GDS. The limits are the base level's with one goal added, the power at TT on the
workload. The frozen table on release 1.3's final layout keeps the ports, pins, pin order and outline.

Power goal
~~~~~~~~~~

Release 1.4's power splits as below (mW, at TT on the workload). The split was taken on release 1.2's layout
(base2, ``runs/tapeout_base.rst``), and release 1.4's ECO moved the total by 0.001 mW (``runs/eco1.rst``).

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4
   * - macros, the specification's figures with the nets that they drive
     - 16.574
   * - clock tree
     - 2.960
   * - registers
     - 4.310
   * - combinational logic
     - 3.154
   * - layout buffers
     - 1.328
   * - hold delay cells
     - 0.198
   * - logic and clock
     - 11.950
   * - total
     - 28.523

The level keeps the macros, their places and the workload, so the macros' part is taken as release 1.4's,
16.57 mW. A tenth less of the logic's 11.95 mW would be 10.75 mW, but 16.57 + 10.75 = 27.32 mW, over the
locked 27.3 mW (design review P5). The goal for the logic and its clock is therefore 27.3 - 16.57 = 10.73 mW,
which asks 1.22 mW of release 1.4's 11.95 mW. Note that sign-off holds the block's total to 27.3 mW, not the
split. The goal rests on that layout. Release 1.8's layout of release 1.4 draws 29.22 mW, 16.57 mW of it in
the macros (signoff-18).

Threshold swaps and hold cells are not counted as means. On that layout all of release 1.4's leakage was
0.057 mW and all its hold cells 0.198 mW, and a balanced tree brought more hold cells in the square
derivative, not fewer (design review P1 and P7). SLVT stays within 28% of the cells.

The analysis of release 1.4's layout (signoff-12's instance power and activity) by part, unit and toggle
rate, with the leakage by threshold class, goes into ``runs/lp_analysis.rst``. It lists each waste with its
fix, its estimated saving and what the fix costs in timing, port arrival, scan, reset or crossings, and the
fixes must add up to 1.22 mW or more. It counts what a gate saves in the free-running leaf nets (booked to
the clock tree), in the layout buffers and in the combinational logic, and not only in the banks' own clock
pins. Operand isolation is used only where it finds logic inside the block whose inputs change while its
result is unused. The input buses that switch while their valid is low lie outside the block, and the 320 ps
and 480 ps budgets leave no room for a gate in front of them.

The record was written after the level's layouts had been built, on signoff-16's run of release 1.4. It
estimates the five fixes that the level built at 1.254 mW, against the 0.894 mW that the level measured. The
units' flops and gates came within 0.02 mW of their estimates. The free-running tree saved 0.25 mW against
0.46 mW estimated, since the level's tree kept its leaves and its upper levels grew, and the logic, layout
buffers and hold cells that the estimate leaves out cost 0.12 mW. It found operand waste inside the block only
at the deframers' assembly registers, where isolation would cost what it saves.

A clock gate costs about 4.4 uW at TT in every cycle, open or shut, on release 1.3's floorplan: 1.07 uW in
the gate and the rest in the free-running leaf that reaches it. A scan flop's clock pin costs about 1.35 uW
(``runs/power.rst``). A gate therefore pays only for a bank of several bits, and both the grouping of the
reorder gates and the inferred gates' least width below follow from it.

RTL gates
~~~~~~~~~

Three kinds of bank in release 1.4 change only with an event of their set or link but give synthesis no
enable to infer a gate from. ``way_valid`` has a separate enable for each bit (256 one-bit banks), the
framer's counts and slots load their next-state sums in every cycle, and the framer's word register behind
``tx_data`` is a four-way multiplexer with no hold branch. ``lp/hxe_lp_rtl.patch`` puts them behind
``hxe_clock_gate`` wrappers and moves each gated bank into the gate's scope, since array elements on
different clocks would read as a memory.

In the reorder buffer the level gates groups of eight sets, not single sets. A group gate also clocks a
set's registers in the cycles of the other seven sets' events, and for the group's 32 valid bits that costs
about as much as one gate. Seven more gates a group would cost more than they save: a valid and a tag gate
per set gave 27.838 mW (run lp-1), and one of each per group of eight sets 27.638 mW (run lp-2).

Each group ``g_group[g]`` has a valid gate and a tag gate, and holds its eight sets' registers in
``g_group[g].g_set[m]`` (``valid_q`` and ``tag_field``). The 16 gates replace release 1.4's 64 per-set tag
gates and give ``way_valid`` a gate for the first time. Because the tag gate opens for any set of its group,
a tag field loads only when its own set's arrival select is high and its way is free.

In the framer each link has a count gate and a word gate.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Gate
     - Bank (bits)
     - Enable
     - Reset
   * - ``u_reorder.g_group[g].u_valid_gate``, 8
     - ``valid_q`` of the group's eight sets (32), 256 in all
     - an arrival or hit-clear select of any set of the group, or core reset
     - cleared to 0, gate open in reset
   * - ``u_reorder.g_group[g].u_tag_gate``, 8
     - ``tag_field`` of the group's eight sets (128), 1,024 in all
     - an arrival select of any set of the group
     - none
   * - ``u_tx_frame.g_link[n].u_count_gate``, 8
     - reserved, pending, ready and outstanding counts (4 each), rows written (2), write and read slots (3
       each) and space flag (1), 25 a link and 200 in all
     - the link's reservation, row write or row read, a credit return, core reset, or ``reset_last``
     - cleared, gate open in reset and in the cycle after it
   * - ``u_tx_frame.g_link[n].u_word_gate``, 8
     - ``pkt_word`` behind ``tx_data`` (16), 128 in all
     - the link's row load or words left above 0, core reset, or ``reset_last``
     - none, gate open in reset and in the cycle after it

``u_tx_frame.reset_last`` is one free-running flop without a reset that holds the core reset of the previous
cycle for the framer's 16 gates.

A gate opens in every cycle in which the ungated register could change, reset cycles included, and the reset
terms follow from the ungated registers. The valid bits, counts and slots are cleared by the core reset, so
their gates open with it. In the first cycle after the reset the space flag loads its free value with no event
of the link, so the count gate opens then too. The word register has no reset, and the core reset returns its
word select to its rest (words left at 0). The ungated register therefore keeps loading while the reset is
asserted, and after a reset of one cycle it loads the row's last word only in the cycle after the reset. The
word gate opens in both. Without these terms a core reset in mid-packet would leave a word in the register
that release 1.4 replaces, and ``tx_data`` would differ until the link's next packet (design review P4).

With the inferred gates below, the level has 257 clock gates: release 1.4's 275, less the 64 per-set tag
gates, plus 16 in the reorder buffer, 16 in the framer and 14 inferred by synthesis.

Each unit passes ``scan_en`` to its gates' test enables, as for the base level's gates, so in shift every
gated clock follows ``core_clk`` and every chain shifts. In capture, with ``scan_en`` low, the gates follow
their enables as in functional mode.

No port may change in any cycle against release 1.4. A lockstep simulation (``lp/lockstep.mk``) runs release
1.4's RTL and the level's RTL side by side on the stimulus of every bench run and of a directed reset test,
and compares every output port before each edge of either clock. The directed test puts a core reset and an
APB reset, of one cycle and of several, in mid-packet at every word of the framer's row. Two bad cases in
``tests/cases/`` (a count gate that misses a credit return, and a word gate shut during reset) must be caught
by ``make lp-lockstep-selftest``. Run lockstep-1 (``runs/lp_lockstep.rst``) passed all 13 runs and caught
both cases on an earlier form of the patch. Its framer gates are the ones above, but it gave the reorder
buffer a valid gate per set, so the group gates have no lockstep record yet. The lockstep covers RTL only and
runs with ``scan_en`` low. Sign-off's equivalence check is to prove the gated netlist equal to the level's
RTL, treating a clock gate as an enable.

Inferred gates
~~~~~~~~~~~~~~

Where a bank has one enable in the RTL, release 1.4's synthesis made that enable into a multiplexer in front
of each flop. The level's synthesis instead puts a gate (ICGx1) on every such bank of at least
``LP_GATE_BITS`` bits, with at most ``LP_GATE_MAX_BITS`` bits behind one gate, 8 and 64 in ``lp/lp.mk``. At
about 4.4 uW a gate against 1.35 uW a clock pin, a bank that is open half the time pays for its gate from
about seven bits. The exceptions are:

- the synchronisers and reset synchronisers (``u_core_reset_sync``, ``u_apb_reset_sync`` and the APB
  registers' synchronisers), which keep their free-running clock;
- banks behind the RTL's own gates, which get no second gate;
- banks whose enable arrives too late for the gate's setup, which keep their multiplexer.

The level's synthesis at these settings (commit 43c8215) infers 14 gates over 225 bits, none of which keeps
a multiplexer, and drops none for a late enable. Banks of fewer than eight bits with an enable, 163 bits in
all, stay ungated. ``runs/lp_power.rst`` lists the gated banks with what each saves.

Synthesis ties each inferred gate's test enable low, and the floorplan stage connects it to ``scan_en``
(``scan_gate_test_enable`` in ``flow/scan.tcl``), which stops on a gate whose test enable is neither tied low
nor ``scan_en``. Every gate of the level, inferred or instantiated, thus takes ``scan_en``, so every chain
shifts.

Sign-off's ``rtl``, ``equiv``, ``crossings`` and ``power`` checks read a layout's netlist, and the early check
on a netlist runs none of them (design review P6). The plan was to try whether they follow inferred gates on
the first placed layout, with ``--only`` on those checks. The trial was run only after the layouts, on lp-4's
placement (run trial-place-1): ``rtl``, ``equiv`` and ``crossings`` passed, and ``power`` cannot run before
routing, since it extracts the routed wires. All four ran in whole sign-off runs on the final layouts of runs
lp-3 and lp-4, with the 14 inferred gates in place, and all four passed (``rtl`` 6 of 6 items, ``equiv`` 6 of 6, ``crossings`` 11 of 11, ``power`` 4 of 4,
``runs/lp_power.rst``), so no bank moved to an instantiated gate.

Left ungated
~~~~~~~~~~~~

- Synchronisers and reset synchronisers, behind their wrappers. A synchroniser samples an asynchronous input
  in every cycle, and a reset synchroniser must run while the logic behind it is in reset.
- Banks of fewer than eight bits with an enable (163 bits, see Inferred gates).
- Banks whose enable arrives too late for the gate's setup at SS. A gate's clock pin is reached about one leaf
  stage before its registers' mean (39 to 46 ps at SS in the trials of ``runs/lp_clock_tree.rst``), so its
  enable has that much less of the period than the registers' data. Release 1.4's gates kept +44.8 ps of
  setup at their enables after the clock tree stage, on placement estimates (ref-1.4). The level keeps its
  placement before timing repair (``PLACE_SNAPSHOT``) for the diagnosis of the gates' enables.
- Port registers that the tree would not keep within sign-off's port-register bound, 5% of the period
  (44.4 ps) of the mean arrival. A gated register is clocked through its gate on another branch than its
  ungated neighbours, so its arrival can move away from the mean. The word gates put ``tx_data``'s 128
  registers behind gates, as release 1.1's capture gates put ``rx_data``'s, and release 1.4's sized tree held
  every port register within 36.3 ps of the mean with those in place on its earlier layout (eco1-signoff-1).
  Sign-off's clocks check holds the level's port registers to the bound.

Clock tree
~~~~~~~~~~

The level keeps the sized tree that release 1.4 had up to release 1.7 (``CTS_BUFFER_SIZES`` in its settings):
a tree of BUFx12f whose buffers are then sized from the root, each to the smallest of BUFx4 to BUFx12f that
keeps its pins' slew within an aim at SS (see Clocking, reset and test). In release 1.8 it has 496 buffers
(slices-4). Five trees built for power (sized while built, gates beside their registers, fewer and fuller
leaves) were measured on release 1.4's placement against release 1.4's own, and none drew less
(``runs/lp_clock_tree.rst``). The saving therefore comes from the gates and from the free-running leaf nets
that their registers leave.

The sizing pass aims at 65 ps instead of 55 ps (``CTS_SIZE_SLEW``), so that it can take smaller buffers.
Sign-off limits the clock slew at the registers to 60 ps at TT, and the aim of 55 ps read 43.1 ps there (run
ctsbuf), so 65 ps should read about 51 ps.

The clock gates keep leaf buffers of their own, as in release 1.4's tree, since a gate's clock pin is reached
about one leaf stage before its registers. Moved onto the register leaves (``CTS_GATES_ON_LEAVES``), they
saved 0.013 mW and put two deframer port registers 79 ps after the mean arrival, past the port-register
bound (run lp-2).

The skew is bounded and reported, not aimed at 40 ps. Every tree of this project that met about 40 ps was a
balanced tree of BUFx12f, 0.42 mW above release 1.4's sized tree at this clock (3.38 against 2.96 mW in the
square derivative, on the earlier layouts), a third of the 1.22 mW (design review P2). The bounds are
sign-off's port-register bound, hold at FF with the 5 ps kept for the top level and the ECO stage's margin
(repair to 9 ps, see Hold margin), and 76.3 ps, the skew of release 1.4's sized tree (skew-1). That tree met
all three on release 1.4's earlier layout: 76.3 ps of skew, its earliest port register 36.3 ps before the
mean, and +9.1 ps of hold at FF. Should the level's layout break the port-register bound or hold at FF, tree-5
of the trials is the fallback. It kept every port register within 9.3 ps of the mean on release 1.4's
placement, for about 0.3 mW more.

Layout
~~~~~~

The level keeps release 1.3's floorplan in release 1.3's frame:

- the nine macros in release 1.3's places, R0 or MY, and the keep-outs (a 2.16 um soft blockage in front of
  every macro's pin edge and macro halos of 1.08 x 0.81 um);
- the slice bands, with every datapath register in its band to the final layout;
- release 1.3's grid, with the feed points of ``signoff/hxe.power.toml`` where the level's straps are release
  1.3's, so the level's final layout must give that file again, as the speed grade's does;
- spare clusters by release 1.2's rules (see Spare cells), with a bound of its own of 36 um from a control tile
  to a spare flop of its clock (the worst is 35.6 um, slices-4);
- 17 scan chains, 16 on ``core_clk`` and one on ``apb_clk``;
- setup repair on failing endpoints only, as in release 1.2, and SLVT within 28%.

The slice bands keep the 16 south rows of the core free (``SLICE_SOUTH_ROWS``). In a first placement of the
level, the deframer's and the reorder's packet bands reached the core's south edge, where release 1.3's bands
left about 17 rows under the east half. Those rows hold the only free two-row sites below the reorder's tag
and valid registers and the link word, and without them the nearest spare flop of some control tiles there
lay beyond the bound.

Hold at FF keeps the 5 ps for the top level. The ECO stage repairs to 17 ps, 8 ps more than the other
levels, because sign-off can take the port budgets' reference pin behind a clock gate and read the receive
inputs 8.1 ps worse than the ECO stage (run lp-3). Hold cells and threshold
swaps serve timing alone (see Power goal).

Figures and hand-off
~~~~~~~~~~~~~~~~~~~~

Sign-off's power at TT on the workload is the goal. On the level's release 1.7 layout, run lp-4 drew
27.633 mW, of which 11.06 mW in the logic and its clock, against the goal's 27.3 and 10.73 mW, so the goal was
missed, and it stands on the level's pending list. The level's figures go into run records rather than this
plan: ``runs/lp_analysis.rst`` for the analysis of release 1.4, and ``runs/lp_power.rst`` for the level's
power by part and unit against release 1.4, the leakage by class, each fix's measured saving against its
estimate, the clock tree's power and skew, the energy per packet, and the idle power of both levels (core
clock running, no traffic, after reset), which is a figure and not a target. The macros' part rests on the
specification's figures, so every power figure is an estimate.

The level's hand-off views are its own, with release 1.3's LEF header and pins and both pin orders, and the
integration notes say what differs for the top level. A target that three well-founded attempts miss stays
on the level's pending list with its best figure and what limits it.
