Integration notes
=================

These notes are for the owner of the node ASIC's top level. They list what ``hxe`` hands over, what it
assumes of its neighbours, and the rules that its ports rely on. The port behaviour itself is in the
interface specification.

Hand-off views
--------------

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
     - the router's timing-model writer, one session a corner, from constraints without driving cells
     - ``build/handoff/hxe_ss.lib``, ``build/handoff/hxe_ff.lib``
   * - netlist
     - the final stage
     - ``build/handoff/hxe.v``
   * - SPEF
     - extraction of the final layout, one file a corner
     - ``build/handoff/hxe_ss.spef``, ``build/handoff/hxe_ff.spef``
   * - SDC
     - the functional constraints as signed off, written out in one file
     - ``build/handoff/hxe_func.sdc``
   * - pin orders
     - committed, in bit order, north to south
     - ``flow/pins_west.txt``, ``flow/pins_east.txt``
   * - slice script
     - committed
     - ``flow/slices.tcl``

The west pin order is shared with the stencil engine and the east pin order with the link layer, so both
sides can place their port registers in the same order.

ASAP7 has one set of extraction rules, so both SPEF files carry the same resistance and capacitance. The
corners differ in their cell libraries alone: SS at 0.63 V and 100 C, FF at 0.77 V and 0 C. Each Liberty model
is timed on its corner's SPEF. The models are written from the functional constraints without their driving
cells, so the top level's own drivers set the input slews. They leave out the bounds on paths between the two
clocks, which lie inside the block. The hand-off SDC sources the sign-off command's sdc.tcl, which places the
port budgets at the mean clock arrival, as the committed constraints do.

Neighbours
----------

Stencil engine (west, abutted)
   It is reset with the core. At a core reset it discards a partial spinor and any outstanding demand, and
   after the reset it starts with beat 0 of a new spinor. It keeps the sweep rules: sweep k+1 is sent only
   after all of sweep k, and demanded only after all demands of sweep k.

Link layer (east)
   It is reset with the core, and the far ends of all eight links with it. After the reset it holds zero
   receive credits and counts ``rx_credit`` pulses from the first cycle after ``core_rst_n`` rises; each
   deframer gives two credits when its own reset has ended. It sends a receive word only while it holds a
   credit of that link. On the transmit side it takes every packet that the block starts (a transmit link has no
ready), holds up to the link's CREDIT_LIMIT packets, and pulses ``tx_credit`` as each packet leaves that
buffer; it must not pass the far end's receive credits on as ``tx_credit``, since their first two after a
reset would arrive with nothing outstanding. We assume a
   link-layer delay of at most 4 cycles each way, which lets R = 2 packets of receive buffering cover the
   credit loop at full link rate; a longer delay lowers the rate of a single link in bursts only. The
   CREDIT_LIMIT fields must not exceed the packets that the link layer can hold for a link.

Load source (north)
   It is idle during a core reset and at a load restart, and then sends the 256 link words in address
   order, five beats each.

Software
   It writes CTRL, FACE_EN and CREDIT_LIMIT and then sets cfg_valid, after power-up and after every APB
   reset. It changes the sweep parity only between sweeps.

Clocks and resets
-----------------

``core_clk`` is the link PHYs' word clock at 1.125 GHz and ``apb_clk`` is 200 MHz, asynchronous to it.
Both enter on the north edge. Each reset is synchronous to its own clock, retimed inside, and held for at
least four cycles of that clock. The port timing budgets count from the mean clock arrival at the port
registers, so the top level's clock tree must arrive at the block's clock pin as its Liberty view states.

Test
----

Scan has 16 chains on ``core_clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``apb_clk``
(``scan_in[16]`` to ``scan_out[16]``). Shift runs at 100 MHz with ``scan_en`` high. The ASAP7 scan flop
has only an inverted output, so each flop of a chain inverts the data that it passes on, and repair can add
inverters between flops. The tester must count the inversions of each chain; the scan-shift check in
``make signoff`` counts them from the final netlist and shifts a pattern through every chain.

Power
-----

The block's supplies are VDD and VSS. They reach the top level on the M9 straps, which run the full height
of the core, and on the M8 and M9 ring in the die margin. The static drop check assumes bumps 40 um apart in a
VDD and VSS chessboard with 16 um pads, centred on the die, each feeding the M9 straps of its rail under its
pad; the feed points are listed in ``signoff/hxe.power.toml``. The 3% limit per rail is the block's share; a
top level whose own grid drops on the way to these points adds to it.
