Placement with slice bands from the data flow
=============================================

Runs ``base`` to ``r11`` and ``k6``, full netlist, placement stage only, 8 threads. Figures are at the slow
corner from placement estimates, with scan flops, clock gates, 5% OCV, 27 ps uncertainty and the 10% derate
on the macros.

Cause
-----

The first slice script stretched every register bank over 16 equal bands of a fixed region, in raw bit
order. That ran against the macros' pin order (bit 0 sits at the south end of a macro's pin edge), and the
scan chains were stitched before the slice flops moved, so the chains ended up stretched across the die.
The result was twice the wire length of an unconstrained placement and 11% of the die over routing
capacity:

.. code-block:: text

   base   HPWL 549,555 um   routed 797,949 um   overflow 11.0% (peak 128%)   WNS -260.5 ps   TNS -32,518 ps

The scan swap also added and removed inverters on the belief that the scan flop's output is the true value.
The Liberty and the cell model say that SDFH's QN is the inverse of D with scan enable low, as DFFHQN's is,
so those inverters flipped register outputs; the equivalence check of the placed netlist failed on an
input left undriven by one removal.

Fix
---

- Each flop is swapped for its scan twin pin for pin.
- Each bit of a bank takes the height of the port or macro pin that it reaches through buffers; registers
  further along the data path inherit the heights of their neighbours. The heights that a first
  unconstrained placement gives each pin bus are handed out in that order.
- After the bands are set, flops keep their columns and slide along their bands towards their shortest
  wires. Scan is stitched after the slices, and setup is repaired after legalisation.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - HPWL (um)
     - Routed (um)
     - Overflow
     - WNS / TNS (ps)
     - Cells
   * - base
     - first slice script
     - 549,555
     - 797,949
     - 11.0%
     - -260.5 / -32,518
     - 44,055
   * - free
     - no slices (lower bound)
     - 295,530
     - 426,925
     - 0.4%
     - -106.1 / -1,575
     - 41,938
   * - r2
     - pin order passed along the data path
     - 419,412
     - 572,510
     - 2.3%
     - -83.0 / -2,051
     - 41,967
   * - r7
     - scan stitched after the slices
     - 337,378
     - 485,692
     - 0.9%
     - -105.3 / -5,554
     - 41,989
   * - r9
     - setup repair at placement, one band order a bank
     - 336,704
     - 483,964
     - 1.0%
     - +25.7 / 0
     - 42,172
   * - r10
     - slice density 0.5 (rejected)
     - 362,157
     - 514,112
     - 1.1%
     - +14.7 / 0
     - 42,353
   * - k6
     - NUM_CMUL = 6, scripts of r9
     - 382,642
     - 549,297
     - 0.3%
     - +17.8 / 0
     - 51,363

At r9 the 6,467 slice registers of 197 banks are all inside their bands, utilisation is 56.4% (56.9% with
taps) and SLVT is 6.3% of cells. The placed netlist proves equal to the RTL.

Paths
-----

- The worst path is in the multiplier, operand to product register, +25.7 ps: of 782 ps arrival about
  700 ps is logic (a Booth multiplexer, an XNOR and six full adders in series).
- The link word: link store to link buffer +488.6 ps through one gate; buffer head to the three
  multipliers' operand registers +331.5 ps. The three-word link buffer absorbs the fan-out.
- The tag lookup: tag macro read, compare, way select to the data macro address +155.0 ps.

Open
----

The deframer packs to about 80% in some 10 um bins, since 4,000 flops share 128 bands; the routing
estimate copes (1.0% over capacity, peak 114% by the south-west corner of the staging macros). Wire length
is still 14% above the unconstrained placement. Nothing after placement was run in these runs.
