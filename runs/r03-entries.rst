r03: choice of ENTRIES
======================

``ENTRIES`` is set within 24 to 40 to come nearest the 48,000 cells of the
requirements. After the timing fixes of r02 and a smaller BIST compare in the
collars, the RTL was synthesized at each size (``make synth ENTRIES=N
BUILD=build/entriesN``).

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Registers
     - Descriptor macro
   * - 32
     - 43,560
     - 12,387
     - 32x46
   * - 36
     - 45,929
     - 13,276
     - 64x64
   * - 38
     - 47,612
     - 13,676
     - 64x64
   * - 39
     - 48,050
     - 13,879
     - 64x64
   * - 40
     - 48,781
     - 14,084
     - 64x64

39 entries come nearest, 50 cells over. From 33 entries up the descriptors sit
in 64x64 two-port macros of 8.36 x 28 um. Six of them stacked would stand
168 um tall in a core about 140 um tall, so they stand in two columns of
three, as design review finding DR-9 requires, and the outline was derived
again.

The counts move with the RTL: the same sweep before the collar fix gave
46,923 at 32 and 48,325 at 36.
