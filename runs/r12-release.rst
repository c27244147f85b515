r12: release run
================

The sign-off command's release run (``signoff run signoff/tmu.toml -j 12
--release --out build/signoff-release``, 22 minutes) ran on the layout of runs
r10 and r11 at commit ``686e002``, with ``signoff/pending`` empty.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  slack        54 of 54 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars passed with nothing open. The figures equal those of runs
r10 and r11. Not applicable, as before: frozen, antenna, levels and faults.
