r05: whole sign-off run at 39 entries
=====================================

The design at 39 entries was taken through the clock tree, routing, ECO and
finishing stages (``make finish``) and the whole sign-off command ran on it
(``signoff run signoff/tmu.toml -j 12``, 19.5 minutes).

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 37 unread inputs not listed under [[allow]]
   ERROR power        0 of 1 items passed
         error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout
   ERROR ir           0 of 1 items passed
   ERROR record       0 of 1 items passed
   figures: synth_cells=47939 setup_slack_ns=0.13927 hold_slack_ns=0.009055
   SIGNOFF FAIL tmu (not signed off): 25 passed; failed: structure, power, ir, record

Every timing, layout and deck check passed: setup slack 139 ps and hold
slack 9 ps over all modes and corners, routing, DRC and LVS clean, 16 scan
chains, 24 of 24 gate-level runs.

The 37 unread inputs are the reserved post bits 71:65 and register write
data above bit 1, which the interface leaves unread; they are now listed with
that reason. The power and IR checks cannot run, because the specification's
limits name the 32x46 macro, which a 39-entry design does not hold. That
decided ``ENTRIES`` = 32 (run r03). The record check needs a first run with
``--record``, which the next run makes.
