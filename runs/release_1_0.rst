Release 1.0
===========

Release 1.0 is commit 1e267b5. From a clean checkout of it, with an empty build folder, we ran the three
steps of a release one after the other (runs ``signoff-8``, ``handoff-3`` and ``release-1``):

.. code-block:: text

   make signoff                                   # 1,910 s
   make handoff                                   # 243 s
   signoff run signoff/hxe.toml --release         # 1,461 s, its own output folder

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``make signoff``: floorplan check after placement, of the ECO output and of the final layout
     - FLOORPLAN CHECK PASS, three times; ``placed-cells`` reported open from ``signoff/pending``
   * - ``make signoff``: equivalence of the final netlist
     - exit 0
   * - ``make signoff``: scan shift, reset check, SLVT share
     - SCAN SHIFT PASS: 17 chains; RESET CHECK PASS (RTL and netlist); SLVT 7.2%
   * - ``make signoff``: the whole sign-off run
     - SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``make handoff``
     - HANDOFF CHECK PASS
   * - ``signoff run --release``
     - SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout stages rebuilt exactly the layout of signoff-7 (the final DEF is the same byte for byte), and the
``record`` check found every figure equal to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed
   figures: bench_cycles=4060 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12
   bench_rx_hit_latency_cycles=5 synth_cells=48468 die_area_um2=31145 core_area_um2=28003
   cell_area_um2=9243.8 wire_length_um=4.9819e+05 power_mw=30.454 period_ns=0.88889
   setup_slack_ns=0.028822 hold_slack_ns=0.007657 ...

The release run passed with one row open in ``signoff/pending``: ``placed-cells``, 56,585 placed cells
against the specification's estimate of about 52,000. It is the project's own row, judged by the floorplan
check rather than by the sign-off command, so it does not show in the release verdict. Its causes are in
``hold_buffers.rst``.

The hand-off views matched those of handoff-2 figure for figure: the Liberty models lie within 3.0 ps of the
block's own timing of every port at both corners, and the plain SDC within 3.5 ps of the project's own
constraints (``handoff.rst``).

Not run in the release: the DRC deck on windows other than its own draw of 65 (``drc_windows.rst`` has ten
more draws of the same layout), ``make bench-size`` (``bench_size.rst``) and ``make model``.
