r01: first synthesis
====================

The whole RTL at ``ENTRIES`` = 32 was synthesized at the SS corner with
registers kept, scan-ready flops and the three threshold flavours
(``make synth``).

.. code-block:: text

   FLOW-040: 46923 cells, 12220 of them registers, area 19868.2;
   the clock of 1176 ps is met with 6 ps to spare, by an estimate of the layout

The count is 2% under the 48,000 cells of the requirements. The flops are
12,220 against the 9,000 of the plan: the key flops are 3,936, the result
queue about 1,920, the age matrices 992 and the port registers with their skid
buffers about 1,300. Scan chains are therefore about 760 flops long rather
than 560. SLVT cells were 1.8% of all cells.

The latest path ran from the eager buffer's slot records into payload-out's
queue count, which led to run r02's fixes.
