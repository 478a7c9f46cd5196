Idle power of release 1.4 and the power-recovered level
=======================================================

At rest, with the core clock running and no traffic after reset, the block draws power only in its running
clocks and its leakage. The level ``hxe-lp`` gates the banks that release 1.4 clocks in every cycle, so its
idle power shows what the gates keep off the clock when nothing moves. The figure is not a target.

Run idle-1 ran ``make idle-power`` and ``make idle-power-selftest`` at f8daf04 on the final layouts of a clean
release build of 3e61f62, with ``IDLE_ECO_FLOW`` and ``IDLE_LP_FLOW`` pointing at that build's
``eco/flow`` and ``lp/flow`` folders:

- Release 1.4: ``eco1_final``, the final DEF of signoff-12 byte for byte (sha256 f97f17d2...).
- hxe-lp: ``6_final`` of the same build (sha256 f1f22d1f...).

What ran
--------

For each level the simulator runs the final netlist from X with the kit's cell models without timing and the
macros' models. The testbench (``tests/idle_power_tb.sv``) holds every input but the clocks and resets at 0,
including ``scan_en``, runs ``core_clk`` at 888.889 ps and ``apb_clk`` at 5 ns, and releases ``core_rst_n``
and ``apb_rst_n`` after four cycles of their clock. The dump covers 4,096 core cycles from the first falling
core edge after 500 ns, and the run fails if any valid, ready or credit output moves or is unknown in that
window. OpenROAD then reads the dump (``read_vcd``) onto the final layout with the layout stage's own
parasitics and reports the power at TT with the macros' power-free views (``scripts/idle_power.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - hxe-lp
   * - Window
     - 500.445 to 4,141.334 ns
     - 500.445 to 4,141.334 ns
   * - Core cycles, mean period
     - 4,096, 888.889 ps
     - 4,096, 888.889 ps
   * - Pins annotated from the dump
     - 219,077 of 223,620 (97.97%)
     - 224,486 of 228,212 (98.37%)
   * - Pins with the clock's activity
     - 1,873
     - 1,056
   * - Pins with no activity (macro outputs and their loads)
     - 2,670
     - 2,670
   * - Macro enables low through the window
     - 18 of 18
     - 18 of 18
   * - Clock gates toggling
     - 0 of 275
     - 1 of 257
   * - Register clock pins toggling
     - 1,308 of 12,525
     - 513 of 12,531

The check needs 95% of all cell and macro pins annotated from the dump. The free-running tree takes its
activity from the clock's definition rather than from the dump, at the same rate (2.25 GHz of transitions on
``core_clk``), and is counted as not annotated. The macros' outputs and the pins that they drive get no
activity from either, and the analysis counts no power on them. These nets stay X through the window, since
no macro is read after reset. Setting one macro's output to 0 in a copy of the dump, also split into single
bits, did not change this, so the cause is not how the names are matched. The simulator writes the netlist's
escaped instance names (``u_reorder.g_group[3].g_set[6].tag_field[4]$_DFFE_PP_``) without their backslash, and
the reader finds them. Pins on the bits of the bus ports (``tx_data[5]``) are annotated as well.

Power by part
-------------

Run idle-1, mW at TT:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4
     - hxe-lp
     - Change
   * - Clock tree (buffers and gates)
     - 2.350
     - 2.097
     - -0.253
   * - Registers
     - 1.674
     - 0.686
     - -0.988
   * - Combinational logic
     - 0.000
     - 0.000
     - 0
   * - Leakage
     - 0.054
     - 0.065
     - +0.011
   * - Total without macros
     - 4.078
     - 2.848
     - -1.230
   * - Macros, the specification's figures as assumed
     - 16.500
     - 16.500
     - 0
   * - Total with the macros' figures
     - 20.578
     - 19.348
     - -1.230

The analysis reported for the level::

    Sequential           6.861768e-04 0.000000e+00 6.592789e-06 6.927696e-04  24.3%
    Combinational        0.000000e+00 0.000000e+00 4.390970e-05 4.390970e-05   1.5%
    Clock                6.463347e-04 1.450405e-03 1.441901e-05 2.111159e-03  74.1%
    Total                1.332510e-03 1.450405e-03 6.493996e-05 2.847855e-03 100.0%

The specification gives one figure for each SRAM (4 mW for the 256x256, 2.5 mW for each 256x128, 1.5 mW for
each 64x64, 1 mW for the 256x32 and 0.5 mW for the 64x28), and no figure for a macro at rest. The table
books each of the nine macros at that figure in full, as sign-off does, although every enable (``ce_in`` and
``we_in``, ``wen_in`` and ``ren_in``) is low through the window. The real idle figure of the macros is their
leakage and clock-pin power, which neither the specification nor the kit's views state. The total without
macros is therefore the figure that the layouts decide, and the total with them is an upper bound and an
estimate.

Why the levels differ
---------------------

- At rest every gate of both levels is closed except one of the level's inferred gates, whose bank
  (``u_rx_deframe.picked``, 8 bits) has its enable high after reset.
- In release 1.4, 1,308 register clock pins stay on the running clock. They include the banks whose enable
  synthesis turned into a multiplexer (reorder valid and tag fields, the framer's counts and word registers,
  the applied configuration and the demand queue), with the synchronizers and the pre-multiplier's schedule.
  The level gates most of them and leaves 513. At 1.674 mW over 1,308 pins, a running register clock
  draws about 1.3 uW, near the 1.35 uW per scan flop that the plan used.
- The clock tree saves less (0.253 mW), because the level's gates still take the running clock at their own
  input and the shared tree to the leaves keeps running.
- Leakage rises by 0.011 mW, from the SLVT clock gates and the cells that timing repair took to SLVT, as in
  the workload's record.
- Nothing else moves. The combinational logic shows no switching, since its inputs are constant at rest.

Under the bench's workload (``runs/lp_power.rst``, ref14 against lp-4) the registers drew 4.310 and 3.466 mW
and the clock tree 2.960 and 2.815 mW. At rest the gates remove a larger share, because nearly all of them
stay closed.

Bad case
--------

``make idle-power-selftest`` reads ``tests/cases/idle_power_bad_scope.vcd``, a dump under ``hxe_tb/dut``, onto
the level's layout. The reader annotates none of its pins, and the check ends before the power report::

    idle power: the dump annotates 0 of 228212 pins (0.00%)
    idle power: activity from propagated on 224363 pins
    Error: idle_power.tcl, 51 idle power: FAIL, the dump annotates 0.00% of the pins, below 95%
    idle-power-selftest: the check fails on a dump under another scope

Before the check was moved ahead of the power report, the same bad case went on to report 138 mW from the
analysis's default activities, which is what the share guards against.

Assumed and not run
-------------------

- The simulation has no cell timing, so it shows no glitches. At rest only the clocks toggle, so the effect
  should be small, but it was not measured.
- Registers without a reset and the macros' outputs stay X in the simulation, and the analysis counts no
  switching on X. In silicon they hold some constant value at rest.
- The parasitics are the layout stage's own extraction (``_own.spef``), not sign-off's. Sign-off's power check
  runs only on the bench's workload and was not run at rest.
- Only one window (4,096 cycles from 500 ns) was run. With no data toggling, a longer window should give the
  same rates, but this was not tried.
- Whether the level's layout in this build is lp-4's byte for byte was not checked.
