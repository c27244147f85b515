r11: plain sign-off run at 39 entries
=====================================

With the figures of run r10 in ``runs/signoff.csv`` (commit ``e15a1c9``), the
whole sign-off command ran again on the same layout, without ``--record``
(``signoff run signoff/tmu.toml -j 12 --out build/signoff-r11``, 17 minutes),
so that the record check compared the figures with r10's.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  slack        54 of 54 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       22 of 22 items passed
   figures: synth_cells=48033 die_area_um2=46077 power_mw=121.25
            setup_slack_ns=0.099886 hold_slack_ns=0.007969 die_aspect=2.2
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run r10's. The worst paths, the clock tree, the IR map
and the project's target checks of this layout are in the record of run r10.
Not applicable here: frozen (no ECO configuration), antenna (the kit has no
antenna rules), levels (no hardened block inside) and faults (none listed).
