First synthesis at full size
============================

Synthesis of the whole RTL at the slow corner with LVT, RVT and SLVT cells, the functional constraints and
registers kept by name, at commit 7dc356b.

.. list-table::
   :header-rows: 1

   * - NUM_CMUL
     - Cells
     - Cell area (um2)
     - SLVT share
     - Estimated slack (ps)
     - Placed cells
   * - 3
     - 38,987
     - 6,213
     - 3.9%
     - +10
     - 42,172
   * - 6
     - 47,568
     - 7,442
     - 3.9%
     - +2
     - 51,363

The placed counts come from the placement runs of ``place_slices.rst`` (scan flops swapped, taps, buffers
and repair included). NUM_CMUL = 6 comes nearest the planned 52,000 placed cells (1.2% under), so it is the
design's setting; NUM_CMUL = 3 would be 19% under.

The estimate includes the buffers that synthesis leaves to layout. The plain timing report of the same
netlist reads -230 ps, all of it on nets that layout buffers, the worst a 69-load control net of the
pre-multiplier's row schedule into the staging write data. The worst estimated paths were the input queue's
read pointer into the projection register (838 ps arrival, 848 ps required) and the multipliers' carry-save
product stage.
