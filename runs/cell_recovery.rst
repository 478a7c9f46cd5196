Cell and power recovery for release 1.1
=======================================

Release 1.0 ended at 56,585 placed cells against the specification's estimate of about 52,000, and drew
30.45 mW at the workload, 13.9 mW of it in the logic and its clock. The count by cause is in
``runs/cell_classes.rst`` and the power by part in ``runs/power.rst``. This record covers the fixes, each at
its cause, the runs that judged them, and the layout of release 1.1 (runs ``tie`` and ``signoff-9``) against
release 1.0 (``signoff-8``). The clock, port budgets, uncertainty, OCV, hold margins, outline and starting
utilisation are those of release 1.0.

Causes and fixes
----------------

- **Buffers of the placement's own repair passes (1,834 left of 2,903).** Timing-driven global placement
  keeps the buffers of the repair passes that it runs at overflows of about 0.34 and 0.18, for a spread that
  the slice placement and the incremental passes then change. Global placement now keeps none
  (``-keep_resize_below_overflow 0``), and repair buffers the nets once the cells are legal. At placement,
  repair then added 710 buffers for slew on 483 nets and 558 for setup, against 2,903 kept before.
- **Scan-enable tree (1,004 buffers).** The clustering cut groups in halves until each was at or under the
  fan-out of 24, so groups averaged 13.6 pins. It now cuts where the share of pins matches the share of
  groups, so each is near full, and a group is 64 enable pins on a BUFx12f. The enable is held in both modes,
  so the only bound is the 320 ps slew limit at SS: 64 pins are 65 fF, and with the group's wire a BUFx12f
  stays near 120 ps by the library's table. The tree is 196 buffers in release 1.1 (204 in run ``tie``).
- **Hold cells at the routing stage (1,910 of 3,113).** The router's hold repair pads every endpoint that
  meets the margin narrowly, beyond the margin that the plan derives. At global route only 406 endpoints
  were under 9 ps at FF and 9 at SS, yet 1,951 cells went onto some 1,700 endpoints, one or two each. The
  router's option that limits repair to the endpoints under the margin is set in its hook
  (``tools/router_hook.tcl``); the margins are unchanged.
- **Setup repair on global routes.** Where the global routes met setup, repair still resized and swapped
  thousands of cells to faster thresholds for the margin that it keeps in hand (5,972 threshold swaps in one
  run, SLVT share 6.7% to 14.5%), and the faster short paths took hold cells. It now runs only where the
  global routes show a miss; setup gained 7 to 19 ps from global to detailed routes in these runs.
- **Tie cells (352 added).** Repair gives every constant pin a tie cell of its own, 256 of them on the
  staging register files' write masks, whose 64 pins lie within 6 um of one edge. One tie cell now serves a
  macro's pins of one value, and its net is kept from later repair: 259 tie cells fewer.
- **ECO against the wrong extraction.** Run ``cand1`` kept 5.3 ps of hold at FF on the router's own
  extraction but read 2.8 ps at sign-off, below the 5 ps that the block keeps for the top level. Sign-off
  extracts with OpenROAD's extractor and the platform's via resistances; the router's own extraction read
  hold at FF up to 4.7 ps better than it on the same layout (p99 3.3 ps, worst at the reorder data macros'
  write data). The ECO stage now repairs on OpenROAD's extraction of the routed DEF, whose SPEF is the same
  size to the byte as sign-off's.
- **Power: idle link words and event counters.** See ``runs/power.rst``. The deframers take a word only with
  ``rx_valid`` and each event counter is clocked only on its event, through 27 new clock gates. Synthesis
  gives 353 cells more, 27 of them the gates; the rest is the counters' and deframers' logic mapped anew.

Runs
----

All runs but the sign-off runs are the layout stages at 4 threads. Stage counts leave out tie cells; the
placed counts, as sign-off and the floorplan check count them, add them (354 before run ``tie``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change (cumulative where marked +)
     - Placement
     - Final (stage count)
     - Setup, hold FF (own extraction)
     - Outcome
   * - release 1.0
     - (signoff-7 layout)
     - 53,803
     - 56,231
     - +25.2, +8.1 ps
     - 56,585 placed
   * - ``gpl0``
     - global placement keeps no repair buffers, hold repair only under the margin, setup repair on global
       routes only on a miss
     - 52,090
     - 53,721
     - +25.0, +5.5 ps
     - kept
   * - ``se``
     - scan-enable groups of 64 on BUFx12f, alone
     - 52,996
     - not run
     - -56.2 ps after the clock tree
     - kept with the others (setup recovered in ``comb``)
   * - ``comb2``
     - + both of the above
     - 51,227
     - 53,059
     - +19.1, +5.3 ps
     - kept; ``cand1`` signed it off in part
   * - ``ports2``
     - + no port buffers
     - 50,683
     - 53,230
     - +50.3, +5.8 ps
     - dropped: repair put back buffers on 324 more slew misses and 171 cells more in all
   * - ``comb3``
     - + macros clocked one tree level earlier
     - 51,227
     - 52,862 (routed)
     - hold -21.9 ps at the clock tree, SLVT 14.9%
     - dropped: hold still missed by 21.9 ps after the clock tree stage's repair, and setup repair on the
       routes took the SLVT share to 14.9%, for 190 cells fewer than ``comb2`` at the routed stage
   * - ``comb4``
     - + hold cells kept behind the input ports' buffers
     - 51,227
     - 53,205
     - +16.6, +5.1 ps
     - dropped: 146 cells more and no setup gain at the worst path, see below
   * - ``ctsbuf``
     - + clock buffers of four sizes
     - not rerun
     - 53,287 (routed)
     - hold -10.2 ps at SS after repair
     - stopped: more tree buffers (514) and hold not repaired
   * - ``cand2``
     - + power gates, clipped slice record, ECO on OpenROAD's extraction
     - 52,006
     - 53,759
     - +35.3, +6.3 ps
     - kept; 54,113 placed
   * - ``tie``
     - + one tie cell a macro and value
     - 51,747
     - 53,445
     - +33.2, +6.8 ps
     - kept; 53,540 placed, the planned size

Runs ``comb`` (``gpl0``'s placement change with the scan-enable groups, to the clock tree: 51,227 cells
placed, setup +17.4 ps after the tree) and ``ports`` (``comb`` without port buffers: 50,683 placed, -46.8 ps
after the tree) were carried on, with the hold changes, as ``comb2`` and ``ports2``.

In run ``comb2`` three delay cells still stood between ``sp_in_data[193]`` and its port buffer, ahead of all
eleven loads (78.6 ps at SS), but the port's worst setup path had 88.1 ps of slack, and 81.3 ps was the worst
of any ``sp_in`` path. Keeping hold cells behind the port buffers (``comb4``) cost 146 cells for slack that no
path needed, so it was not taken.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 differs from run ``tie`` in one RTL change made after it: the event counts became registers of
their own, so that sign-off's reading of the RTL maps them to flops. Its layout has 53,442 placed cells, 98
fewer than run ``tie``. Counts by ``scripts/cell_classes.py``; the other figures from sign-off (signoff-8
and signoff-9).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - synthesis, logic
     - 35,446
     - 35,927
   * - synthesis, registers
     - 12,464
     - 12,464
   * - port buffers
     - 930
     - 936
   * - scan-enable tree
     - 739
     - 196
   * - repair buffers (``rebuffer``, ``load_slew``)
     - 2,711
     - 2,045
   * - rebuilt logic
     - 412
     - 381
   * - clock trees
     - 418
     - 441
   * - hold cells
     - 3,113
     - 958
   * - tie cells added by repair
     - 352
     - 94
   * - placed cells
     - 56,585
     - 53,442
   * - cell area (um2)
     - 9,243.8
     - 9,116.7
   * - power at the workload, TT (mW)
     - 30.45
     - 29.45
   * - worst setup slack, func SS (ps)
     - +28.8
     - +69.6
   * - worst hold slack, FF and SS (ps)
     - +7.7, +22.3
     - +5.2, +20.7
   * - SLVT share
     - 7.2%
     - 17.7%

The synthesized logic grew by 481 cells with the power gates of the RTL (``runs/power.rst``). The plan takes
run ``tie``'s 53,540 cells, 3.0% above the estimate, as its size, with the cause of each class (the plan,
section Planned size); release 1.1 is 0.2% under it. The SLVT share rose to 17.7%, within the 28% cap,
because setup repair on the global routes found a miss in this layout and ran.

What was not run
----------------

- Each change was judged in combination with the others; ``se`` alone was stopped at the clock tree.
- The clock tree with smaller buffers was judged only to the routed stage; a timer session on release 1.0
  estimated up to 0.74 mW from it (``runs/power.rst``), which stays open.
- Counts move by some hundreds of cells with small changes upstream: ``cand2`` added 353 cells of synthesis
  and 700 in all against ``cand1``, the rest from repair on a different placement. The planned size leaves
  2% for that.
- The floorplan was not changed. The reorder unit's logic lies about 100 um east of its data macros, which
  cost 38 repair buffers in release 1.0 (run ``cells-count``); moving the macros or giving the unit a region
  was left for a later release.
