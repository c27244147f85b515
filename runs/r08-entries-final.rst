r08: sizing sweep on the final RTL
==================================

After the last RTL change (the long-payload progress fix of commit
``3ab81d9``), the RTL was synthesized again at 38, 39 and 40 entries
(``make synth ENTRIES=N BUILD=build/sweepN``).

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Registers
     - Area with plain flops (um2)
   * - 38
     - 47,503
     - 13,631
     - 21,159.5
   * - 39
     - 48,047
     - 13,834
     - 21,257.7
   * - 40
     - 49,047
     - 14,039
     - 21,401.1

39 entries come nearest the estimate of about 48,000 cells (47 over; 38 is
497 under), so ``ENTRIES`` stays 39. The same sizes before the bypass change
gave 47,521, 48,042 and 48,851 cells, so the change itself is within the
count's own spread. The area counts the flops before their scan versions;
the floorplan sizes the core with the scan versions.
