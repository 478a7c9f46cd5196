Sign-off pass from a clean checkout
===================================

Run ``signoff-6``: ``make signoff`` in the clean checkout of signoff-4, brought to commit a543828 (the
recorded figures of signoff-5 and documents only). The layout stages found their inputs unchanged and kept
their databases; the project's own checks and the whole sign-off run ran again, and ``record`` compared the
run's figures with ``runs/signoff.csv``.

.. code-block:: text

   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS: 17 chains
   RESET CHECK PASS: no unknown control output in 128 core cycles after reset
   THRESHOLD CHECK PASS
   PASS  record       19 of 19 items passed
   SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of signoff-4 and signoff-5.
