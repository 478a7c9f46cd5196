ECO hold margin on every port path
==================================

The ECO stage repairs hold on the routed layout to ``HOLD_MARGIN_ECO`` = ``HOLD_MARGIN_TOP`` (5 ps, kept for
the top level at FF) + ``HOLD_SIGNOFF_ERROR`` (4 ps). It times the layout in one session of the router with
both corners, reading the functional constraints first and then OpenROAD's extraction of the routed DEF. The
4 ps rested on one input path of run ``base0`` (``tapeout_base.rst``), which sign-off read 3.3 ps worse at FF
than the router. Run ``porthold-1`` times release 1.2's final layout the way the ECO does and pairs the hold
slack of every port path with sign-off's own table of run ``signoff-10``.

What was run
------------

At commit 7af39f9, on release 1.2's build (``signoff-10``), with 3 threads:

.. code-block:: text

   make port-hold PORT_HOLD_SIGNOFF=<signoff-10 output folder>/timing/func    # 8.6 min

The target extracts ``6_final.def`` with ``flow/extract.tcl``, as make does for the ECO, and runs
``scripts/port_hold.tcl`` in five sessions. Each writes the worst hold path of every endpoint, the worst path
of every input port to each register or macro pin that it reaches, and of every register to its output port.
``scripts/compare_port_hold.py`` pairs them with sign-off's ``sta.tsv`` by corner, endpoint and startpoint
and writes ``build/port_hold/tables.rst``, from which the tables below are taken.

.. list-table::
   :header-rows: 1

   * - Session
     - Timer
     - Corners
     - Order
     - ``core_clk`` reference pin (FF / SS)
   * - ``eco``
     - router
     - both in one session, as the ECO
     - constraints, then parasitics
     - ``u_rx_deframe.g_link[1].g_word[7].pkt_assembly[0]`` for both
   * - ``alone``
     - router
     - one a session
     - constraints, then parasitics
     - ``u_rx_deframe.pkt_arrival[0]`` / ``u_rx_deframe.g_link[0].pkt_buffer[0]``
   * - ``open-eco``
     - OpenROAD
     - both in one session
     - constraints, then parasitics
     - as ``eco``
   * - ``open-alone``
     - OpenROAD
     - one a session
     - parasitics, constraints, parasitics again
     - ``u_rx_deframe.g_link[3].g_word[10].pkt_assembly[11]`` / ``u_rx_deframe.pkt_arrival[153]``, sign-off's

The ECO's own session on ``4_route.odb`` with ``4_route.spef`` picks the same reference pins as ``eco``
(``g_link[1].g_word[7].pkt_assembly[0]`` and ``spare_25_flop_0`` for ``apb_clk``).

Two facts frame the rest:

- The extraction of the final DEF is sign-off's ``FF.spef`` and ``SS.spef`` byte for byte but for the date
  line, so extraction plays no part.
- ``open-alone`` gives sign-off's hold slack on all 26,466 endpoints at each corner to within 0.01 ps. It
  stands in for sign-off on the port paths that sign-off's table does not name, since that table holds one
  startpoint an endpoint.

Differences at the ports
------------------------

Sign-off minus the ``eco`` session, hold slack in ps. A negative figure is a path that sign-off reads worse
than the ECO did.

.. list-table:: FF, session ``eco``
   :header-rows: 1

   * - Paths
     - Count
     - Min
     - 1%
     - 5%
     - Median
     - 95%
     - 99%
     - Max
   * - all port paths
     - 1,815
     - -1.38
     - -1.31
     - -1.05
     - -0.97
     - +19.52
     - +19.53
     - +19.61
   * - in
     - 1,392
     - -1.38
     - -1.32
     - -1.06
     - -0.98
     - -0.94
     - -0.91
     - +5.36
   * - out
     - 423
     - +1.32
     - +5.88
     - +5.98
     - +19.50
     - +19.53
     - +19.57
     - +19.61
   * - ``sp_*``
     - 1,088
     - -1.10
     - -1.06
     - -1.03
     - -0.96
     - +19.51
     - +19.52
     - +19.59
   * - ``dem_*``
     - 14
     - -1.02
     - -1.02
     - -1.02
     - -1.00
     - +6.20
     - +16.84
     - +19.50
   * - ``tx_*``
     - 144
     - -1.02
     - -0.98
     - +0.13
     - +19.50
     - +19.53
     - +19.56
     - +19.57
   * - ``rx_*``
     - 152
     - -1.07
     - -1.07
     - -1.07
     - -1.00
     - +4.42
     - +16.00
     - +16.03
   * - ``ld_*``
     - 298
     - -1.06
     - -1.05
     - -1.03
     - -0.99
     - -0.93
     - +1.37
     - +19.51
   * - ``apb_*``
     - 85
     - -1.38
     - -1.38
     - -1.35
     - -1.21
     - +6.00
     - +6.02
     - +6.02
   * - ``scan_*``
     - 34
     - -1.33
     - -1.25
     - -1.09
     - +0.19
     - +19.58
     - +19.60
     - +19.61
   * - in, not named by sign-off (stand-in)
     - 1,341
     - -1.41
     - -1.40
     - -1.36
     - +1.14
     - +9.37
     - +16.73
     - +17.15
   * - register to register
     - 24,068
     - -7.39
     - -0.13
     - -0.06
     - +0.00
     - +2.62
     - +8.97
     - +23.10

.. list-table:: SS, session ``eco``
   :header-rows: 1

   * - Paths
     - Count
     - Min
     - 1%
     - 5%
     - Median
     - 95%
     - 99%
     - Max
   * - all port paths
     - 1,820
     - -0.74
     - -0.67
     - +2.18
     - +2.25
     - +30.11
     - +30.12
     - +30.22
   * - in
     - 1,397
     - -0.74
     - -0.69
     - +2.17
     - +2.24
     - +2.38
     - +2.53
     - +18.34
   * - out
     - 423
     - +0.66
     - +4.60
     - +4.63
     - +30.09
     - +30.12
     - +30.15
     - +30.22
   * - ``sp_*``
     - 1,089
     - +2.03
     - +2.16
     - +2.19
     - +2.24
     - +30.11
     - +30.13
     - +30.21
   * - ``dem_*``
     - 14
     - +2.12
     - +2.13
     - +2.15
     - +2.39
     - +12.14
     - +26.54
     - +30.14
   * - ``tx_*``
     - 144
     - +2.23
     - +2.27
     - +2.65
     - +30.06
     - +30.09
     - +30.10
     - +30.11
   * - ``rx_*``
     - 152
     - +2.10
     - +2.20
     - +2.23
     - +2.25
     - +7.95
     - +24.34
     - +24.34
   * - ``ld_*``
     - 298
     - +2.23
     - +2.23
     - +2.24
     - +2.36
     - +2.40
     - +7.84
     - +30.05
   * - ``apb_*``
     - 89
     - -0.74
     - -0.73
     - -0.71
     - -0.35
     - +9.22
     - +18.33
     - +18.34
   * - ``scan_*``
     - 34
     - -0.69
     - -0.25
     - +1.60
     - +2.42
     - +30.15
     - +30.20
     - +30.22
   * - in, not named by sign-off (stand-in)
     - 1,336
     - -0.71
     - -0.65
     - -0.45
     - +4.62
     - +18.35
     - +33.91
     - +34.22
   * - register to register
     - 24,156
     - -0.41
     - -0.18
     - -0.09
     - -0.00
     - +5.49
     - +16.55
     - +45.66

The sessions of one corner and OpenROAD's session of both corners, for comparison (ps):

.. list-table::
   :header-rows: 1

   * - Session, corner
     - In: min, median, max
     - Out: min, median, max
     - Register to register: min, max
   * - ``alone``, FF
     - -1.38, -0.85, +5.49
     - +1.32, +18.03, +18.13
     - -0.27, +23.10
   * - ``alone``, SS
     - -3.94, -3.73, +18.34
     - +0.66, +32.53, +32.66
     - -0.41, +45.66
   * - ``open-eco``, FF
     - -1.32, -1.07, -1.07
     - +1.07, +1.07, +1.32
     - -7.36, +0.00
   * - ``open-eco``, SS
     - -0.67, +2.24, +2.24
     - -2.24, -2.24, +0.67
     - -0.00, +0.00

Worst port paths
----------------

The ten port paths that sign-off reads worst against the ECO's session are APB inputs at both corners, with
26.8 ps or more at sign-off (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Startpoint
     - Endpoint
     - Sign-off
     - ``eco``
     - Difference
   * - FF
     - ``apb_pwdata[3]``
     - ``u_apb_regs.credit_limit_reg[3]$_DFFE_PP_/D``
     - 26.95
     - 28.33
     - -1.38
   * - FF
     - ``apb_pwdata[6]``
     - ``u_apb_regs.credit_limit_reg[6]$_DFFE_PP_/D``
     - 36.70
     - 38.08
     - -1.38
   * - FF
     - ``apb_pwdata[7]``
     - ``u_apb_regs.credit_limit_reg[7]$_DFFE_PP_/D``
     - 34.71
     - 36.09
     - -1.37
   * - FF
     - ``apb_pwdata[2]``
     - ``u_apb_regs.credit_limit_reg[2]$_DFFE_PP_/D``
     - 31.43
     - 32.79
     - -1.36
   * - FF
     - ``apb_pwdata[4]``
     - ``u_apb_regs.credit_limit_reg[4]$_DFFE_PP_/D``
     - 26.76
     - 28.11
     - -1.35
   * - FF
     - ``apb_pwdata[0]``
     - ``u_apb_regs.credit_limit_reg[0]$_DFFE_PP_/D``
     - 41.13
     - 42.49
     - -1.35
   * - FF
     - ``apb_paddr[3]``
     - ``u_apb_regs.read_code[1]$_DFFE_PP_/D``
     - 36.02
     - 37.36
     - -1.34
   * - FF
     - ``apb_paddr[4]``
     - ``u_apb_regs.read_code[2]$_DFFE_PP_/D``
     - 33.08
     - 34.42
     - -1.34
   * - FF
     - ``apb_pwdata[10]``
     - ``u_apb_regs.credit_limit_reg[10]$_DFFE_PP_/D``
     - 31.97
     - 33.30
     - -1.34
   * - FF
     - ``apb_pwdata[9]``
     - ``u_apb_regs.credit_limit_reg[9]$_DFFE_PP_/D``
     - 27.21
     - 28.55
     - -1.34
   * - SS
     - ``apb_pwdata[4]``
     - ``u_apb_regs.credit_limit_reg[4]$_DFFE_PP_/D``
     - 62.32
     - 63.06
     - -0.74
   * - SS
     - ``apb_pwdata[2]``
     - ``u_apb_regs.credit_limit_reg[2]$_DFFE_PP_/D``
     - 71.23
     - 71.96
     - -0.73
   * - SS
     - ``apb_pwdata[1]``
     - ``u_apb_regs.credit_limit_reg[1]$_DFFE_PP_/D``
     - 70.00
     - 70.72
     - -0.72
   * - SS
     - ``apb_pwdata[25]``
     - ``u_apb_regs.credit_limit_reg[25]$_DFFE_PP_/D``
     - 44.65
     - 45.37
     - -0.71
   * - SS
     - ``apb_pwdata[17]``
     - ``u_apb_regs.credit_limit_reg[17]$_DFFE_PP_/D``
     - 58.22
     - 58.93
     - -0.71
   * - SS
     - ``apb_pwdata[12]``
     - ``u_apb_regs.credit_limit_reg[12]$_DFFE_PP_/D``
     - 63.25
     - 63.96
     - -0.71
   * - SS
     - ``apb_pwdata[26]``
     - ``u_apb_regs.credit_limit_reg[26]$_DFFE_PP_/D``
     - 40.41
     - 41.11
     - -0.71
   * - SS
     - ``apb_pwdata[29]``
     - ``u_apb_regs.credit_limit_reg[29]$_DFFE_PP_/D``
     - 49.69
     - 50.40
     - -0.71
   * - SS
     - ``apb_psel``
     - ``u_apb_regs.apb_pready$_SDFFE_PP0P_/D``
     - 49.80
     - 50.51
     - -0.71
   * - SS
     - ``apb_psel``
     - ``u_apb_regs.apb_pslverr$_SDFFE_PP0P_/D``
     - 51.01
     - 51.72
     - -0.70

Of the paths that sign-off does not name, the worst against the stand-in is ``apb_paddr[0]`` to
``u_apb_regs.apb_prdata[9]$_DFFE_PP_/D`` at FF, 119.63 ps against 121.04 ps (-1.41 ps). The paths that
decide the margin are the tightest ones, which are on ``core_clk``. The five tightest port paths at sign-off,
all at FF, are read 0.9 to 1.0 ps better by the ECO's session:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Sign-off
     - ``eco``
   * - ``rx_valid[6]``
     - ``u_rx_deframe.g_link[6].u_capture_gate.u_icg/ENA``
     - 8.16
     - 9.15
   * - ``rx_data[21]``
     - ``u_rx_deframe.g_link[1].pkt_word[5]$_DFF_P_/D``
     - 8.26
     - 9.27
   * - ``rx_data[28]``
     - ``u_rx_deframe.g_link[1].pkt_word[12]$_DFF_P_/D``
     - 8.29
     - 9.30
   * - ``ld_data[57]``
     - ``u_link_load.g_beat[0].g_full.beat_data[57]$_DFF_P_/D``
     - 8.39
     - 9.34
   * - ``rx_data[44]``
     - ``u_rx_deframe.g_link[2].pkt_word[12]$_DFF_P_/D``
     - 8.40
     - 9.40

At SS the tightest port path is ``ld_data[61]``, 20.68 ps at sign-off and 18.42 ps in ``eco``.

Cause
-----

**Reference pin.** The constraints count every port budget from a reference pin, the register clock pin
that sign-off's SDC procedure ``at_mean_arrival`` finds nearest the mean clock arrival over the corners loaded
when the constraints are read. The ECO's session reads them with both corners and before the parasitics, so
it takes one pin for both corners on unextracted wires. Sign-off takes a pin for each corner on extracted
wires. An input path's arrival then moves by the gap between the two pins' early clock arrivals, and an
output's required time by the same gap the other way. At FF the ECO's pin arrives 1.05 ps after sign-off's,
at SS 2.26 ps before it:

.. code-block:: text

   eco, FF (router, build/port_hold/eco.rpt)
      1.723  141.657 ^ u_rx_deframe.g_link[1].g_word[7].pkt_assembly[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.000  141.657 v input external delay
      1.106  142.763 v rx_valid[6] (in)
               9.145   slack (MET)

   sign-off, FF (timing/func/FF/hold.rpt of signoff-10)
                0.0157    0.0023    0.1406 ^ u_rx_deframe.g_link[3].g_word[10].pkt_assembly[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          0.0000    0.1406 v input external delay
       1    0.7671    0.0053    0.0012    0.1418 v rx_valid[6] (in)
                                    0.0082   slack (MET)

``open-eco`` isolates this. With OpenROAD's timer and the ECO's pin, every input path at FF moves by exactly
-1.07 ps (-1.32 ps for the APB inputs, whose pin ``spare_25_flop_0/CLK`` arrives 1.31 ps after sign-off's
``u_apb_regs.apb_prdata[18]$_DFFE_PP_/CLK``), and at SS by +2.24 ps (-0.67 ps for APB). Corners loaded
together and the order of reading both move the pin. The sessions of one corner, still reading the
constraints first, take a pin 3.72 ps later than sign-off's at SS, hence the -3.94 ps of ``alone``. A session
of both corners that reads the parasitics first takes ``u_tx_frame.phase[4][1]$_DFFE_PP_/CLK``, and gives
-1.08 ps at FF and -0.12 ps at SS (the script with ``HXE_PARASITICS_FIRST=1`` and both corners, run beside
``porthold-1`` and not part of the target).

**Clock latency of the reference on outputs.** For an output's hold check the router takes the reference
pin's late clock arrival, less the reconvergence credit for the clock path that the pin shares with the
launching register, where OpenROAD's timer takes the pin's early arrival. The router is therefore pessimistic on every output, by 1.3 ps
where the two share most of the tree and by up to 19.6 ps at FF and 30.2 ps at SS elsewhere:

.. code-block:: text

   eco, FF, required time of scan_out[16]
      2.176   58.707 ^ spare_25_flop_0/CLK (SDFHx1_ASAP7_75t_L)
     10.000   68.707   clock uncertainty
     -7.895   60.812   clock reconvergence pessimism
              36.805   slack (MET)

   open-alone, FF, the same check (sign-off: 38.123 ps)
      0.363   49.497 ^ u_apb_regs.apb_prdata[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     10.000   59.497   clock uncertainty
      0.000   59.497   clock reconvergence pessimism
              38.123   slack (MET)

**Timer.** Against OpenROAD's timer in the same kind of session (``eco`` against ``open-eco``), the router
reads no path better by more than 0.09 ps at FF and 0.21 ps at SS on inputs, and 0.27 ps and 0.41 ps on
register-to-register endpoints. It reads many worse: on cells whose Liberty gives several state-dependent arcs
from one input it takes shorter minimum delays (``AO221x2`` 28.9 ps against 36.7 ps, ``AO32x1`` 14.5 ps against
24.6 ps, ``FAx1`` to CON 8.9 ps against 25.2 ps), which gives the positive tails of the tables, up to
+23.1 ps at FF and +45.7 ps at SS on register paths through the pre-multiply's adders.

**Corners loaded together, register paths.** With both corners in one session, both timers read 29 (router)
and 32 (OpenROAD) register endpoints at FF 0.5 to 7.4 ps better than a session of FF alone. At the worst,
``u_premul.g_cmul[4].u_cmul.opnd_link_im[14]`` to ``prod_re_save[11]`` (99.20 ps against 91.81 ps at
sign-off), the session of both corners reports the path through the other edge of an ``XOR2x2``. These
endpoints are in the pre-multiply, projection and framing units, none of them a port path, and all have 60 ps
or more at sign-off. At SS no endpoint is affected.

The difference is therefore a port effect of the reference pin. Register-to-register endpoints differ only by
the timer, mostly in the pessimistic direction, and by the mixing of corners above.

Conclusion
----------

The worst port-path difference against the ECO's session is -1.41 ps at FF and -0.74 ps at SS (-0.71 ps among
the paths that sign-off does not name), so the 4 ps of ``HOLD_SIGNOFF_ERROR`` cover it with 2.6 ps and 3.3 ps
to spare. Every port path that the ECO repairs to 9 ps keeps more than 5 ps at sign-off on this layout. The
layout and the settings stay as release 1.2 has them. The comment above ``HOLD_SIGNOFF_ERROR`` now cites this
record; its value is unchanged.

The margin covers the pin gap of this clock tree and is no bound. Another tree can put the ECO's pin further
from sign-off's, as base0's did by 3.3 ps. Sessions of one corner in the ECO's order came within 0.06 ps of
the 4 ps at SS.

Not compared
------------

- The shift mode. The ECO times the functional constraints only. Sign-off's shift hold is +8.2 ps at FF and
  +20.7 ps at SS.
- The TT corner, setup, and any layout other than release 1.2's. Base0's 3.3 ps is its record's.
- 1,341 port paths at FF and 1,336 at SS to endpoints where sign-off names another startpoint (1,283 and 1,279
  of them APB inputs). They are compared with the stand-in only. Their least slack in ``eco`` is 29.9 ps at FF
  and 78.2 ps at SS.
- 583 register endpoints at FF and 490 at SS where the router's worst path starts elsewhere than sign-off's.
  They are listed in ``build/port_hold/pairs.tsv`` and not paired. The least of them at sign-off is 20.3 ps at
  FF and 89.6 ps at SS.
- The comparison was seen to fail on ``tests/cases/port_hold_bad`` (an unread line, ``make
  port-hold-selftest``), on a missing sign-off table and on a missing reference table, and with no pair once
  the unread line was taken out of a copy of that case.

A weakness of the build was found on the way. ``5_eco.sha256`` hashes ``4_route.spef``, whose header holds the
date of extraction, and that SPEF is remade whenever ``flow/extract.tcl`` or ``flow/settings.tcl`` is newer
than it. In a worktree checked out after its build, as here, ``make port-hold`` would have extracted the
routed DEF again and rerun the ECO and final stages on an identical SPEF. For this run ``4_route.spef`` was
given a new time stamp, its content unchanged, and make rebuilt no stage. Since 8953bb6 the ECO's SPEF has a
fixed date line, so extracting the same routed layout again leaves the ECO and final stages as they are, and
since 99c7218 the port-hold and clock-skew reports share one extraction of the final layout.
