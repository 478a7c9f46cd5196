Release 1.8
===========

Release 1.8 lays out every level again with every datapath register between the ports in a slice band
(``runs/slice_bands.rst``). Its clean release run was made at commit aa6a293: from a clean checkout with an
empty build folder and an empty HOME, with the locked files beside the checkout, we built the five layouts and
ran ``make signoff`` (run signoff-18).

.. code-block:: text

   make FLOW_THREADS=8 gds && make -j2 FLOW_THREADS=8 eco-gds grade-gds square-gds lp-gds   # 487 s
   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12                                       # 82 minutes

The ``--record`` wrote ``runs/signoff.csv`` with the new figures of all five levels, which the next commit
holds. The final DEFs of the clean build and of the working build are the same:

.. code-block:: text

   hxe        82bd65f96a9b7a89dc412e54b1a6c820e246f4be79ac8a2367c9ea053de48198
   hxe-eco1   2758195ac55aea9596dbbc291077e0c57a960e69f87920ca71ee9aa4346eedf0
   hxe-1g25   9fac21f6633addcec2a87152772be2a19c4ac9a656a14690de1fcc70e2626f9b
   hxe-square f212c0be1df4ec4ab01c93c17f2f2439d43127e1ef845afafcaa1070715bed17
   hxe-lp     a80ab210eb14a1c879650a1247022440b66b8e6501d17d66f198e3eb9c1be260

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - the project's checks on the five levels
     - FLOORPLAN CHECK PASS on each, slices 9,653 of 9,653 registers of 235 banks, spare flops within 33.6, 39.6,
       33.9 and 35.6 um of every control tile (bounds 35, 45, 35 and 36 um), ``placed-cells-lp`` open at
       55,677 cells (+4.0%); SCAN SHIFT PASS: 17 chains; RESET CHECK PASS; THRESHOLD CHECK PASS, SLVT 5.5%,
       14.0%, 7.4% and 9.2%; ``grade-frame-check`` and ``square-north-check`` pass
   * - ``signoff run signoff/hxe.toml``
     - SIGNOFF PASS hxe: 28 passed; setup +48.0 ps, hold +9.1 ps, 29.21 mW
   * - ``signoff run signoff/hxe_eco1.toml``
     - SIGNOFF PASS hxe-eco1: 29 passed; setup +45.2 ps, hold +9.1 ps, 29.22 mW; cells added, removed,
       resized and moved 0, nets rerouted 14 of 14
   * - ``signoff run signoff/hxe_1g25.toml``
     - SIGNOFF PASS hxe-1g25: 29 passed; setup +22.0 ps, hold +7.3 ps, 32.30 mW
   * - ``signoff run signoff/hxe_square.toml``
     - SIGNOFF PASS hxe-square: 29 passed; setup +46.1 ps, hold +9.6 ps, 28.94 mW
   * - ``signoff run signoff/hxe_lp.toml``
     - SIGNOFF OPEN hxe-lp: 28 passed, open: goals (``power_mw`` 27.494, at most 27.3); setup +31.0 ps,
       hold +16.2 ps
   * - the skew reports (as built, final wires, SS)
     - the ECO level 27.1 ps, the grade 24.7 ps, the derivative 26.8 ps, the power level 61.3 ps

Lines of the ECO level's report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 194 s
   PASS  frozen       11 of 11 items passed, 240 s
   PASS  ir           2 of 2 items passed, 639 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  clocks       16 of 16 items passed, 703 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS hxe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines of the power level's report:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 809 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 27.494 (at most 27.3) [open: ...]
   SIGNOFF OPEN hxe-lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

After the run the pending rows of the power level changed their reasons alone, to this run's figures
(power 27.494 mW, placed cells against the new base count); the keys and the figures that sign-off compares
did not change.

Hand-off
--------

``make handoff`` ran on the working build, whose five final DEFs are those above (handoff-12):

.. list-table::
   :header-rows: 1

   * - Level
     - Abstract comparison
     - Model arcs against the router
     - Scan enable, latest arrival at SS
   * - hxe-eco1
     - PASS, 941 pins as release 1.3's; obstructions differ only within 2 um of the 14 changed nets
     - 7,472 within 1.20 ps
     - 825.7 ps, 12,777 pins
   * - hxe-1g25
     - PASS, header and pins as release 1.3's
     - 7,472 within 2.81 ps
     - 751.6 ps
   * - hxe-square
     - PASS, release 1.3's pins on the same edges in the same order
     - 7,472 within 1.54 ps
     - 561.1 ps
   * - hxe-lp
     - PASS, header and pins as release 1.3's
     - 7,472 within 1.37 ps
     - 914.9 ps

Each comparison's bad case failed as it must, and HANDOFF CHECK PASS for each level.

DRC of the ECO's changed wires
------------------------------

The ECO's 14 nets have wires in 20 of the die's 325 squares. Further draws ran on the working build, each with
its own output folder (``signoff run signoff/hxe_eco1.toml -j 2 --only drc --seed N``, seeds 1 to 3 on three
cores); every one passed. Sign-off draws windows weighted by their wires, and none of the eight drew square
13,12, which holds one wire of one rerouted net:

.. code-block:: text

   run                      windows   new  so far  judged   stock  drc
   hxe-eco1                      65    65      65       0   80956  pass
   eco1-drc-30                   65    40     105       0   80674  pass
   eco1-drc-19                   65    34     139       0   80044  pass
   eco1-drc-120                  65    15     154       0   80613  pass
   eco1-drc-27                   65    14     168       0   82787  pass
   eco1-drc-116                  65    17     185       0   76735  pass
   eco1-drc-1                    65    12     197       0   82570  pass
   eco1-drc-2                    65     6     203       0   81023  pass
   eco1-drc-3                    65     4     207       0   80651  pass
   square 13,12 is drawn by no run; it holds _014294_
   DRC COVERAGE FAIL: 1 of the 20 squares of the named nets not drawn

After the release
-----------------

db6713c drops from the grade's and the derivative's settings the balanced tree and the derivative's 35 um
spare bound, which the flow's settings give since aa6a293. Both levels were laid out again on the working
build and gave the same final DEFs (9fac21f6 and f212c0be), and their floorplan checks pass at the same bounds.
Their sign-offs were not run again.

What was not run
----------------

- The release runs (``signoff run ... --release``) of the five configurations.
- Further DRC draws of the grade, the derivative and the power level on their new layouts, and a draw that
  holds square 13,12 of the ECO's changed wires.
- Run one sign-off at a time held for signoff-18. Beside it ran ``make handoff`` and the DRC draws on the
  working build, so its times are those of a shared machine.
