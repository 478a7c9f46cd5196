Slice bands for every datapath register
=======================================

The specification asks for every datapath register between the west and east ports to be placed in bit
slices and to stay in its band. Up to release 1.7 the slice placement and the floorplan check selected banks
by four name prefixes (``opnd_``, ``prod_``, ``sum_``, ``pkt_``), 7,249 registers, and left 2,392 datapath
registers without a band: the input queue (856), the projection's sums and scale (224), the prefetched link
words (864) and the rebuilt spinor (448). Release 1.8 selects banks by the patterns of ``SLICE_BANKS`` in
``flow/settings.tcl``, read by the placement and the check alike, and lays out every level again.

slices-1: the check on release 1.7's layouts
--------------------------------------------

The check of commit d1356cb, which knows the new banks, on release 1.7's final layouts rebuilt from commit
ada0485 (final DEFs afa3aaa9, f97f17d2, 79672479, 9ed5b29f and f1f22d1f, the release's own):

.. code-block:: text

   slices: 7249 of 9641 registers of 221 banks inside their bands
   FAIL register u_tx_in.g_entry\[0\].beat0\[0\]$_DFF_P_ has no slice band
   FLOORPLAN CHECK FAIL: 2392 findings

All five levels fail alike with 2,392 registers without a band (the ECO level and the power level show their
own extra findings, since they were run without their ECO record and pending key).

slices-2: the first layouts with the new banks
----------------------------------------------

Commit d1356cb. Every level placed 9,641 registers of 232 banks in their bands and met setup and hold at the
flow's own timing, but the spare check failed on every level. The bands grew from 78% to 82% of release 1.3's
core, and the tiles that failed were tiles of the control units whose registers were slice registers (the
reorder's packet registers and the link words): no free two-row site lay near them, so their clusters fell
within 8 um of others and were dropped.

.. code-block:: text

   hxe        FAIL control tile 2,4 of core_clk at 56.3 96.5 um has no spare flop of its clock within 35 um (nearest 67.8 um)
   hxe-1g25   FAIL control tile 2,4 of core_clk at 54.6 97.8 um ... within 45 um (nearest 72.3 um)
   hxe-square FAIL control tile 2,5 of core_clk at 58.0 110.3 um ... within 45 um (nearest 57.8 um)
   hxe-lp     FAIL control tile 5,2 of core_clk at 119.8 53.3 um ... within 35 um (nearest 45.8 um)

Tile 2,4 of release 1.3 held 43 registers of ``u_link_fetch``, all of them link words.

slices-3: control tiles of control registers
--------------------------------------------

Commit f502228. A control tile counts only the control units' registers that are not slice registers, in the
spare placement and in the check. The grade and the derivative then pass at 45 um and the power level within
35.5 um. Release 1.3's APB and load tile at the north edge (3,5), under the input queue's bands, keeps its
nearest spare flop at 48.2 um, so release 1.3's bound is 50 um. In this run the speed grade missed setup by
2.4 ps at the flow's own timing: the load stream's beat gates 0 and 1 came out of sizing as ICGx8DC at RVT, with
about 110 ps of setup, and ``ld_valid`` reached them 5.6 ps late on the final extraction (path causes, port
budget). The grade's ECO stage now gives a clock gate whose enable misses setup an SLVT ICGx4, with about 40 ps
of setup, as release 1.5's placement repair had done for the same gates.

The design review of the change (eighth round, S1 to S9) found that the spare self-test no longer failed at
50 um, that the projection's face, site and parity registers (12) had no band, that the record could list a
register that no bank selects, and that the lower spare reach is a real loss.

slices-4: the layouts of release 1.8
------------------------------------

Commit 4ffa9f5 adds the projection's header (9,653 registers of 235 banks), a register without indices as a
bank of one bit, the record check, spare tiles taken by pattern, the bad cases, and a bound of 36 um of the
power level's own. The layouts build byte for byte at eight threads (release 1.3's final DEF 88e5ceee in the
working build and in a clean clone).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, flow (ps)
     - Hold SS, FF, flow (ps)
     - Cells without spares
     - Slice registers in band
     - Spare clusters, cells
     - Worst control tile to spare flop (bound)
   * - hxe (release 1.3's function)
     - +29.0
     - +25.8, +9.3
     - 54,067 (release 1.7: 54,157)
     - 9,653 of 9,653 (7,249)
     - 15, 240 (26, 416)
     - 48.1 um (50 um; release 1.7: 33.7 of 35 um)
   * - hxe-1g25
     - +13.5
     - +13.6, +8.9
     - 54,575 (54,380)
     - 9,653 of 9,653
     - 15, 240 (22, 352)
     - 39.6 um (45 um)
   * - hxe-square
     - +27.9
     - +29.6, +9.3
     - 53,910 (53,758)
     - 9,653 of 9,653
     - 21, 336 (23, 368)
     - 33.9 um (45 um)
   * - hxe-lp
     - +20.0
     - +35.9, +16.7
     - 55,677 (56,764)
     - 9,653 of 9,653
     - 17, 272 (28, 448)
     - 35.6 um (36 um; release 1.7: 35 um)

The ECO took six spares from clusters 13 and 9 and changed 14 nets, 14 of them routed again, as before. In
this layout no clock gate of the grade missed its enable, so the grade's gate swap changed nothing.

What is lost and what was not run
---------------------------------

- The spare clusters fall from 416 to 240 cells in release 1.3's layout, 0.44% of the placed cells against
  the plan's budget of about 1%, and the north-edge control tile is 48.1 um from a spare flop. A band that
  spans only its own bank's columns would free rows, but it changes every band and was not tried.
- The figures above are the flow's own timing; the sign-off runs of these layouts are in
  ``runs/release_1_8.rst``.
