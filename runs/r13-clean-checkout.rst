r13: make signoff from a clean checkout
=======================================

Commit ``cb7528c`` was cloned into an empty folder, with an empty build folder
and no other files beside it, and ``make signoff`` ran there: synthesis to
GDS, the views, the whole sign-off run and the project's target checks, in
32 minutes.

.. code-block:: text

   route: 0 violations after the first detailed route
   finish: func mode, slow corner, setup WNS 109.8 TNS 0.0, hold WNS 28.3 TNS 0.0
   PASS  rebuilt      11 of 11 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tmu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   check_floorplan: all items passed
   PASS  starting utilization 51.84%, target 52.0% +- 0.5
   scan_shift: PASS
   X AFTER RESET PASS

The committed views compared equal to the views just built, and the record
check found the figures of run r10, so the layout repeats from the committed
files. The lock check was not applicable there, because the specification's
limits are compared only where their source is beside the checkout; runs r10
to r12 ran it and passed.
