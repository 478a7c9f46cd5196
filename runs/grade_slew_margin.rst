Speed grade, attempt 2: slew margin on the global routes
========================================================

The first whole sign-off of attempt 1 (run grade-full-1) passed every check but two: ``record``, since
``runs/signoff.csv`` had no row for the grade yet, and ``electrical``, with 39 pins over the slew limit of
320 ps at SS in both modes:

.. code-block:: text

   fail slew/func/SS: 39 pins over; worst load_slew18042/A 0.3706 ns (at most 0.32),
        u_premul.g_cmul[3].u_cmul.opnd_half_im[15]$_DFF_P_/SE 0.3706 ns (at most 0.32)

All 39 are scan enable pins of one leaf of the scan enable tree, ``scan_enable_0_85``, and the two buffers
that repair put on it. The trial's layout had no such miss. Repair on the global routes of attempt 1
(``flow/4_route.tcl``) found the net within its limits too narrowly for what routing may add, inserted
``load_slew18042`` and ``load_slew18043`` and resized the leaf's driver to a BUFx2. ``load_slew18042`` then
drove six loads spread over 77 um, from the input queue's clock gates at x = 17 um to the multipliers at
x = 94 um. The global routes put the slew under the limit and the detailed routes took it 16% over. OpenROAD's
timer on the extraction of 4_route.def that the ECO stage reads gives the same 370.6 ps, so the miss was there
before the ECO stage, whose repair works on incremental global routes and did not see it.

Attempt 2 (run grade-attempt-2, commit c2996d1) keeps a fifth of each slew and capacitance limit in hand in
that repair, with ``repair_design -slew_margin 20 -cap_margin 20``. The option is a setting of the flow,
``ROUTE_REPAIR_DESIGN_OPTIONS``, empty for the base level, whose layout rebuilt byte for byte. The
placement and the clock tree are attempt 1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
   * - repair on the global routes, scan enable net
     - 2 buffers in 1 net
     - 3 buffers in 1 net
   * - global routes, repaired: setup WNS, hold at FF
     - +8.4, +8.9 ps
     - +7.5, +8.3 ps
   * - pins over the slew limit at SS, final layout
     - 39 (worst 370.6 ps)
     - 0
   * - setup at SS, OpenROAD's timer on the final extraction
     - +4.8 ps
     - +4.1 ps
   * - hold at FF, same
     - +9.2 ps
     - +9.2 ps
   * - hold buffers in the final layout
     - 1,283
     - 1,278

The worst setup paths stay the load stream's port paths, now ``ld_data[38]`` and ``ld_data[34]`` at +4.1 and
+4.3 ps. Each is the port buffer and two hold delay cells (HB1xp67) into a beat register, 196 ps of the
293 ps that the 480 ps budget and the uncertainty leave. Attempt 2's
layout is the one that the grade's sign-off judged (runs/grade_signoff.rst); built at eight threads, as make
builds it, it gave the same final DEF as at six (sha256 79672479...).
