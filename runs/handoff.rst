Hand-off views as the top level reads them
==========================================

Runs ``handoff-1``, ``handoff-2`` and ``handoff-4``: ``make handoff`` and ``make handoff-selftest`` on copies
of the final layout, with ``FLOW_THREADS=4`` (``handoff-3`` is release 1.0's, in ``release_1_0.rst``). handoff-1 read the layout that the final stage wrote at 19:57, and handoff-2
the one that it wrote at 22:07, after the hold repair of commit a7fdf16. handoff-4 read the layout of release
1.0, whose database and DEF are the same byte for byte as handoff-2's, with the clock pins and the shift mode
added to the check and ``make scan-enable-arrival`` run beside it. It ran on a copy because the flow scripts
had changed since that layout was built, so make would have built a new layout first. The figures below are
handoff-2's unless a line names another run. handoff-4 gave the same figures as handoff-2 in every comparison
that both made.

Constraints
-----------

Until now the hand-off SDC was the functional file with its sourced files written in line, so it still
sourced the sign-off helper and placed the port budgets with ``at_mean_arrival``. The top level's tools
have neither. ``scripts/handoff_sdc.tcl`` now runs each mode's file in the timer, on the final netlist and
the hand-off parasitics with both corners loaded, and writes every SDC command back with its objects by
name. Tcl variables, loops and the helper leave nothing in the output, and each comment stays above the
command that it explains, so every exception keeps its reason. The result is ``hxe_func.sdc`` and
``hxe_shift.sdc``.

The helper does not resolve to a number. It names the register clock pin nearest the mean clock arrival,
and the budget counts from that pin's arrival at each corner. The mean arrival of ``core_clk`` is 231.1 ps
at SS and 139.5 ps at FF, so one number would put the budgets 92 ps wrong at one of the corners. The
hand-off files therefore keep ``-reference_pin`` with the pin that the helper picks with both corners
loaded, and give the mean arrival at each corner in a comment above the first budget of each clock. Both
are plain SDC and need no helper.

We read each file into OpenSTA (``sta``) with the final netlist and parasitics, one corner a session as
sign-off does, next to the project's own file. Neither gave a warning while the constraints were read. The
constraints that the timer wrote back (``write_sdc``) were the same line for line but for the reference
pins, which the project's file picks for each corner alone.

.. list-table:: Hand-off constraints against the project's own (project / hand-off, ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
     - Port checks
     - Largest port difference
   * - func
     - SS
     - 25.41 / 25.41
     - 23.35 / 19.85
     - 3,748
     - -3.50 (``sp_in_data[60]`` hold)
   * - func
     - FF
     - 207.10 / 205.39
     - 8.14 / 8.14
     - 3,748
     - -1.72 (``ld_data[14]`` setup)
   * - shift
     - SS
     - 584.62 / 584.62
     - 28.82 / 28.82
     - 1,642
     - +0.83 (``dem_site[0]`` setup)
   * - shift
     - FF
     - 735.06 / 735.06
     - 8.70 / 8.70
     - 1,642
     - -0.92 (``rx_data[122]`` setup)

A port check is one of the four slacks of a port (setup and hold, rising and falling). The differences come
from the reference pin alone: at SS the pin picked for both corners arrives 3.5 ps before the one picked for
SS, which costs inputs and gives outputs that much. On handoff-1's layout the largest difference was 0.49 ps.

Views as the top level reads them
---------------------------------

``scripts/check_handoff.py`` reads the views as a top-level flow does:

- The LEF in OpenROAD with the kit's technology LEF. Every port has one pin of the netlist's direction, on
  the edge that its pin order gives, on a pin layer of that edge, in file order from north to south and
  evenly spread. Every pin, the north edge's included, has exactly the layer and rectangle of the final DEF.
- The GDS in KLayout, with the layer map of the kit's technology file. Its only top cell is ``hxe``, its
  extent and its die-area shape equal the LEF's outline, and every LEF pin shape is a pin shape of the GDS
  with the pin's name as a label inside it, with none left over.
- The SS and FF models in OpenSTA under a top module that wires each pin of ``hxe`` to a port of the same
  name, with the functional hand-off SDC.

The boundary arcs are compared by timing. In the top session and in the block's own timing every budget
becomes a delay of 0 from its clock's edge at the clock port, so a port's slack then differs between the two
exactly as its arc does. All else, drivers, loads, derates and uncertainty included, is the hand-off SDC.
The model's arcs come without derates, so the top derates them like any cell. The block's own timing is the
final database with the SS or FF parasitics in the router, which also writes the models. The check also
times the final netlist in OpenSTA.

The tolerance is 5 ps, half the hold uncertainty. The model tabulates each arc over the slews and the load,
and at the top the driver sees the model's lumped pin capacitance where in the block it sees the port's RC
wire. These gave 3.0 ps at most (2.3 ps on handoff-1), on a few inputs whose nets are long.

.. list-table:: Largest differences, model against the router's timing of the block (slack with zero budgets, ps)
   :header-rows: 1

   * - Corner
     - Port
     - Check
     - Block
     - Model
     - Model - block
   * - SS
     - ``sp_in_data[205]``
     - setup, falling
     - 752.31
     - 749.34
     - -2.96
   * - SS
     - ``sp_in_data[205]``
     - setup, rising
     - 770.08
     - 767.42
     - -2.66
   * - SS
     - ``sp_in_data[205]``
     - hold, falling
     - -119.27
     - -116.73
     - +2.54
   * - SS
     - ``sp_out_ready``
     - setup, falling
     - 691.69
     - 689.38
     - -2.31
   * - FF
     - ``sp_in_data[205]``
     - setup, falling
     - 817.49
     - 814.50
     - -3.00
   * - FF
     - ``sp_out_ready``
     - setup, falling
     - 770.56
     - 767.80
     - -2.75
   * - FF
     - ``sp_in_data[205]``
     - setup, rising
     - 836.74
     - 834.14
     - -2.60
   * - FF
     - ``sp_in_data[205]``
     - hold, falling
     - -90.45
     - -87.86
     - +2.59

A positive difference is a model more optimistic than the block. Of the 3,736 checks a corner, 22 (SS) and
26 (FF) differ by more than 1 ps. Outputs stay within 0.9 ps.

Against OpenSTA's own timing of the block the model is at most 2.6 ps optimistic, which the check holds to
the same 5 ps. It is more than 5 ps pessimistic on 25 checks of ``apb_paddr``, ``sp_in_data[200]``,
``sp_in_data[201]`` and ``ld_valid`` at both corners, by 23.0 ps at most (``apb_paddr[1]`` hold at SS). On
those paths the router and OpenSTA time gates that drive long nets with slow slews differently: on
handoff-1 one AO32x1 in the fan-out of ``apb_paddr[8]`` took 69 ps in the router and 89 ps in OpenSTA. The
model carries the router's figures, so the top level sees these ports no better than sign-off did.

Clock pins
----------

Each clock pin of a model carries four arcs: ``minimum_period``, ``min_pulse_width`` (high and low, over the
pin's slew), and ``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and latest insertion delay.
The clock-to-output and setup and hold arcs of the other pins count from the clock pins, so the port
comparison above already holds them to the block, since it times every port from its clock's edge at the clock
port. Before handoff-4 the clock pins' own arcs were not checked.

They are now compared by timing as well, at both corners, with the same constraints and the same 5 ps as the
ports:

- least period: in the block, ``report_clock_min_period`` over its own register paths; at the top, the
  minimum-period check on the model's pin;
- pulse slack of each level: the worst pulse-width check over the clock pins of the block's flops and clock
  gates (the macros' views have none), against the check on the model's pin;
- insertion delay: ``report_clock_latency`` in the block, and at the top with the model's internal latency,
  earliest and latest for each edge.

The model writer counts no clock reconvergence pessimism in the pulse widths and no derates in the insertion
delay. Both views are timed the same way for the comparison, and the block's pulse slack with CRPR is reported
beside it. The top session for the clock pins runs in the router, since OpenSTA 3.1 reports no pulse-width check
on the model's pins.

.. list-table:: Clock pins of ``core_clk``, model against the router's timing of the block (handoff-4, ps)
   :header-rows: 1

   * - Corner
     - Figure
     - Block
     - Model
     - Model - block
   * - SS
     - least period
     - 863.67
     - 863.68
     - +0.01
   * - SS
     - high pulse slack (block with CRPR 335.36)
     - 313.57
     - 315.34
     - +1.77
   * - SS
     - low pulse slack (block with CRPR 317.64)
     - 300.85
     - 300.55
     - -0.30
   * - SS
     - insertion, rising edge, earliest and latest
     - 209.81, 258.11
     - 209.92, 258.24
     - +0.11, +0.13
   * - FF
     - least period
     - 514.66
     - 514.66
     - +0.00
   * - FF
     - high pulse slack (block with CRPR 393.17)
     - 380.94
     - 381.49
     - +0.55
   * - FF
     - low pulse slack (block with CRPR 377.83)
     - 365.94
     - 365.88
     - -0.06
   * - FF
     - insertion, rising edge, earliest and latest
     - 125.46, 155.07
     - 125.62, 155.23
     - +0.16, +0.15

Of the 28 figures (two clocks, seven figures, two corners) the largest difference is +2.69 ps, the high pulse
slack of ``apb_clk`` at SS. Against the block's own pulse-width checks with CRPR the model is up to 20.02 ps
pessimistic (``core_clk`` high, SS), which the integration notes state.

Shift mode
----------

There is no Liberty model of the shift mode. The functional constraints hold ``scan_en`` at 0, so its model has
no arc on ``scan_en``, and the shift constraints hold it at 1, so a shift model would have none either. With
``scan_en`` at 1 the flops take SI instead of D, so a functional input keeps only part of its paths in shift,
and its functional arc has no counterpart there. The scan ports, though, run to the first flop's SI pin and from the last flop's output of each chain in
both modes, and the functional model times them (they were among the 7,472 checks above).

The check therefore times the functional model under a top module with the shift hand-off SDC, with zero
budgets, in OpenSTA, and the block in the shift mode in the router, and compares ``scan_in`` setup and hold and
``scan_out`` clock-to-output of all 17 chains, rising and falling, at both corners: 272 checks. The largest
difference in handoff-4 was -0.76 ps (``scan_out[13]`` late fall at SS). The shift mode's least period and
pulse widths at 100 MHz are not compared.

Resets
------

``core_rst_n`` and ``apb_rst_n`` stay out of the comparison: the block bounds them by ``set_max_delay
888.889 -ignore_clock_latency`` from the port and checks no hold on them, which no Liberty arc can state. The
model writer has no place for a comment of our own either, so the integration notes give the bound that the
top level must keep, one line a port. In handoff-4 the router timed each bound on the final database with the
hand-off SDC and the SS parasitics (``report_checks -from`` each port):

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_core_reset_sync.meta$_DFF_P_
      6.6   66.5 ^ u_core_reset_sync.meta$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    888.9  888.9   max_delay
    -44.0  844.8   library setup time
           778.4   slack (MET)
   Startpoint: apb_rst_n (input port)
   Endpoint: u_apb_reset_sync.meta$_DFF_P_
      0.6   40.8 ^ u_apb_reset_sync.meta$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    888.9  888.9   max_delay
    -36.8  852.0   library setup time
           811.2   slack (MET)

Scan-enable arrival
-------------------

``make scan-enable-arrival`` (``scripts/scan_enable_arrival.tcl``) runs the router on the final database with
the SS cells and the hand-off SS parasitics, reads the project's shift constraints, sets ``scan_en`` free with
an input delay of 0 from each shift clock's edge and keeps its BUFx2 driving cell. It follows the net from the
port through buffers and inverters, whatever their names, and fails if it meets any other load, a scan-enable
pin reached inverted, no scan-enable pin, or a pin without an arrival or a check. Its report and a list of
every pin's figures go to ``build/handoff/scan_enable_arrival.rpt`` and ``.tsv``. On handoff-4's copy:

.. code-block:: text

   | clock gate core_clk | 248 |
   | flop apb_clk | 98 |
   | flop core_clk | 12366 |
   | all | 12712 |
   | latest arrival | 816.0 | u_rx_deframe.g_link[7].pkt_buffer[30]$_DFF_P_/SE |
   | earliest arrival | 206.6 | u_rx_deframe.g_link[3].pkt_buffer[100]$_DFF_P_/SE |
   | least setup slack at the next edge | 9244.8 | u_rx_deframe.g_link[7].g_word[12].u_word_gate.u_icg/SE |
   | least hold slack at the edge of the change | -68.4 | u_rx_deframe.g_link[3].pkt_buffer[100]$_DFF_P_/SE |
   SCAN ENABLE CYCLES 1

The latest path runs through seven buffers from the port. The flop counts match the chains'
12,366 and 98 flops. The negative hold slack means that a change made at a shift edge can be taken by that
same edge, so the integration notes ask for the change away from the edges. With
``SCAN_ENABLE_SDC=tests/cases/scan_enable_bad.sdc``, which cuts the timing of the ``scan_en`` port, the target
fails as it must::

   Error: scan_enable_arrival.tcl, 93 12712 scan-enable pins lack an arrival or a check, first
   u_reorder.pkt_arrival[109]$_DFF_P_/SE (clocks 'core_clk', latest -INF -INF, setup INF INF, earliest INF INF,
   hold INF INF)

.. list-table:: Counts
   :header-rows: 1

   * - View
     - Checked
   * - LEF
     - 941 pins (939 ports, VDD, VSS), 1,101 shapes, 465 west and 288 east pins against their order,
       all against the final DEF
   * - GDS
     - top cell, extent and die area; 1,101 pin shapes and their labels
   * - Liberty
     - 934 ports, four checks each, at SS and FF: 7,472 checks against the router and the same against
       OpenSTA; the clock-to-output of every output lower at FF than at SS; 28 clock-pin figures and, in the
       shift mode, 272 checks of the scan ports against the router (handoff-4)
   * - SDC
     - two modes at two corners: worst setup and hold, 3,748 (func) and 1,642 (shift) port checks a corner,
       and the constraints as the timer holds them

Bad inputs
----------

``make handoff-selftest`` makes each bad view of ``tests/cases/handoff_bad_views.toml`` from the good ones
and runs the check on it in place of the good view. A case passes when the check fails with every fault
that the case lists. handoff-4 added one case for each new comparison:

.. code-block:: text

   PASS moved_pin: one west pin of the LEF moved 0.1 um north, less than half the pin pitch, so the order still holds
       FAULT LEF: pin sp_in_data[100] is M4 [0.0, 97.108, 0.084, 97.132], placed as M4 [0.0, 97.008, 0.084, 97.032]
   PASS pin_out_of_order: the same pin moved 0.6 um north, past its two northern neighbours
       FAULT LEF: pin sp_in_data[100] at 97.620 um is not south of sp_in_data[99] at 97.296 um, as the west pin order gives
   PASS changed_arc: the setup arc of one input in the SS model 10 ps longer, twice the tolerance
       FAULT model against the router SS: sp_in_data[7] setup rise slack 796.99 ps with the model, 807.04 ps in the block, -10.06 ps
   PASS fast_as_slow: the SS timing model under the FF library's name, so the fast view carries the slow clock-to-output
       FAULT Liberty: the fast view's clock-to-output is not below the slow one's on 610 arcs, first apb_prdata[10] late 341.5 ps at FF, 276.3 ps at SS
   PASS changed_budget: the west input budget cut to 300 ps, a port that does not exist, and a Tcl variable
       FAULT SDC build/h-handoff3/handoff/selftest/changed_budget.sdc line 119: set is no SDC command
   PASS short_pulse_width: the pulse widths that core_clk needs in the SS model 20 ps shorter
       FAULT clock pins against the router SS: core_clk high pulse slack 335.34 ps with the model, 313.57 ps in the block, +21.77 ps
   PASS short_period: the least period of core_clk in the SS model 20 ps shorter
       FAULT clock pins against the router SS: core_clk least period 843.68 ps with the model, 863.67 ps in the block, -19.99 ps
   PASS late_insertion: the latest clock arrival of apb_clk in the FF model 10 ps later
       FAULT clock pins against the router FF: apb_clk insertion rise latest 51.73 ps with the model, 41.48 ps in the block, +10.26 ps
   PASS changed_scan_arc: the early clock-to-output of one scan output in the SS model 10 ps longer, an arc that shift uses as well
       FAULT shift, model against the router SS: scan_out[5] early rise slack 389.94 ps with the model, 380.50 ps in the block, +9.44 ps
   handoff selftest: 9 passed, 0 failed

The moved pin also failed the GDS's pin shape and label and the even spacing; the changed budget also
failed 476 port checks by 20 ps, the unknown port (``Warning 366 ... port 'no_such_port' not found``) and
the constraints as the timer holds them. The changed scan arc also failed the functional comparisons of the
same port, and the shorter pulse widths failed the low level as well.

Commands
--------

.. code-block:: text

   make handoff HANDOFF_FROM=build/h-handoff/flow2 HANDOFF_DIR=build/h-handoff/handoff2 \
       HANDOFF_LIB_DIR=build/h-handoff/lib FLOW_THREADS=4            # 5 min 16 s, HANDOFF CHECK PASS
   make handoff-selftest HANDOFF_FROM=build/h-handoff/flow2 HANDOFF_DIR=build/h-handoff/handoff2 \
       HANDOFF_LIB_DIR=build/h-handoff/lib FLOW_THREADS=4            # 2 min 52 s, 5 passed, 0 failed

handoff-1 ran the same two targets on ``build/h-handoff/flow``. handoff-4 ran them on a copy of
``build/flow/6_final.*`` in ``build/h-handoff3/flow``:

.. code-block:: text

   make handoff HANDOFF_FROM=build/h-handoff3/flow HANDOFF_DIR=build/h-handoff3/handoff FLOW_THREADS=4
                                                                     # 6 min 18 s, HANDOFF CHECK PASS
   make handoff-selftest HANDOFF_FROM=build/h-handoff3/flow HANDOFF_DIR=build/h-handoff3/handoff FLOW_THREADS=4
                                                                     # 6 min 49 s, 9 passed, 0 failed
   make scan-enable-arrival HANDOFF_FROM=build/h-handoff3/flow HANDOFF_DIR=build/h-handoff3/handoff FLOW_THREADS=4
                                                                     # a few seconds, SCAN ENABLE CYCLES 1
   make scan-enable-arrival HANDOFF_FROM=build/h-handoff3/flow HANDOFF_DIR=build/h-handoff3/handoff FLOW_THREADS=4 \
       SCAN_ENABLE_SDC=tests/cases/scan_enable_bad.sdc             # fails as above

The check alone took 2 minutes 38 seconds in handoff-4, with six sessions of the router one after another and
four timer sessions at once.

Not checked
-----------

- ``core_rst_n`` and ``apb_rst_n``. The block bounds them by ``set_max_delay -ignore_clock_latency``, which no
  arc states, so the model times them as synchronous inputs of their clocks, with 210 ps (core) and 50 ps
  (APB) more slack at SS than the block's bound. The top level must keep the bound of 888.889 ps as its own
  constraint.
- ``scan_en``, which both modes hold, has no arc. ``make scan-enable-arrival`` measures its change at SS only.
- In the shift mode, every port but the scan ports, and the clock pins' figures.
- Paths between the clocks inside the block: the model writer leaves out exceptions with ``-to``, and the
  comparison only sees the ports.
- The rest of the GDS beyond its pins and outline, which is a copy of the final stage's, and the SPEF beyond
  what the timers read from it without a warning.
- The north pins against a rule of their own: they are held to the final DEF only.
