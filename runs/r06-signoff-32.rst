r06: whole sign-off run at 32 entries
=====================================

The first full pass at 32 entries: ``make finish`` (synthesis to GDS in about
5 minutes on 8 threads), then ``signoff run signoff/tmu.toml -j 12 --record``
(about 16 minutes) and the project's target checks (``make check-floorplan
backend-checks``).

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.1074 % (at most 3), 35.8 mV at u_posted_desc.gen_macro[0]...u_macro
         fail drop/VSS: 3.5257 % (at most 3), 24.7 mV at u_posted_desc.gen_macro[0]...u_macro
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: synth_cells=43537 core_area_um2=40324 cell_area_um2=8919 power_mw=113.19
            setup_slack_ns=0.11801 hold_slack_ns=0.01275
   SIGNOFF FAIL tmu (not signed off): 27 passed; failed: ir

Every other check passed, in all three modes at the SS, TT and FF corners.
The macro timing views are typical only, so the slack of paths that touch
the macros is an estimate. The project's checks passed too:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - utilization at first placement
     - 53.55% (52% sized, taps, port buffers and repair on top)
   * - SLVT share
     - 0.77% of cells
   * - setup slack on macro paths, func, SS
     - +232.1 ps
   * - scan chains
     - 16 of 773 to 776 flops (0.39% apart); shift simulation of 13,485 bits
   * - clock at the slow corner
     - insertion 312.5 to 361.3 ps, skew 48.8 ps; port registers within
       28.1 ps of their mean
   * - south and west pin order
     - as in ``constraints/pin_order.txt``
   * - unknown control outputs after reset
     - none, on the RTL and on the final netlist

The IR drop is local. The average drop is 1.8 mV, but all six descriptor
macros stand 25 to 36 mV down. Their column is 6.08 um wide, the core's M5
straps come every 5.4 um, so one strap of each net crosses the column, and
the current report shows 2.3 to 2.7 mA on each of that strap's vias to M6.
The 64x256 macros, at 4 mW each, are crossed by six straps and do not show.
