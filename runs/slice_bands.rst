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

slices-5: release 1.3's pins
----------------------------

slices-4's layout of release 1.3 placed its 34 scan ports over its new chains' ends, so they left release 1.3's
places: ``make grade-frame-check`` failed, and with it the frozen pin goals of the grade and the power level,
whose frames keep release 1.3's pins, and the ECO level's hand-off comparison. With ``FRAME`` in
``flow/settings.tcl`` release 1.3's layout takes release 1.3's frame as those levels do, and its scan ports keep
their places; no other pin moved. The layout met timing at the flow's own figures (setup +26.8 ps, hold +22.9
and +8.5 ps), but came out with 1,905 hold cells against 1,250 and failed the floorplan check:

.. code-block:: text

   FAIL control tile 2,5 of apb_clk at 59.3 120.1 um has no spare flop of its clock within 50 um (nearest 65.7 um)
   FAIL control tile 3,5 of apb_clk at 72.5 120.7 um has no spare flop of its clock within 50 um (nearest 52.5 um)
   FAIL control tile 3,5 of core_clk at 71.6 117.6 um has no spare flop of its clock within 50 um (nearest 50.3 um)
   FAIL 54699 placed cells, 2.2% above the plan's 53540

The three tiles are the APB and load registers against the north edge, under the input queue's bands; in
slices-4 the first of them was 48.1 um from a spare flop, inside the 50 um bound by 1.9 um.

slices-6: the scan rules at every given port
--------------------------------------------

The chains of a frame's level, as of a given north edge, matched to their ports, started on a live flop and
with their port buffers under the ports. Release 1.3's layout: setup +27.2 ps, 1,880 hold cells, 54,546 cells
(+1.9%), and the same three spare findings, the worst at 65.7 um. The grade: setup +12.1 ps, 54,738 cells,
2.2% above the plan. The change was not kept.

slices-7: free rows at the north edge
-------------------------------------

The bands leave the 16 rows at the core's north edge free (``SLICE_NORTH_ROWS``), as the power level's bands
leave 16 at the south edge; a pool whose bands would reach into them has its heights pressed below them in
proportion, since pressing them onto one height left no free site for the projection's bands. Release 1.3's
layout, in two builds side by side, with and without the scan rules of slices-6:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, flow (ps)
     - Hold SS, FF, flow (ps)
     - Cells without spares
     - Spare clusters, cells
     - Worst control tile to spare flop
   * - with the scan rules
     - +31.6
     - +26.5, +9.5
     - 53,932 (+0.7%)
     - 19, 304
     - 33.7 um
   * - without them (kept)
     - +27.5
     - +21.4, +9.3
     - 54,042 (+0.9%)
     - 19, 304
     - 33.6 um

Both pass the floorplan check, at release 1.3's bound of 35 um, which the base level takes again. The build
without the scan rules is kept: it changes no other level, so the grade, the derivative and the power level
keep slices-4's layouts byte for byte (final DEFs 9fac21f6, f212c0be and a80ab210), and their settings keep the
north rows in the bands. Release 1.3's final DEF is 0afd9f35, and the ECO, made again on it by the same script,
takes six spares from clusters 11 and 12 and changes 14 nets (setup +22.9 ps, hold +21.4 and +9.3 ps at the
flow's own timing). The derivative's bound is release 1.3's 35 um again, which its worst tile, 33.9 um, meets.

signoff-17: the load stream's port registers
--------------------------------------------

The clean build of slices-7's commit gave the same five final DEFs, and its ``make signoff`` stopped at release
1.3's level:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 800 s
           fail port_skew/func/SS/core_clk: 0.067822 ns (at most 0.044444), u_link_load.g_beat[1].g_full.beat_data[3]$_DFF_P_/CLK at 0.3499, mean 0.2821; 128 of 1721 port registers over
   SIGNOFF FAIL hxe (not signed off): 27 passed; failed: clocks

The load stream's 288 beat registers sit behind their five beat gates in a column from the north edge down to
the link store, and reached their clocks at 292.5 to 349.9 ps against a mean of 282.1 ps at SS. The tree's
sizing pass gives lightly loaded buffers smaller sizes, 10 to 20 ps slower each, which is what took release
1.3's skew from 28.4 to 76.3 ps (``runs/clock_skew.rst``), and here it fell on the gated branches of port
registers. The other four levels' sign-offs did not run.

slices-8: the balanced tree
---------------------------

Release 1.3's layout keeps the builder's BUFx12f, as the grade and the derivative do. Its placement and spares
are slices-7's; its tree has 434 BUFx12f, and the flow's own timing gives setup +34.0 ps and hold +25.8 and
+7.5 ps, with 1,692 hold cells against 1,551 and 54,180 cells without spares (+1.2%). Sign-off's ``clocks``
check alone on this layout passed (16 of 16 items). The power-recovered level keeps its sized tree, whose
power its goal rests on, and its layout.

What is lost and what was not run
---------------------------------

- The spare clusters hold 304 cells in release 1.3's layout, 0.56% of the placed cells against the plan's
  budget of about 1%, and 240 to 336 in the other levels. A band that spans only its own bank's columns would
  free rows, but it changes every band and was not tried.
- The grade's control tiles keep a bound of 45 um (worst 39.6 um) and the power level's 36 um (worst
  35.6 um); the free north rows were not tried on them.
- The scan rules at given ports (slices-6) stay with the derivative alone, so the chains of the other levels
  can still start on a flop whose D is tied.
- The figures above are the flow's own timing; the sign-off runs of these layouts are in
  ``runs/release_1_8.rst``.
