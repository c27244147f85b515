r19: release run of both grades from a clean checkout
=====================================================

A fresh clone of commit ``e26b98b``, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release``. It synthesized and laid out the block,
wrote the views, rebuilt release 1.0's layout from ``fa7df5e`` for the frozen
check, and ran the sign-off command's release run on the 850 MHz and the
1 GHz configuration, one after the other at 12 cores, then the project's own
checks. The final DEF equals that of runs r17 and r18 byte for byte (sha256
beginning ``cd471618ab21``), and so do the views that ``release/1.1`` keeps.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      13 of 13 items passed
   PASS  frozen       4 of 4 items passed
   PASS  clocks       15 of 15 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tmu_1ghz: 31 passed; not applicable: antenna, levels, faults

Both release runs passed with nothing open (``signoff/pending`` is empty, and
``tb/pending`` is not in the project). The record check compared 22 figures of
each grade with runs r17 and r18. The lock check of the 1 GHz configuration
notes that it includes no locked limits file of its name; its limits are held
to the specification's by ``make check-grades``. Not applicable at both
grades: antenna (the kit has no rules), levels and faults.

The project's checks that ``make signoff`` runs after the sign-off command all
passed on that layout: the floorplan check, starting utilization 51.96%, the
scan check (16 chains of 864 to 866 flops), SLVT, the pin order, macro-path
slack at both grades, the clock check at three corners, the shift simulation
through every chain, no unknown control output after reset in the RTL and the
final netlist, and the hold buffers by kind (2,596: 879 scan, 1,300 port, 417
functional). ``make signoff`` ended with status 0.

CI (``.ci/run``) on a clean clone of commit ``a7824c6`` with an empty home
passed in 6 min 41 s (``2 passed, 0 failed``), with the two equivalence steps
at 9.8 s and 1.9 s. An earlier CI run on commit ``53fdcd1`` had failed there:
the single proof of the placed netlist against the RTL ended without an
answer after 26 minutes, because the register names that the layout gives no
longer matched the synthesis stages that guide it.
