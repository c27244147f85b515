r07: sign-off pass
==================

The grid fix after run r06 (M5 straps every 1.08 um over the descriptor
macros, M8 and M9 straps every 10.8 um) was first judged on a trial layout,
then the block was rebuilt from the committed files (``make finish``, 3 min
53 s) and the whole sign-off command ran on it
(``signoff run signoff/tmu.toml -j 12 --record``, about 16 minutes), with the
project's target checks beside it (``make check-floorplan backend-checks``).

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   figures: synth_cells=43537 core_area_um2=40324 cell_area_um2=8855.9 power_mw=113.2
            setup_slack_ns=0.13965 hold_slack_ns=0.009453
   SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - r06
     - Trial
     - r07
   * - VDD
     - 5.11% (35.8 mV)
     - 1.64%
     - 1.64% (11.5 mV)
   * - VSS
     - 3.53% (24.7 mV)
     - 1.26%
     - 1.26% (8.8 mV)

.. list-table:: Target checks
   :header-rows: 1

   * - Check
     - Figure
   * - utilization at first placement
     - 53.56% (52% sized; taps, port buffers and repair on top)
   * - SLVT share
     - 0.63% of cells
   * - setup slack on macro paths, func, SS
     - +233.7 ps
   * - scan chains
     - 16 of 773 to 776 flops (0.39% apart); shift simulation of 13,485 bits
   * - clock at the slow corner
     - insertion 302.5 to 366.1 ps, skew 63.6 ps; port registers within
       24.7 ps of their mean
   * - south and west pin order
     - as in ``constraints/pin_order.txt``
   * - unknown control outputs after reset
     - none, on the RTL and on the final netlist

The record check has nothing to compare on a ``--record`` run; the figures
are now in ``runs/signoff.csv``. Not judged by this run: antenna rules (the
kit has none), and the DRC deck ran on 96 of the die's 480 windows, as the
command chooses.
