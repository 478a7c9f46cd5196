Sign-off pass
=============

Run ``signoff-5``: the whole ``signoff run signoff/hxe.toml --record`` on the build of signoff-4 (the clean
checkout at commit 034813e, whose ``make signoff`` had passed the project's own checks and every sign-off
check but the record of the figures), with 6 cores in 19 minutes. It wrote the figures of this layout to
``runs/signoff.csv``.

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=4060 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12
   bench_rx_hit_latency_cycles=5 synth_cells=48468 die_area_um2=31145 core_area_um2=28003 cell_area_um2=9858.2
   wire_length_um=4.8283e+05 power_mw=31.098 period_ns=0.88889 setup_slack_ns=0.023774 hold_slack_ns=0.010118
   timed_endpoints=52866 exceptions=8 excepted_endpoints=356 max_delays_ns=0.88889
   SIGNOFF PASS hxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal signoff-4's, as the layout is the same. The checks that are not applicable: nothing is
frozen (no ECO has been asked for), no view is listed as rebuilt, the kit has no antenna rules, the block
holds no hardened block, no fault of the project's own is planted, and the record was written rather than
compared. The pending list holds one row of the project's own, on the locked planned cell count.
