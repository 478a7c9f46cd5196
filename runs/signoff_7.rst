Sign-off of the layout with fewer hold buffers
===============================================

Run ``signoff-7``: the whole sign-off run with ``--record`` on the layout of commit 5528f7c (run hold-a of
``hold_buffers.rst``), after the project's own checks. It ended in SIGNOFF PASS and wrote the figures of
``runs/signoff.csv``. A first try of the same run (``signoff-7a``) failed ``parasitics`` on 34 nets:

.. code-block:: text

   fail SS: 34 of 61296 loaded nets have no or partial parasitics (unrouted or open?): scan_out[0], scan_out[10], ...

The chains, stitched again after the clock tree, had new scan output buffers named ``scan_out[0]_buffer``.
The parasitics carry instance names with escaped brackets, so those names no longer matched the netlist's,
and the nets into and out of the 17 buffers lost their parasitics. The buffers are now named
``scan_out_0_buffer``; the layout is otherwise the same.

.. code-block:: text

   FLOORPLAN CHECK PASS   (placement, ECO output and final layout; placed-cells open in signoff/pending)
   SCAN SHIFT PASS: 17 chains
   RESET CHECK PASS: no unknown control output in 128 core cycles after reset
   SLVT share 7.2% (4050 of 56585), limit 28%
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - signoff-7
   * - setup slack, func SS (ps)
     - +23.8
     - +28.8
   * - hold slack, func and shift FF (ps)
     - +10.1
     - +7.7
   * - placed cells
     - 63,428
     - 56,585
   * - cell area (um2)
     - 9,858
     - 9,244
   * - power, workload at TT (mW)
     - 31.10
     - 30.45 (macros 16.56)
   * - static drop, worst rail
     - 1.02%
     - 1.02% (VSS, 7.15 mV); VDD 0.76%
   * - wire length (um)
     - 482,829
     - 498,187
   * - DRC markers beyond a stock block's
     - 0
     - 0, on 65 of 325 windows (the other draws are in ``drc_windows.rst``)

Worst paths
-----------

The timer's paths below are shortened from sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``); the second to fourth of each list come from the same timer, netlist, parasitics and constraints
in a session of our own, which gave the same worst slack to 0.01 ps.

Setup, func, SS:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Where the time goes
   * - +28.8
     - ``sp_in_data[193]``
     - ``u_tx_in.sp_in_ready``
     - 320 ps budget from the mean clock arrival; three hold delay cells before the port buffer (113 ps); port
       buffer and a repair buffer (95 ps); six levels of ready logic (171 ps)
   * - +39.9
     - ``u_premul.g_cmul[2].u_cmul.opnd_half_im[0]``
     - ``...prod_re_save[7]``
     - operand flop (100 ps) into a fan-out of 30 (58 ps); partial product, XNOR and four full adders
       (598 ps over 11 levels); launch clock through a gated branch 47 ps after the capture clock, 17 ps of it
       given back by reconvergence
   * - +40.6
     - ``u_premul.g_cmul[4].u_cmul.opnd_half_re[5]``
     - ``...prod_im_save[15]``
     - the same multiplier path in another unit
   * - +41.5
     - ``u_premul.g_cmul[4].u_cmul.opnd_half_re[5]``
     - ``...prod_im_save[17]``
     - the same

From the macros, the worst paths at SS start at the tag macro (``rd_out[4]`` to ``u_reorder.hit_q``, +164 ps:
macro access, four compares and way select in one cycle) and at the link-store entry 8 macro (+385 ps); the
other seven macros have 423 ps or more.

Hold, FF (func and shift give the same worst paths; SS is 15 ps better or more):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Where the time goes
   * - +7.7
     - ``u_project.hs_face[0]``
     - ``u_project.hs_data[118]``, SI
     - clock to QN 28.2 ps and 0.9 ps of wire, against a library hold of 5.6 ps and the 10 ps uncertainty; two
       leaves of one gated parent, so reconvergence gives back 17.8 ps of the 22.5 ps between early launch
       and late capture
   * - +8.1
     - ``u_reorder.hit_q``
     - ``u_reorder.compare_q``, SI
     - one leaf buffer: clock to QN 26.8 ps against a hold of 8.3 ps
   * - +9.5
     - ``scan_in[1]``
     - ``u_rx_deframe.g_link[3].g_word[5].pkt_assembly[0]``, SI
     - input budget 0 from the mean arrival, through the port's delay cells
   * - +9.8
     - ``u_tx_in.g_entry[0].beat0[193]``
     - ``...beat0[194]``, SI
     - a scan link within one bank

The worst hold paths are now scan links between neighbours on one leaf or two sibling leaves. They met the
9 ps margin on the placement's estimate and keep 7.7 ps or more on extracted wires, above the 5 ps that the
ECO stage holds. The next step for setup would be to move the hold delay cells of ``sp_in_data[193]``
behind the port buffer, onto the branches to the input registers that need them, which gives the ready
logic back about 110 ps; for the multipliers, to balance the operand gate's branch with the product gate's,
which is worth up to 30 ps.

What was not run
----------------

The DRC deck sampled 65 of the 325 windows in this run; further draws are recorded in ``drc_windows.rst``.
Macro timing and power rest on typical-only views and are estimates.
