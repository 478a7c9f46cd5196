Bench at both multiplier counts
===============================

The design builds with ``NUM_CMUL`` (K) = 3 or 6 complex multipliers, and the block is built at 6. The
bench's pre-multiply bound was written for K = 6, so the bench failed by design on a K = 3 build. The bench
now takes K as its own parameter ``NUM_CMUL``, derives its bounds from it, and measures the staging spacing
that the interface specification gives (Transmit, Throughput and latency). We ran it at K = 6 under the
sign-off command (run ``bench-k6``) and at K = 3 with ``make bench-size`` (run ``bench-k3``).

How the bench learns K
----------------------

The ports do not show K. Sign-off's design check refuses a bench that passes a parameter to the design or
reads one from inside it. We tried both on a copy of the repository:

.. code-block:: text

   fail bench/parameters: 1 overrides of the design's parameters: tb/hxe_tb.sv:76 hxe #
   fail bench/inside: 1 places where the bench reaches inside the design: tb/hxe_tb.sv:34 dut.NUM_CMUL

So ``hxe_tb`` has a parameter ``NUM_CMUL`` whose default, 6, is the design's own default, and it is never
passed on. ``make bench-size`` adds a second top, ``tests/cases/hxe_tb_size.sv``, which passes its
``NUM_CMUL`` to the design, and the simulator sets the parameter in both tops from one value. A bench value
other than 3 or 6 fails the run.

Bounds
------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Before
     - Now
   * - pre-multiplier burst, spinors taken with the input queue full
     - workload
     - 18/6 + 0.25 cycles
     - 18/K cycles, exactly
   * - sustained backward stream over three sweeps
     - workload
     - 4.25 cycles
     - max(18/K, 4) + 0.25 cycles
   * - packets for different staging memories
     - latency
     - not measured
     - 18/K cycles, exactly
   * - packets for one staging memory
     - latency
     - not measured
     - max(18/K, 4) cycles, exactly

``FIGURE premul_interval_cycles`` keeps its format, so the locked goal still reads it.

Staging spacing
---------------

The latency run now sends backward spinors back to back from an idle pipeline, in two orders. On an idle
link whose partner link is idle, the first word follows the packet's last staging row by a fixed count, so
the spacing of first words is the spacing of the packets into staging.

- Faces 1, 3, 5 and 7 go to four different staging memories. The three gaps between first words are the
  spacing for different memories.
- Faces 1, 1 and 3 put two packets into staging memory 0. The second packet's own first word waits for the
  first packet's 16 words, so we read it from the face 3 packet behind it: the span from the first face 1
  packet to the face 3 packet, less the spacing of faces 1 to 3 from the first order.

Only ports are used, so the check runs unchanged on netlists. Forward faces bypass the multipliers, and the
specification gives no spacing for them, so they are not measured.

The check was seen to fail. With the bench at K = 3 and the design at 6 it failed with four errors
(``packets for different staging memories 3 cycles apart, expected 6``), and with the bench at 6 and the design
at 3 the workload and latency runs both failed. On a scratch copy of the design in which a packet waits for
every row of the one before it, the same-memory spacing became 7 cycles and the run failed:

.. code-block:: text

   staging, faces 1 1 3: face 3 starts 10 cycles after the first face 1
   ERROR 1 at cycle 2677: packets for one staging memory 7 cycles apart, expected 4

Results
-------

``bench-k6`` is sign-off's bench check (Verilator, the twelve runs of ``design.json``). ``bench-k3`` is
``make bench-size``, the same twelve runs in the simulator with the design and the bench at K = 3. A
``make bench-size BENCH_SIZE_CMUL=6`` run in the simulator gave the same figures as ``bench-k6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - K = 6 (bench-k6)
     - K = 3 (bench-k3)
   * - ``premul_interval_cycles``
     - 18/K
     - 3
     - 6
   * - ``sustained_link_interval_cycles``
     - links drain one packet in 4
     - 3.97
     - 6.00
   * - ``staging_different_cycles``
     - 3 at K = 6, 6 at K = 3
     - 3
     - 6
   * - ``staging_same_cycles``
     - 4 at K = 6, 6 at K = 3
     - 4
     - 6
   * - ``tx_latency_cycles``
     - at most 17 (the design gives 12 and 14)
     - 12
     - 14
   * - ``rx_hit_latency_cycles``
     - at most 8
     - 5
     - 5
   * - workload cycles (``FIGURE cycles``)
     -
     - 4060
     - 5159

Forward faces give 10 cycles of transmit latency at both sizes. The K = 3 workload run failed before this
change and passes now:

.. code-block:: text

   before  ERROR 1 at cycle 7121: pre-multiplier took spinors 6.00 cycles apart, more than 3.25
           ERROR 2 at cycle 7121: sustained backward packets 6.00 cycles apart, more than 4.25
   after   FIGURE premul_interval_cycles 6
           INFO sustained_link_interval_cycles 6.00
           BENCH PASS

Sign-off, at K = 6:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 32 s
   figures: bench_cycles=4060 bench_premul_interval_cycles=3 bench_tx_latency_cycles=12 bench_rx_hit_latency_cycles=5
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 158 s

Coverage is 99.7% of lines and 99.5% of branches, and 30 of 30 mutants and 20 of 20 in control logic are
caught.

Commands
--------

.. code-block:: text

   signoff run signoff/hxe.toml -j 4 --only lock,design,bench
   signoff run signoff/hxe.toml -j 4 --only mutants,coverage
   make bench-size

The two sign-off runs had output folders of their own. ``make bench-size`` writes a log for each run to
``build/bench_k3/`` and fails when any run does not exit 0 with BENCH PASS as its last line. It is not part
of ``make test``.

Misses and what was not run
---------------------------

- No miss. The design meets the specification's staging spacing at both sizes.
- Sign-off's gate-level check was not run. We ran the twelve runs at K = 6 in the simulator on the final
  netlist, without delays and from a random start, and all passed. No K = 3 netlist exists, so K = 3 is
  checked on the RTL only.
- Coverage and mutants were run at K = 6 only.
- The same-memory spacing is measured only for link 1 and is derived from a span, because the second
  packet's own first word is held back by its link.
- The bench cannot see K. A build whose K differs from the bench's value fails the latency run through the
  staging checks, as seen above, but the bench does not name the cause.
